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
block = layout.cell("porrima")
if block is None:
    fail(f"{path}: no cell porrima")

# A Metal2 square in the block cell, as a merge from another layout of the
# block would differ
box = db.Box(100000, 100000, 101000, 101000)
block.shapes(layout.layer(10, 0)).insert(box)
layout.write(path + ".new.gds")
os.replace(path + ".new.gds", path)
print(f"FAULT a Metal2 square drawn at (100, 100) um in the block cell of {path}")
