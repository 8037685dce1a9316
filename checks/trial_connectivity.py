import argparse
import os
import re
import sys
import traceback

import klayout.db as db

# The check reads the trial top's own shapes (wires, vias, pins, labels and
# fill, every layer from Metal1 to TopMetal2), and of the block only its
# signal pin shapes and labels, its TopMetal1 straps with the tap pins and
# labels, and its TopMetal2 fill. It does not look at the block's cells,
# internal wiring or other fill, so a short inside the block or between a
# top wire and the block's own metal below TopMetal2 is left to the DRC and
# to the block's own sign-off.

METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}
VIAS = {"Via1": 19, "Via2": 29, "Via3": 49, "Via4": 66, "TopVia1": 125, "TopVia2": 133}
STACK = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5", "TopVia1",
         "TopMetal1", "TopVia2", "TopMetal2"]
DRAWN, PIN, FILL, LABEL = 0, 2, 22, 25
WIDE_SPACE_UM = 5.0    # TM2.bR, between the strap and the block's TopMetal2 fill
STRAP_MIN_UM = 20.0


def fail(message):
    print(f"FAIL trial-connectivity: {message}")
    sys.exit(1)


def crash(kind, value, trace):
    traceback.print_exception(kind, value, trace)
    print(f"FAIL trial-connectivity: the check crashed ({kind.__name__}: {value})")
    sys.exit(1)


