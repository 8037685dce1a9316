import os
import re
import sys

path = sys.argv[1] if len(sys.argv) > 1 else "flow/pins/released.txt"
pin = sys.argv[2] if len(sys.argv) > 2 else "s_axis_tdata[0]"
track_x, track_y = 0.48, 0.42


def fail(message):
    sys.exit(f"FAULT not planted: {message}")


if not os.path.isfile(path):
    fail(f"{path} is missing")
lines = open(path).read().splitlines(keepends=True)
die = [line.split()[1:] for line in lines if line.startswith("die ")]
rows = [index for index, line in enumerate(lines) if re.match(r"pin " + re.escape(pin) + r" ", line)]
if len(die) != 1 or len(rows) != 1:
    fail(f"{path}: no single die line, or pin {pin} has {len(rows)} rectangles, not one")
words = lines[rows[0]].split()
if words[3] != "SIGNAL":
    fail(f"{path}: {pin} is no signal pin")

# One routing track along the edge the pin sits on, inwards from the
# nearer corner, so the pin stays on the edge and inside the outline.
width, height = (float(value) for value in die[0])
x1, y1, x2, y2 = (float(value) for value in words[5:9])
if x1 == 0 or x2 == width:
    step = track_y if (y1 + y2) / 2 < height / 2 else -track_y
    moved = (x1, y1 + step, x2, y2 + step)
elif y1 == 0 or y2 == height:
    step = track_x if (x1 + x2) / 2 < width / 2 else -track_x
    moved = (x1 + step, y1, x2 + step, y2)
else:
    fail(f"{path}: pin {pin} is on no edge")

corners = " ".join(f"{round(value, 3):.10g}" for value in moved)
lines[rows[0]] = " ".join(words[:5]) + " " + corners + "\n"
with open(path + ".new", "w") as handle:
    handle.writelines(lines)
os.replace(path + ".new", path)
print(f"FAULT {pin} moved one track along its edge, from ({' '.join(words[5:9])}) to ({corners}) in {path}")
