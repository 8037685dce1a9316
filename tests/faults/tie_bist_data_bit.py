import re
import sys

from netlist import fail, read, write

path = sys.argv[1] if len(sys.argv) > 1 else "build/final/porrima.v"
memory = re.compile(r"^RM_IHPSG13_1P_\d+x(\d+)_\w+_bist$")
bit = 5
text, cells = read(path)

# BIST write data bit 5 of the first memory by name is tied low, so the
# March elements that write ones read a zero back from that memory alone.
macros = sorted((cell for cell in cells if memory.match(cell.master)), key=lambda cell: cell.name)
if not macros:
    fail(f"{path}: no BIST memory instance")
macro = macros[0]
if macro.net("A_BIST_DIN") is None or not macro.net("A_BIST_DIN").startswith("{"):
    fail(f"{path}: {macro.name} has no A_BIST_DIN bus")
start, end = macro.pins["A_BIST_DIN"][1:]
opening = text.index("{", start) + 1
closing = text.rindex("}", start, end)
nets = text[opening:closing].split(",")
word = int(memory.match(macro.master).group(1))
if len(nets) != word:
    fail(f"{path}: A_BIST_DIN of {macro.name} lists {len(nets)} nets for {word} bits")
index = len(nets) - 1 - bit
old = nets[index].strip()
if old.startswith("1'b"):
    fail(f"{path}: A_BIST_DIN[{bit}] of {macro.name} is already the constant {old}")
nets[index] = nets[index].replace(old, "1'b0")
write(path, text, [(opening, closing, ",".join(nets))])
print(f"FAULT {macro.name} ({macro.master}, {len(macros)} memories): A_BIST_DIN[{bit}] tied low instead of {old}")
