import os
import sys

import klayout.db as db

path = sys.argv[1] if len(sys.argv) > 1 else "build/trial/trial.gds"


def fail(message):
    sys.exit(f"FAULT not planted: {message}")


if not os.path.isfile(path):
    fail(f"{path} is missing")
layout = db.Layout()
layout.read(path)
top = layout.cell("porrima_trial")
block = layout.cell("porrima")
if top is None or block is None:
    fail(f"{path}: no cell porrima_trial or porrima")
scale = 1 / layout.dbu
placement = next(instance for instance in top.each_inst() if instance.cell_index == block.cell_index())

# Two TopMetal2 lines 2 um wide and 1 um apart, where TopMetal2 needs
# 1.64 um of space (TM2.b), run 20 um side by side in the west margin. The
# top's own TopMetal2 fill within 5 um of them is taken out, and no other
# TopMetal2 shape may lie that close.
length, width, space, clear = 20.0, 2.0, 1.0, 5.0
die = top.bbox()
west = placement.bbox().left
if (west - die.left) * layout.dbu < 2 * width + space + 2 * clear:
    fail(f"{path}: the west margin is {(west - die.left) * layout.dbu:.2f} um, too narrow for the pair")
left = die.left + int(round(clear * scale))
pair = db.Region()
straps = db.Region(top.shapes(layout.find_layer(134, 0)))
bottom = die.bottom + int(round(60.0 * scale))
for step in range(2):
    x = left + step * int(round((width + space) * scale))
    pair.insert(db.Box(x, bottom, x + int(round(width * scale)), bottom + int(round(length * scale))))
zone = pair.sized(int(round(clear * scale)))
if not straps.interacting(zone).is_empty():
    fail(f"{path}: a drawn TopMetal2 shape lies within {clear:g} um of the pair")
removed = 0
fill = layout.find_layer(134, 22)
if fill is not None:
    for shape in list(top.shapes(fill).each()):
        if zone.interacting(db.Region(shape.bbox())).count():
            top.shapes(fill).erase(shape)
            removed += 1
top.shapes(layout.layer(134, 0)).insert(pair)

layout.write(path + ".new.gds")
os.replace(path + ".new.gds", path)
print(f"FAULT two TopMetal2 lines 2 um wide and 1 um apart drawn at ({left / scale:.2f}, {bottom / scale:.2f}) um "
      f"into {path}, {removed} fill shapes taken out")
