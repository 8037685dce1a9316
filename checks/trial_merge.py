import argparse
import os
import re
import sys
import traceback

import klayout.db as db


def fail(message):
    print(f"FAIL trial-merge: {message}")
    sys.exit(1)


def crash(kind, value, trace):
    traceback.print_exception(kind, value, trace)
    print(f"FAIL trial-merge: the check crashed ({kind.__name__}: {value})")
    sys.exit(1)


sys.excepthook = crash

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--top", default="porrima_trial")
parser.add_argument("--block", default="porrima")
parser.add_argument("--block_gds", required=True)
parser.add_argument("--lef", required=True)
parser.add_argument("--log", default="")
args = parser.parse_args()

for path in (args.gds, args.block_gds, args.lef):
    if not os.path.isfile(path):
        fail(f"{path} is missing")


def read(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"can't read {path}: {error}")
    return layout


# TOP AND BLOCK CELLS
merged = read(args.gds)
tops = [cell.name for cell in merged.top_cells()]
if tops != [args.top]:
    fail(f"{args.gds} has top cells {', '.join(tops)}, not {args.top} alone")
top = merged.cell(args.top)
block = merged.cell(args.block)
if block is None:
    fail(f"{args.gds} has no cell {args.block}")
instances = [instance for instance in top.each_inst() if instance.cell_index == block.cell_index()]
if len(instances) != 1 or instances[0].is_regular_array():
    fail(f"{args.top} places {len(instances)} instances of {args.block}, not one")
placement = instances[0].trans

lef = open(args.lef).read()
size = re.search(rf"MACRO {re.escape(args.block)}\b.*?\n\s*SIZE (\S+) BY (\S+) ;", lef, re.S)
if size is None:
    fail(f"{args.lef} gives no SIZE for {args.block}")
width, height = (float(value) for value in size.groups())

# The block cell must be the final GDS's cell: same box, the same number of
# shapes and the same extent on every layer of the cell itself, and the same
# child cells with the same number of placements.
built = read(args.block_gds)
source = built.cell(args.block)
if source is None:
    fail(f"{args.block_gds} has no cell {args.block}")


def content(layout, cell):
    shapes = {}
    for index in layout.layer_indexes():
        count = cell.shapes(index).size()
        if count:
            info = layout.get_info(index)
            shapes[(info.layer, info.datatype)] = (count, str(db.Region(cell.shapes(index)).bbox()))
    children = {}
    for instance in cell.each_inst():
        name = re.sub(r"\$\d+$", "", instance.cell.name)
        children[name] = children.get(name, 0) + instance.size()
    return shapes, children


merged_shapes, merged_children = content(merged, block)
built_shapes, built_children = content(built, source)
if block.dbbox() != source.dbbox():
    fail(f"cell {args.block} spans {block.dbbox()} in the merge and {source.dbbox()} in {args.block_gds}")
if abs(source.dbbox().width() - width) > 1e-6 or abs(source.dbbox().height() - height) > 1e-6:
    fail(f"{args.block_gds} spans {source.dbbox()}, the abstract {width} x {height} um")
differing = sorted(key for key in set(merged_shapes) | set(built_shapes)
                   if merged_shapes.get(key) != built_shapes.get(key))
if differing:
    counts = [f"{layer}/{datatype} ({merged_shapes.get((layer, datatype), (0,))[0]} against "
              f"{built_shapes.get((layer, datatype), (0,))[0]})" for layer, datatype in differing[:10]]
    fail(f"cell {args.block} differs from {args.block_gds} in its shapes on {', '.join(counts)}")
if merged_children != built_children:
    names = sorted(name for name in set(merged_children) | set(built_children)
                   if merged_children.get(name) != built_children.get(name))
    fail(f"cell {args.block} differs from {args.block_gds} in its child cells {', '.join(names[:10])}")

# TOP FILL
# Active and poly fill lie in the top cell itself, outside the block.
dbu = merged.dbu
die = top.dbbox()
fill = {}
for name, number in (("Activ", 1), ("GatPoly", 5)):
    index = merged.find_layer(number, 22)
    region = db.Region() if index is None else db.Region(top.shapes(index))
    if region.is_empty():
        fail(f"{args.top} has no {name} fill of its own")
    inside = region & db.Region(instances[0].bbox())
    if not inside.is_empty():
        fail(f"{inside.count()} {name} fill shapes of {args.top} overlap the block")
    fill[name] = (region.count(), 100 * region.area() * dbu * dbu / (die.width() * die.height()))

streamed = ""
if args.log:
    if not os.path.isfile(args.log):
        fail(f"{args.log} is missing")
    lines = [line.strip() for line in open(args.log) if line.startswith("GDS ")]
    if not any("cells replaced" in line for line in lines):
        fail(f"{args.log} has no line of the stream's cell replacement")
    streamed = "; " + "; ".join(line[4:] for line in lines if "replaced" in line)

shape_count = sum(count for count, _ in built_shapes.values())
print(f"PASS trial-merge: {args.top} {die.width():.2f} x {die.height():.2f} um with {args.block} "
      f"at {placement.to_dtype(dbu)} as in {args.block_gds} ({shape_count} shapes, "
      f"{sum(built_children.values())} placements), Activ fill {fill['Activ'][0]} ({fill['Activ'][1]:.2f}%), "
      f"GatPoly fill {fill['GatPoly'][0]} ({fill['GatPoly'][1]:.2f}%){streamed}")