sys.excepthook = crash

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--top", default="porrima_trial")
parser.add_argument("--block", default="porrima")
parser.add_argument("--lef", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

for path in (args.gds, args.lef):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
os.makedirs(args.out, exist_ok=True)

# ABSTRACT
# Signal pins, supply taps and the TopMetal2 obstruction, in block units
lef = open(args.lef).read()
macro = re.search(rf"\nMACRO {re.escape(args.block)}\n(.*?)\nEND {re.escape(args.block)}\n", lef, re.S)
if macro is None:
    fail(f"{args.lef} has no macro {args.block}")
lef_pins = {}
lef_taps = {}
for match in re.finditer(r"\n  PIN (\S+)\n(.*?)\n  END \1(?=\n)", macro.group(1), re.S):
    name, body = match.groups()
    use = re.search(r"USE (\S+) ;", body)
    rects = re.findall(r"LAYER (\S+) ;\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;", body)
    if use is None or not rects or len(rects) != len(re.findall(r"\bRECT\b", body)):
        fail(f"{args.lef}: can't read pin {name}")
    boxes = [(layer, db.DBox(*(float(value) for value in box))) for layer, *box in rects]
    if use.group(1) in ("POWER", "GROUND"):
        lef_taps[name] = boxes
    else:
        lef_pins[name] = boxes
obstruction = re.search(r"\n  OBS\n(.*?)\n  END\b", macro.group(1), re.S)
if obstruction is None:
    fail(f"{args.lef} has no obstruction for {args.block}")
tm2_obstruction = db.Region()
for layer, body in re.findall(r"LAYER (\S+) ;\n((?:\s+RECT .*\n?)+)", obstruction.group(1)):
    if layer == "TopMetal2":
        for box in re.findall(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", body):
            tm2_obstruction.insert(db.DBox(*(float(value) for value in box)).to_itype(0.001))
if not lef_pins or sorted(lef_taps) != ["VDD", "VSS"] or tm2_obstruction.is_empty():
    fail(f"{args.lef}: {len(lef_pins)} signal pins, taps of {sorted(lef_taps)}, "
         f"{'no' if tm2_obstruction.is_empty() else 'a'} TopMetal2 obstruction")

# MERGED LAYOUT
layout = db.Layout()
try:
    layout.read(args.gds)
except RuntimeError as error:
    fail(f"can't read {args.gds}: {error}")
top = layout.cell(args.top)
block = layout.cell(args.block)
if top is None or block is None:
    fail(f"{args.gds} lacks the cell {args.top if top is None else args.block}")
placements = [instance for instance in top.each_inst() if instance.cell_index == block.cell_index()]
if len(placements) != 1 or placements[0].is_regular_array():
    fail(f"{args.top} places {args.block} {len(placements)} times, not once")
dbu = layout.dbu
place = placements[0].cplx_trans
tm2_obstruction = tm2_obstruction.transformed(db.ICplxTrans(0.001 / dbu)).transformed(place)


def own(number, datatype):
    index = layout.find_layer(number, datatype)
    if index is None:
        return db.Region()
    shapes = db.RecursiveShapeIterator(layout, top, index)
    shapes.unselect_cells(args.block)
    return db.Region(shapes)


def own_shapes(number, datatype):
    index = layout.find_layer(number, datatype)
    if index is None:
        return []
    shapes = db.RecursiveShapeIterator(layout, top, index)
    shapes.unselect_cells(args.block)
    found = []
    while not shapes.at_end():
        found.append((shapes.shape(), shapes.trans()))
        shapes.next()
    return found


def block_region(number, datatype):
    index = layout.find_layer(number, datatype)
    if index is None:
        return db.Region()
    return db.Region(block.shapes(index)).transformed(place)


def labels(cell, number, transformation):
    index = layout.find_layer(number, LABEL)
    found = []
    if index is not None:
        for shape in cell.shapes(index).each(db.Shapes.STexts):
            text = shape.text.transformed(transformation)
            found.append((text.string, db.Point(text.x, text.y)))
    return found


# NETS OF THE TOP
# The top's own conductors, its fill among them so that fill bridging two
# nets shows, plus the block's pin shapes and TopMetal1 straps.
conductors = {}
for name, number in METALS.items():
    region = own(number, DRAWN) + own(number, PIN) + own(number, FILL)
    if name != "TopMetal1" and name != "TopMetal2":
        region += block_region(number, PIN)
    conductors[name] = region
for name, number in VIAS.items():
    conductors[name] = own(number, DRAWN)
block_tm1 = block_region(METALS["TopMetal1"], DRAWN).merged()
conductors["TopMetal1"] += block_tm1

work = db.Layout()
work.dbu = dbu
work_top = work.create_cell("nets")
indexes = {}
for position, name in enumerate(STACK):
    indexes[name] = work.layer(position + 1, 0)
    work_top.shapes(indexes[name]).insert(conductors[name])
netlist = db.LayoutToNetlist(db.RecursiveShapeIterator(work, work_top, []))
layers = {name: netlist.make_layer(indexes[name], name) for name in STACK}
for name in STACK:
    netlist.connect(layers[name])
for lower, via, upper in zip(STACK[0::2], STACK[1::2], STACK[2::2]):
    netlist.connect(layers[lower], layers[via])
    netlist.connect(layers[via], layers[upper])
netlist.extract_netlist()


def net_at(layer_name, point):
    net = netlist.probe_net(layers[layer_name], point)
    return None if net is None else net.cluster_id


# PINS
# Every signal pin of the abstract needs its label on a pin shape in the
# block, at the abstract's place, and a top pin of the same name, label on
# pin shape, on the same net. A net that reaches a second pin name is a
# short.
layer_names = {number: name for name, number in METALS.items()}
top_pins, block_pins, problems = {}, {}, []
for number, name in layer_names.items():
    top_shapes = own(number, PIN)
    for text, point in labels(top, number, db.ICplxTrans()):
        if top_shapes.interacting(db.Region(db.Box(point, point).enlarged(1))).is_empty():
            problems.append(f"top label {text} on {name} lies on no pin shape")
            continue
        top_pins.setdefault(text, []).append((name, point))
    pin_shapes = block_region(number, PIN)
    for text, point in labels(block, number, place):
        if text in lef_taps:
            continue
        if pin_shapes.interacting(db.Region(db.Box(point, point).enlarged(1))).is_empty():
            problems.append(f"block label {text} on {name} lies on no pin shape")
            continue
        block_pins.setdefault(text, []).append((name, point))

scale = db.ICplxTrans(0.001 / dbu)
for name, boxes in sorted(lef_pins.items()):
    for layer, box in boxes:
        shape = db.Region(box.to_itype(0.001)).transformed(scale).transformed(place)
        drawn = block_region(METALS[layer], PIN)
        if not (shape - drawn).is_empty():
            problems.append(f"abstract pin {name} on {layer} at {box} is not covered by the block's pin shape")

pin_nets = {}
resolved = {"top": {}, "block": {}}
for side, pins in (("top", top_pins), ("block", block_pins)):
    for name, places in pins.items():
        for layer, point in places:
            net = net_at(layer, point)
            if net is None:
                problems.append(f"no net under the {side} label {name}")
                continue
            pin_nets.setdefault(net, set()).add(name)
            resolved[side].setdefault(name, []).append((point, net))

connected = 0
for name in sorted(lef_pins):
    top_places = resolved["top"].get(name, [])
    block_places = resolved["block"].get(name, [])
    if not top_places:
        problems.append(f"pin {name}: no top pin")
        continue
    if len(block_places) != 1:
        problems.append(f"pin {name}: {len(block_places)} block pin labels")
        continue
    if len(top_places) != 1:
        problems.append(f"pin {name}: {len(top_places)} top pins")
        continue
    block_net = block_places[0][1]
    if top_places[0][1] != block_net:
        problems.append(f"pin {name}: the top pin at {top_places[0][0].to_dtype(dbu)} does not reach "
                        f"the block pin at {block_places[0][0].to_dtype(dbu)}")
        continue
    others = sorted(pin_nets.get(block_net, set()) - {name})
    if others:
        problems.append(f"pin {name}: shorted to {', '.join(others[:5])}")
        continue
    connected += 1
for name in sorted(set(top_pins) - set(lef_pins) - set(lef_taps)):
    problems.append(f"top pin {name} is no signal pin of the block")

# STRAPS
# A strap is a TopMetal2 wire of the top that runs the width of the die.
# Its rail is the net name that the stream put on it.
die_index = layout.find_layer(189, 4)
die = top.bbox() if die_index is None or top.shapes(die_index).is_empty() else db.Region(top.shapes(die_index)).bbox()
tm2_drawn = own_shapes(METALS["TopMetal2"], DRAWN)
strap_region = db.Region()
for shape, transformation in tm2_drawn:
    strap_region.insert(shape.polygon.transformed(transformation))
strap_region.merge()
minimum = int(round(STRAP_MIN_UM / dbu))
straps = [polygon for polygon in strap_region.each()
          if polygon.bbox().width() >= 0.9 * die.width() and polygon.bbox().height() >= minimum]
if len(straps) != 2:
    fail(f"{len(straps)} TopMetal2 straps across the die, not two{'; ' + problems[0] if problems else ''}")

tap_pins = {}
tap_shapes = block_region(METALS["TopMetal1"], PIN)
for text, point in labels(block, METALS["TopMetal1"], place):
    probe = db.Region(db.Box(point, point).enlarged(1))
    landing = block_tm1.interacting(probe)
    if landing.count() != 1 or tap_shapes.interacting(probe).is_empty():
        problems.append(f"tap label {text} at {point.to_dtype(dbu)} lies on no tap pin")
        continue
    tap_pins.setdefault(text, []).append(landing)
for rail, boxes in lef_taps.items():
    if len(tap_pins.get(rail, [])) != len(boxes):
        problems.append(f"{rail}: {len(tap_pins.get(rail, []))} taps in the layout, {len(boxes)} in the abstract")

# The top's supply pins lie on the strap ends, and count as the strap's own
# where their label names its rail.
top_vias = own(VIAS["TopVia2"], DRAWN)
tm2_pins = own(METALS["TopMetal2"], PIN)
supply_pins = {}
for text, point in labels(top, METALS["TopMetal2"], db.ICplxTrans()):
    if text in lef_taps:
        supply_pins.setdefault(text, db.Region())
        supply_pins[text] += tm2_pins.interacting(db.Region(db.Box(point, point).enlarged(1)))
other_tm2 = (own(METALS["TopMetal2"], DRAWN) - db.Region(straps)) + own(METALS["TopMetal2"], FILL) + \
    block_region(METALS["TopMetal2"], FILL) + block_region(METALS["TopMetal2"], DRAWN)
block_tm2_fill = block_region(METALS["TopMetal2"], FILL)
rails_seen = set()
strap_lines = []
for strap in straps:
    strap_alone = db.Region(strap)
    names = {shape.property(1) for shape, transformation in tm2_drawn
             if not strap_alone.interacting(db.Region(shape.polygon.transformed(transformation))).is_empty()}
    names.discard(None)
    box = strap.bbox().to_dtype(dbu)
    where = f"strap at y = {box.bottom:.2f} to {box.top:.2f} um"
    if len(names) != 1:
        problems.append(f"{where} carries net names {sorted(names) or 'none'}, not one")
        continue
    rail = names.pop()
    if rail not in lef_taps:
        problems.append(f"{where} is net {rail}, which is no rail of the block")
        continue
    if rail in rails_seen:
        problems.append(f"a second strap of {rail} at y = {box.bottom:.2f} um")
        continue
    rails_seen.add(rail)
    where = f"{rail} {where}"

    # Band: clear of the abstract's obstruction and of the block's fill
    if not strap.is_box():
        problems.append(f"{where} is no plain rectangle")
    blocked = strap_alone & tm2_obstruction
    if not blocked.is_empty():
        problems.append(f"{where} overlaps the abstract's TopMetal2 obstruction by "
                        f"{blocked.bbox().height() * dbu:.2f} um")
    near = block_tm2_fill.interacting(strap_alone.sized(int(round(WIDE_SPACE_UM / dbu)) - 1))
    if not near.is_empty():
        problems.append(f"{where} comes within {WIDE_SPACE_UM:g} um of {near.count()} block TopMetal2 fill shapes")
    touching = (other_tm2 + (tm2_pins - supply_pins.get(rail, db.Region()))).interacting(strap_alone)
    pins_on_strap = supply_pins.get(rail, db.Region()).interacting(strap_alone).count()
    for point, net in resolved["top"].get(rail, []):
        if net != net_at("TopMetal2", strap.bbox().center()):
            problems.append(f"{where}: the top's {rail} pin at {point.to_dtype(dbu)} is not on it")
    if not touching.is_empty():
        problems.append(f"{where} touches {touching.count()} other TopMetal2 shapes, the first at "
                        f"{touching.bbox().to_dtype(dbu)}")

    # Taps through TopVia2
    vias = top_vias.interacting(strap_alone)
    reached = {}
    for via in vias.each():
        via_region = db.Region(via)
        landing = [(name, number) for name, taps in tap_pins.items() for number, tap in enumerate(taps)
                   if not tap.interacting(via_region).is_empty()]
        if not landing:
            stripe = block_tm1.interacting(via_region)
            kind = "a block TopMetal1 strap that is no tap" if not stripe.is_empty() else "no block TopMetal1"
            problems.append(f"{where}: TopVia2 at {via.bbox().center().to_dtype(dbu)} lands on {kind}")
            continue
        for name, number in landing:
            reached[(name, number)] = reached.get((name, number), 0) + 1
    wrong = sorted(key for key in reached if key[0] != rail)
    if wrong:
        problems.append(f"{where}: TopVia2 on {len(wrong)} taps of {wrong[0][0]}")
    own_taps = sorted(number for name, number in reached if name == rail)
    expected = len(tap_pins.get(rail, []))
    if len(own_taps) != expected or expected != len(lef_taps[rail]):
        problems.append(f"{where} reaches {len(own_taps)} of the {len(lef_taps[rail])} {rail} taps")
    counts = [reached.get((rail, number), 0) for number in range(expected)]
    strap_lines.append(f"{rail} at y = {box.bottom:.2f} to {box.top:.2f} um: {len(own_taps)} taps, "
                       f"{sum(counts)} TopVia2 ({', '.join(str(count) for count in counts)}), "
                       f"{pins_on_strap} supply pins")
loose = top_vias.not_interacting(db.Region(straps))
if not loose.is_empty():
    problems.append(f"{loose.count()} TopVia2 of the top lie under no strap, the first at "
                    f"{loose.bbox().to_dtype(dbu)}")
if rails_seen != set(lef_taps):
    problems.append(f"straps of {sorted(rails_seen)} only")

# REPORT
with open(os.path.join(args.out, "connectivity.txt"), "w") as report:
    report.write(f"pins connected {connected} of {len(lef_pins)}\n")
    for line in strap_lines:
        report.write(line + "\n")
    for line in problems:
        report.write(f"problem {line}\n")
for line in strap_lines:
    print(f"trial-connectivity: {line}")
if problems:
    for line in problems[:20]:
        print(f"  {line}")
    fail(f"{len(problems)} problems, {connected} of {len(lef_pins)} pins reach their block pin")
print(f"PASS trial-connectivity: {connected} of {len(lef_pins)} top pins reach their block pin alone, "
      f"{len(straps)} straps on all {sum(len(taps) for taps in tap_pins.values())} taps of their rails "
      f"through {top_vias.count()} TopVia2, no other TopMetal2 touched")
