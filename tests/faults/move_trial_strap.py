import os
import sys

import klayout.db as db

path = sys.argv[1] if len(sys.argv) > 1 else "build/trial/trial.gds"
shift_um = float(sys.argv[2]) if len(sys.argv) > 2 else -10.0


def fail(message):
    sys.exit(f"FAULT not planted: {message}")


if not os.path.isfile(path):
    fail(f"{path} is missing")
layout = db.Layout()
layout.read(path)
top = layout.cell("porrima_trial")
if top is None:
    fail(f"{path}: no cell porrima_trial")

# The lower strap is the lowest TopMetal2 wire of the top across the die.
# It moves with its supply pins and their labels, and the TopVia2 arrays
# stay on the taps.
drawn = layout.find_layer(134, 0)
if drawn is None:
    fail(f"{path}: no TopMetal2")
die = top.bbox()
straps = [polygon for polygon in db.Region(top.shapes(drawn)).merged().each()
          if polygon.bbox().width() >= 0.9 * die.width() and polygon.bbox().height() >= 20000]
if len(straps) != 2:
    fail(f"{path}: {len(straps)} straps, not two")
strap = min(straps, key=lambda polygon: polygon.bbox().bottom)
area = strap.bbox()
move = db.Trans(0, int(round(shift_um / layout.dbu)))
moved = 0
for datatype in (0, 2, 25):
    index = layout.find_layer(134, datatype)
    if index is None:
        continue
    for shape in list(top.shapes(index).each()):
        if shape.bbox().inside(area) or (shape.is_text() and area.contains(shape.bbox().center())):
            shape.transform(move)
            moved += 1

layout.write(path + ".new.gds")
os.replace(path + ".new.gds", path)
print(f"FAULT {moved} shapes of the strap at y = {area.bottom * layout.dbu:.2f} to {area.top * layout.dbu:.2f} um "
      f"moved by {shift_um:g} um in {path}")
