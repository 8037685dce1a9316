import os
import re
import sys

path = sys.argv[1] if len(sys.argv) > 1 else "build/trial/trial.def"
lef_path = sys.argv[2] if len(sys.argv) > 2 else "views/porrima.lef"
inset_um = 20.0


def fail(message):
    sys.exit(f"FAULT not planted: {message}")


for file in (path, lef_path):
    if not os.path.isfile(file):
        fail(f"{file} is missing")
text = open(path).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
width, height = (float(value) for value in re.search(r"SIZE (\S+) BY (\S+) ;", open(lef_path).read()).groups())
place = re.search(r"- u_block porrima\s.*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", text, re.S)
if place is None:
    fail(f"{path}: no placed u_block")
block_x, block_y = int(place.group(1)), int(place.group(2))

# The first signal pin of the PINS section goes 20 um inside the block's
# west edge, at mid height, under the abstract's obstruction. Its route
# stays where it was.
pins = re.search(r"\nPINS \d+ ;\n(.*?)\nEND PINS", text, re.S)
if pins is None:
    fail(f"{path}: no PINS section")
for entry in re.finditer(r"- (\S+) \+ NET \S+(.*?);", pins.group(1), re.S):
    if "USE POWER" not in entry.group(2) and "USE GROUND" not in entry.group(2):
        break
else:
    fail(f"{path}: no signal pin")
name = entry.group(1)
x = block_x + int(round(inset_um * units))
y = block_y + int(round(height / 2 * units))
moved, count = re.subn(r"(\+ (?:PLACED|FIXED) \( )-?\d+ -?\d+( \))", rf"\g<1>{x} {y}\g<2>", entry.group(0), count=1)
if count != 1:
    fail(f"{path}: pin {name} has no placement")
start = pins.start(1) + entry.start()
text = text[:start] + moved + text[start + len(entry.group(0)):]
with open(path + ".new", "w") as handle:
    handle.write(text)
os.replace(path + ".new", path)
print(f"FAULT top pin {name} moved to ({x / units:.2f}, {y / units:.2f}) um, under the block, in {path}")
