import os
import re
import sys

path = sys.argv[1] if len(sys.argv) > 1 else "build/final/porrima.v"
macro = r"\u_window.u_win_b0_m1.u_macro"
bit = 5
text = open(path).read()

# BIST write data bit 5 of window macro 1 is tied low, so the March elements
# that write ones read a zero back from that macro alone.
start = text.find(macro + " ")
if start < 0:
    sys.exit(f"{path}: no instance {macro}")
port = re.compile(r"\.A_BIST_DIN\(\{(.*?)\}\)", re.S)
match = port.search(text, start)
if match is None or match.start() > text.find(";", start):
    sys.exit(f"{path}: {macro} has no A_BIST_DIN bus")
nets = match.group(1).split(",")
index = len(nets) - 1 - bit
old = nets[index].strip()
nets[index] = nets[index].replace(old, "1'b0")
text = text[:match.start(1)] + ",".join(nets) + text[match.end(1):]
with open(path + ".new", "w") as handle:
    handle.write(text)
os.replace(path + ".new", path)
print(f"{macro} A_BIST_DIN[{bit}] tied low instead of {old}")
