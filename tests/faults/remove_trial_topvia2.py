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
if top is None:
    fail(f"{path}: no cell porrima_trial")

# Every TopVia2 array of the top goes, with the via cells that hold them
removed = 0
index = layout.find_layer(133, 0)
via_cells = set()
for instance in list(top.each_inst()):
    cell = instance.cell
    if index is not None and not cell.shapes(index).is_empty():
        via_cells.add(cell.cell_index())
        instance.delete()
        removed += 1
for cell_index in via_cells:
    layout.prune_cell(cell_index, -1)
if not removed:
    fail(f"{path}: no TopVia2 in porrima_trial")
layout.write(path + ".new.gds")
os.replace(path + ".new.gds", path)
print(f"FAULT {removed} TopVia2 arrays taken out of {path}")
