import os
import sys

import klayout.db as db

path = sys.argv[1] if len(sys.argv) > 1 else "build/final/porrima.gds"
layout = db.Layout()
layout.read(path)
top = layout.cell("porrima")
if top is None:
    sys.exit(f"{path}: no cell porrima")

# Two 10 um TopMetal2 straps, 200 um long and 3 um apart, where lines over
# 5 um wide need 5 um of space. They go into the lower strap band, which
# metal fill keeps clear, so that no fill shape joins them.
scale = 1 / layout.dbu
metal = layout.layer(134, 0)
for bottom in (313.0, 326.0):
    top.shapes(metal).insert(db.Box(int(20.0 * scale), int(bottom * scale), int(220.0 * scale), int((bottom + 10.0) * scale)))

layout.write(path + ".new.gds")
os.replace(path + ".new.gds", path)
print(f"two TopMetal2 straps 10 um wide and 3 um apart drawn into {path}")
