import os
import re
import sys

path = sys.argv[1] if len(sys.argv) > 1 else "views/porrima.lef"
pin = sys.argv[2] if len(sys.argv) > 2 else "ahb_hwdata[5]"
shift = 10.0


def fail(message):
    sys.exit(f"FAULT not planted: {message}")


if not os.path.isfile(path):
    fail(f"{path} is missing")
text = open(path).read()
size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", text, re.M)
block = re.search(r"^  PIN " + re.escape(pin) + r"\n.*?^  END " + re.escape(pin) + r"\n", text, re.M | re.S)
if size is None or block is None:
    fail(f"{path}: no SIZE or no pin {pin}")
rects = list(re.finditer(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", block.group(0)))
if len(rects) != 1:
    fail(f"{path}: pin {pin} has {len(rects)} rectangles, not one")

# The pin slides along the edge it sits on, inwards from the nearer corner,
# so it stays on the edge and inside the outline.
width, height = (float(value) for value in size.groups())
x1, y1, x2, y2 = (float(value) for value in rects[0].groups())
if x1 == 0 or x2 == width:
    step = shift if (y1 + y2) / 2 < height / 2 else -shift
    moved = (x1, y1 + step, x2, y2 + step)
elif y1 == 0 or y2 == height:
    step = shift if (x1 + x2) / 2 < width / 2 else -shift
    moved = (x1 + step, y1, x2 + step, y2)
else:
    fail(f"{path}: pin {pin} is on no edge")

line = "RECT  " + " ".join(f"{round(value, 3):.10g}" for value in moved) + " ;"
start = block.start() + rects[0].start()
text = text[:start] + line + text[block.start() + rects[0].end():]
with open(path + ".new", "w") as handle:
    handle.write(text)
os.replace(path + ".new", path)
print(f"FAULT {pin} moved {shift:g} um along its edge, from ({x1:g} {y1:g} {x2:g} {y2:g}) "
      f"to ({' '.join(f'{round(value, 3):.10g}' for value in moved)}) in {path}")
