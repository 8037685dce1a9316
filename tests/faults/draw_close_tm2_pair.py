import os
import sys

import klayout.db as db

path = sys.argv[1] if len(sys.argv) > 1 else "build/final/porrima.gds"


def fail(message):
    sys.exit(f"FAULT not planted: {message}")


if not os.path.isfile(path):
    fail(f"{path} is missing")
layout = db.Layout()
layout.read(path)
top = layout.cell("porrima")
if top is None:
    fail(f"{path}: no cell porrima")
scale = 1 / layout.dbu

# Two 10 um TopMetal2 straps, 200 um long and 3 um apart, where lines over
# 5 um wide need 5 um of space. They go where no TopMetal2 shape, drawn or
# fill, lies within 5 um, so that nothing joins them or adds another pair.
length, width, space, margin = 200.0, 10.0, 3.0, 5.0
metal = db.Region()
for index in layout.layer_indexes():
    if layout.get_info(index).layer == 134:
        metal += db.Region(top.begin_shapes_rec(index))
half_x = int(round((length / 2 + margin) * scale))
half_y = int(round((width + space / 2 + margin) * scale))
free = db.Region(top.bbox().enlarged(-int(round(20.0 * scale)))) - metal
centres = free.sized(-half_x, -half_y, 2).merged()
corners = sorted((point.y, point.x) for polygon in centres.each() for point in polygon.each_point_hull())
if not corners:
    fail(f"{path}: no place clear of TopMetal2 for the straps")
y, x = corners[0]

# STRAPS
left = x - int(round(length / 2 * scale))
bottom = y - int(round((width + space / 2) * scale))
step = int(round((width + space) * scale))
drawn = layout.layer(134, 0)
for offset in (0, step):
    top.shapes(drawn).insert(db.Box(left, bottom + offset, left + int(round(length * scale)), bottom + offset + int(round(width * scale))))

layout.write(path + ".new.gds")
os.replace(path + ".new.gds", path)
print(f"FAULT two TopMetal2 straps 10 um wide and 3 um apart drawn at ({left / scale:.2f}, {bottom / scale:.2f}) um into {path}")
