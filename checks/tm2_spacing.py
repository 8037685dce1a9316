import argparse
import os
import sys

import klayout.db as db

# Drawn metal (datatype 0) and metal fill (datatype 22) of each layer
LAYERS = {"TopMetal1": (126, (0, 22)), "TopMetal2": (134, (0, 22))}
WIDE_UM = 5.0
RUN_UM = 50.0
SPACE_UM = 5.0
SEARCH_UM = 50.0       # wide pairs are searched this far apart, for the closest figure


def fail(message):
    print(f"FAIL tm2_spacing: {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--gds", default="build/final/porrima.gds")
parser.add_argument("--out", default="build/checks/tm2_spacing")
parser.add_argument("--top", default="porrima")
args = parser.parse_args()

if not os.path.isfile(args.gds):
    fail(f"{args.gds} is missing")
os.makedirs(args.out, exist_ok=True)

layout = db.Layout()
try:
    layout.read(args.gds)
except RuntimeError as error:
    fail(f"can't read {args.gds}: {error}")
top = layout.cell(args.top)
if top is None:
    fail(f"{args.gds} has no cell {args.top}")
dbu = layout.dbu

# MEASURE
# Wide parts are what survives shrinking by half the width limit and growing
# back, so a line of exactly 5 um is not wide. Every line is then checked
# against the wide parts, which covers wide-to-wide and wide-to-narrow pairs.
# Shielding stays off, since each wide part lies on its own line.
report = open(os.path.join(args.out, "violations.txt"), "w")
violations = 0
summary = []
closest = None
for name, (number, datatypes) in LAYERS.items():
    metal = db.Region()
    for datatype in datatypes:
        index = layout.find_layer(number, datatype)
        if index is not None:
            metal += db.Region(top.begin_shapes_rec(index))
    if metal.is_empty():
        summary.append(f"no {name}")
        continue
    metal = metal.merged()
    half = int(round(WIDE_UM / 2 / dbu))
    wide = metal.sized(-half).sized(half) & metal
    pairs = metal.separation_check(
        wide, int(round(SEARCH_UM / dbu)), False, db.Metrics.Projection, None,
        int(round(RUN_UM / dbu)) + 1, None, False)
    seen = set()
    for pair in pairs.each():
        box = pair.bbox()
        if (box.left, box.bottom, box.right, box.top) in seen:
            continue
        seen.add((box.left, box.bottom, box.right, box.top))
        distance = pair.distance() * dbu
        if closest is None or distance < closest[0]:
            closest = (distance, name)
        if distance < SPACE_UM:
            violations += 1
            report.write(f"{name} {distance:.3f} um at ({box.left * dbu:.2f}, {box.bottom * dbu:.2f}) "
                         f"to ({box.right * dbu:.2f}, {box.top * dbu:.2f})\n")
    summary.append(f"{wide.count()} wide of {metal.count()} {name} shapes")
report.close()

figure = "no wide lines run side by side" if closest is None else \
    f"closest wide run {closest[0]:.2f} um on {closest[1]}"
if violations:
    with open(os.path.join(args.out, "violations.txt")) as handle:
        for line in handle.readlines()[:20]:
            print(line.rstrip())
    fail(f"{violations} places where TopMetal lines over {WIDE_UM:g} um run side by side for over "
         f"{RUN_UM:g} um closer than {SPACE_UM:g} um ({figure})")
print(f"PASS tm2_spacing: {', '.join(summary)}; {figure}")
