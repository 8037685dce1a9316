import argparse
import collections
import decimal
import os
import re
import sys
import time
import traceback

try:
    import klayout.db as db
except ImportError as error:
    print(f"FAIL abstract: {sys.executable} has no klayout module ({error})")
    sys.exit(1)

SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
TAP_LAYER = "TopMetal1"
TAPS_PER_RAIL = 5
TAP_TOLERANCE_UM = 0.005
STRAP_LAYER = "TopMetal2"
NOTES_SECTIONS = {
    "released": {"bands": "Placement and routing at the top", "taps": "Power"},
    "compact": {"bands": "Compact outline", "taps": "Compact outline"},
}
SHOWN = 20             # problems printed before the verdict; the report has them all


report_path = None
report_lines = []


def fail(message):
    if report_path is not None:
        with open(report_path, "w") as handle:
            handle.write("\n".join(report_lines + ["", f"FAIL abstract: {message}"]) + "\n")
    print(f"FAIL abstract: {message}")
    sys.exit(1)


def crashed(kind, error, trace):
    traceback.print_exception(kind, error, trace)
    fail(f"crashed with {kind.__name__}: {error}")


sys.excepthook = crashed

parser = argparse.ArgumentParser()
parser.add_argument("--lef", default="views/porrima.lef")
parser.add_argument("--gds", default="build/final/porrima.gds")
parser.add_argument("--def", dest="def_file", default="build/final/porrima.def")
parser.add_argument("--map", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/ihp-sg13g2/sg13g2.map"))
parser.add_argument("--notes", default="doc/integration.rst")
parser.add_argument("--pin_table", default="flow/pins/released.txt")
parser.add_argument("--outline", default="released")
parser.add_argument("--top", default="porrima")
parser.add_argument("--out", default="build/checks/abstract")
args = parser.parse_args()

started = time.time()
if args.outline not in NOTES_SECTIONS:
    fail(f"no sections of the integration notes are known for the outline {args.outline}")
os.makedirs(args.out, exist_ok=True)
report_path = os.path.join(args.out, "report.txt")
if os.path.exists(report_path):
    os.remove(report_path)
for path in (args.lef, args.gds, args.def_file, args.map, args.notes, args.pin_table):
    if not os.path.isfile(path):
        fail(f"{path} is missing")

problems = []


def problem(text):
    problems.append(text)


def note(text=""):
    report_lines.append(text)


# LAYER MAP
# Each routing layer's drawn, pin, fill and label datatypes, and the layer
# of the die area, as the GDS was written from the DEF.
layer_map = {}
boundary_layer = None
for number, line in enumerate(open(args.map), 1):
    fields = line.split("#")[0].split()
    if not fields:
        continue
    if len(fields) != 4 or not fields[2].isdigit() or not fields[3].isdigit():
        fail(f"{args.map}:{number}: can't read '{line.strip()}'")
    name, purposes, gds_layer, gds_type = fields[0], fields[1].split(","), int(fields[2]), int(fields[3])
    if name == "NAME":
        if purposes[0].endswith("/PIN"):
            layer_map.setdefault(purposes[0][:-4], {})["label"] = (gds_layer, gds_type)
        continue
    if name == "DIEAREA":
        boundary_layer = (gds_layer, gds_type)
        continue
    entry = layer_map.setdefault(name, {})
    if "NET" in purposes:
        entry["drawn"] = (gds_layer, gds_type)
    elif "PIN" in purposes:
        entry["pin"] = (gds_layer, gds_type)
    elif "FILL" in purposes:
        entry["fill"] = (gds_layer, gds_type)
metals = [name for name, entry in layer_map.items() if {"drawn", "pin", "fill", "label"} <= entry.keys()]
if boundary_layer is None or TAP_LAYER not in metals or STRAP_LAYER not in metals:
    fail(f"{args.map}: no die area layer, or no {TAP_LAYER} or {STRAP_LAYER} with drawn, pin, fill and label datatypes")

# LEF
# A small reader for what the abstract writer puts out: SIZE, FOREIGN,
# ORIGIN, pins with ports of LAYER and RECT, and OBS. Any other geometry
# (POLYGON, PATH, VIA) stops the check rather than being passed over.
tokens = []
for line in open(args.lef):
    tokens += line.split("#")[0].replace(";", " ; ").split()
position = 0


def take():
    global position
    if position >= len(tokens):
        fail(f"{args.lef}: ends inside a statement")
    position += 1
    return tokens[position - 1]


def statement():
    words = []
    while True:
        word = take()
        if word == ";":
            return words
        words.append(word)


def geometry(owner):
    layer, rects = None, []
    while True:
        word = take()
        if word == "END":
            return rects
        if word == "LAYER":
            layer = statement()[0]
        elif word == "RECT":
            values = [value for value in statement() if value != "MASK"]
            if layer is None or len(values) < 4:
                fail(f"{args.lef}: {owner} has a RECT without a layer or four corners")
            x1, y1, x2, y2 = (float(value) for value in values[-4:])
            rects.append((layer, db.DBox(min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
        elif word in ("POLYGON", "PATH", "VIA", "ITERATE"):
            fail(f"{args.lef}: {owner} has {word} geometry, which this check does not read")
        else:
            statement()


lef_units = None
macro = None
while position < len(tokens):
    word = take()
    if word == "UNITS":
        while (word := take()) != "END":
            words = [word] + statement()
            if words[:2] == ["DATABASE", "MICRONS"]:
                lef_units = int(words[2])
        take()
    elif word == "MACRO":
        if macro is not None:
            fail(f"{args.lef}: more than one MACRO")
        macro = {"name": take(), "size": None, "foreign": None, "origin": (0.0, 0.0), "pins": {}, "obs": []}
        while (word := take()) != "END":
            if word == "PIN":
                pin = {"name": take(), "direction": None, "use": None, "ports": []}
                while (word := take()) != "END":
                    if word == "PORT":
                        pin["ports"].append(geometry(f"pin {pin['name']}"))
                    else:
                        words = [word] + statement()
                        if words[0] == "USE":
                            pin["use"] = words[1]
                        elif words[0] == "DIRECTION":
                            pin["direction"] = words[1]
                if take() != pin["name"]:
                    fail(f"{args.lef}: pin {pin['name']} does not end with its name")
                if pin["name"] in macro["pins"]:
                    fail(f"{args.lef}: pin {pin['name']} is given twice")
                macro["pins"][pin["name"]] = pin
            elif word == "OBS":
                macro["obs"] += geometry("OBS")
            else:
                words = [word] + statement()
                if words[0] == "SIZE" and len(words) == 4 and words[2] == "BY":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "FOREIGN":
                    macro["foreign"] = (words[1], tuple(float(value) for value in words[2:4]))
                elif words[0] == "ORIGIN":
                    macro["origin"] = (float(words[1]), float(words[2]))
        if take() != macro["name"]:
            fail(f"{args.lef}: MACRO {macro['name']} does not end with its name")
    elif word == "END":
        take()
    else:
        statement()
if macro is None or macro["name"] != args.top or macro["size"] is None or lef_units is None:
    fail(f"{args.lef}: no MACRO {args.top} with a SIZE, or no DATABASE MICRONS")
if macro["origin"] != (0.0, 0.0) or macro["foreign"] not in ((args.top, ()), (args.top, (0.0, 0.0))):
    fail(f"{args.lef}: ORIGIN {macro['origin']} or FOREIGN {macro['foreign']} is not {args.top} at 0 0, "
         f"which this check does not place")
for layer, _ in macro["obs"] + [rect for pin in macro["pins"].values() for port in pin["ports"] for rect in port]:
    if layer not in metals:
        fail(f"{args.lef}: layer {layer} is no routing layer of {args.map}")

# PIN TABLE
# The released pin geometry of the outline. Its coordinates are read as
# decimals and must fall on the LEF's grid, so that it is compared with the
# LEF in database units and without rounding.
def table_units(value, where):
    try:
        units = decimal.Decimal(value) * lef_units
    except decimal.InvalidOperation:
        fail(f"{where}: can't read the coordinate '{value}'")
    if not units.is_finite() or units != units.to_integral_value():
        fail(f"{where}: {value} is not on the LEF's {1 / lef_units:g} um grid")
    return int(units)


try:
    with open(args.pin_table) as handle:
        table_lines = handle.read().splitlines()
except (OSError, UnicodeDecodeError) as error:
    fail(f"can't read {args.pin_table}: {error}")
table_die = None
table_pins = {}
table_obs = collections.Counter()
for number, line in enumerate(table_lines, 1):
    where = f"{args.pin_table}:{number}"
    words = line.split()
    if not words or words[0].startswith("#"):
        continue
    if words[0] == "die" and len(words) == 3:
        if table_die is not None:
            fail(f"{where}: a second die line")
        table_die = tuple(table_units(value, where) for value in words[1:])
        continue
    if words[0] == "pin" and len(words) == 9:
        box = tuple(table_units(value, where) for value in words[5:])
    elif words[0] == "obs" and len(words) == 6:
        box = tuple(table_units(value, where) for value in words[2:])
    else:
        fail(f"{where}: can't read '{line.strip()}'")
    if box[0] >= box[2] or box[1] >= box[3]:
        fail(f"{where}: {' '.join(words[-4:])} is not a rectangle from its lower left to its upper right corner")
    if words[0] == "obs":
        table_obs[(words[1],) + box] += 1
        continue
    name, direction, use, layer = words[1:5]
    entry = table_pins.setdefault(name, {"direction": direction, "use": use, "rects": collections.Counter()})
    if (entry["direction"], entry["use"]) != (direction, use):
        fail(f"{where}: pin {name} is {direction} {use} here and {entry['direction']} {entry['use']} above")
    entry["rects"][(layer,) + box] += 1
if table_die is None or not table_pins:
    fail(f"{args.pin_table}: no die line or no pin lines")

# INTEGRATION NOTES
# Sections are found by their titles, and a missing section, sentence or
# table stops the check.
notes_lines = open(args.notes).read().splitlines()
sections = {}
title = None
for index, line in enumerate(notes_lines):
    following = notes_lines[index + 1] if index + 1 < len(notes_lines) else ""
    if line.strip() and re.fullmatch(r"([-=~^])\1+", following) and len(following) >= len(line.strip()):
        title = line.strip()
        if title in sections:
            fail(f"{args.notes}: two sections titled '{title}'")
        sections[title] = []
    elif title is not None:
        sections[title].append(line)
notes_title = next(iter(sections), None)


def section(name):
    if name not in sections:
        fail(f"{args.notes}: no section '{name}'")
    return sections[name]


def list_tables(lines):
    tables = []
    index = 0
    while index < len(lines):
        match = re.match(r"^(\s*)\.\. list-table::", lines[index])
        index += 1
        if not match:
            continue
        indent = len(match.group(1))
        rows = []
        while index < len(lines):
            line = lines[index]
            if line.strip() and len(line) - len(line.lstrip()) <= indent:
                break
            index += 1
            if re.match(r"^\s*\* - ", line):
                rows.append([line.split("* - ", 1)[1].strip()])
            elif re.match(r"^\s*- ", line) and rows:
                rows[-1].append(line.split("- ", 1)[1].strip())
            elif line.strip() and rows and not line.strip().startswith(":"):
                rows[-1][-1] += " " + line.strip()
        tables.append(rows)
    return tables


band_section = NOTES_SECTIONS[args.outline]["bands"]
text = " ".join(" ".join(section(band_section)).split())
spans = re.findall(r"bands span ((?:(?:,|,? and)? ?y = [\d.]+ to [\d.]+ um)+)", text)
if len(spans) != 1:
    fail(f"{args.notes}, section '{band_section}': {len(spans)} sentences give the strap bands, where one must")
bands = [(float(low), float(high)) for low, high in re.findall(r"y = ([\d.]+) to ([\d.]+) um", spans[0])]
clearances = set(re.findall(r"(\d+(?:\.\d+)?) um clear of", text))
if not bands or any(low >= high for low, high in bands) or len(clearances) != 1:
    fail(f"{args.notes}, section '{band_section}': can't read the bands ({spans[0]}) or one fill clearance "
         f"({', '.join(sorted(clearances)) or 'none'})")
clearance = float(clearances.pop())

tap_section = NOTES_SECTIONS[args.outline]["taps"]
notes_taps = {}
for rows in list_tables(section(tap_section)):
    if not rows or not any(cell.startswith("tap centres") for cell in rows[0]):
        continue
    column = next(index for index, cell in enumerate(rows[0]) if cell.startswith("tap centres"))
    for row in rows[1:]:
        rail = row[0].strip("`")
        if rail not in SUPPLIES or len(row) <= column:
            continue
        try:
            notes_taps[rail] = sorted(float(value) for value in row[column].split(","))
        except ValueError:
            fail(f"{args.notes}, section '{tap_section}': can't read the {rail} tap centres '{row[column]}'")
for rail in SUPPLIES:
    if len(notes_taps.get(rail, [])) != TAPS_PER_RAIL:
        fail(f"{args.notes}, section '{tap_section}': no table of {TAPS_PER_RAIL} {rail} tap centres")

# DEF
# Only the head of the DEF is read, up to the end of its pins.
def_units = die_area = None
def_text = []
with open(args.def_file) as handle:
    in_pins = False
    for line in handle:
        if line.startswith("UNITS DISTANCE MICRONS"):
            def_units = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            die_area = [int(value) for value in re.findall(r"-?\d+", line)]
        elif line.startswith("PINS "):
            in_pins = True
        elif line.startswith("END PINS"):
            break
        elif in_pins:
            def_text.append(line)
    else:
        fail(f"{args.def_file}: no END PINS")
if def_units is None or die_area is None or len(die_area) not in (4, 8):
    fail(f"{args.def_file}: no UNITS or no rectangular DIEAREA")
die_points = list(zip(die_area[0::2], die_area[1::2]))
if len(die_points) == 4 and len({x for x, _ in die_points}) * len({y for _, y in die_points}) != 4:
    fail(f"{args.def_file}: DIEAREA is not a rectangle")

# Pin orientations in klayout terms
ORIENTATIONS = {"N": db.DTrans.R0, "W": db.DTrans.R90, "S": db.DTrans.R180, "E": db.DTrans.R270,
                "FN": db.DTrans.M90, "FS": db.DTrans.M0, "FW": db.DTrans.M45, "FE": db.DTrans.M135}
def_pins = {}
for entry in " ".join(def_text).split(";"):
    words = entry.replace("(", " ( ").replace(")", " ) ").split()
    if not words:
        continue
    if words[0] != "-":
        fail(f"{args.def_file}: can't read pin entry '{entry.strip()[:80]}'")
    name = words[1]
    ports = []
    shapes, placement = [], None
    index = 2
    while index < len(words):
        word = words[index]
        if word == "PORT" and (shapes or placement):
            ports.append((shapes, placement))
            shapes, placement = [], None
        elif word == "LAYER":
            start = words.index("(", index)
            corners = [float(words[start + offset]) for offset in (1, 2, 5, 6)]
            shapes.append((words[index + 1], db.DBox(*corners)))
        elif word in ("PLACED", "FIXED", "COVER"):
            placement = (float(words[index + 2]), float(words[index + 3]), words[index + 5])
        elif word in ("POLYGON", "VIA"):
            fail(f"{args.def_file}: pin {name} has {word} geometry, which this check does not read")
        index += 1
    ports.append((shapes, placement))
    rects = []
    for shapes, placement in ports:
        if placement is None or placement[2] not in ORIENTATIONS:
            fail(f"{args.def_file}: pin {name} has a port without a placement this check reads")
        move = db.DTrans(ORIENTATIONS[placement[2]], db.DVector(placement[0], placement[1]))
        rects += [(layer, db.DCplxTrans(1.0 / def_units) * (move * box)) for layer, box in shapes]
    def_pins[name] = rects

# GDS
layout = db.Layout()
try:
    layout.read(args.gds)
except RuntimeError as error:
    fail(f"can't read {args.gds}: {error}")
top = layout.cell(args.top)
if top is None:
    fail(f"{args.gds} has no cell {args.top}")
dbu = layout.dbu
read_time = time.time() - started


def to_box(dbox):
    return db.Box(*(int(round(value / dbu)) for value in (dbox.left, dbox.bottom, dbox.right, dbox.top)))


def um(box):
    return f"({box.left * dbu:.3f} {box.bottom * dbu:.3f} {box.right * dbu:.3f} {box.top * dbu:.3f})"


def layer_index(pair):
    return layout.find_layer(*pair)


# SIZE
width, height = macro["size"]
outline = to_box(db.DBox(0, 0, width, height))
boundary_index = layer_index(boundary_layer)
boundaries = [shape.bbox() for shape in top.shapes(boundary_index).each()] if boundary_index is not None else []
die = db.Box(*(int(round(value / def_units / dbu)) for value in (min(x for x, _ in die_points),
             min(y for _, y in die_points), max(x for x, _ in die_points), max(y for _, y in die_points))))
note(f"Abstract check of the {args.outline} outline")
note(f"LEF {args.lef}, GDS {args.gds}, DEF {args.def_file}, layer map {args.map}, pin table {args.pin_table}")
note(f"{notes_title}: bands from section '{band_section}', tap centres from section '{tap_section}'")
note()
note("SIZE")
note(f"LEF SIZE {width:.3f} BY {height:.3f}: {um(outline)}")
note(f"GDS boundary {boundary_layer[0]}/{boundary_layer[1]}: {', '.join(um(box) for box in boundaries) or 'none'}")
note(f"GDS extent of {args.top}: {um(top.bbox())}")
note(f"DEF DIEAREA: {um(die)}")
if boundaries != [outline]:
    problem(f"size: GDS boundary {', '.join(um(box) for box in boundaries) or 'missing'} is not the LEF outline {um(outline)}")
if not outline.contains(top.bbox().p1) or not outline.contains(top.bbox().p2):
    problem(f"size: GDS {args.top} extends to {um(top.bbox())}, beyond the LEF outline {um(outline)}")
if die != outline:
    problem(f"size: DEF DIEAREA {um(die)} is not the LEF outline {um(outline)}")

# LEF AGAINST THE PIN TABLE
# Every die, pin and obstruction figure of the LEF must be the table's,
# both ways. Antenna figures are not in the table.
def lef_units_of(box, owner):
    values = (box.left, box.bottom, box.right, box.top)
    units = [int(round(value * lef_units)) for value in values]
    if any(abs(value * lef_units - unit) > 1e-3 for value, unit in zip(values, units)):
        problem(f"pin table: LEF {owner} rectangle ({' '.join(f'{value:.6f}' for value in values)}) "
                f"is not on its {1 / lef_units:g} um grid")
    return tuple(units)


def table_um(figure):
    return f"({' '.join(f'{value / lef_units:.3f}' for value in figure)})"


problems_before_table = len(problems)
lef_die = lef_units_of(db.DBox(0, 0, width, height), "SIZE")[2:]
if lef_die != table_die:
    problem(f"pin table: LEF SIZE {table_um(lef_die)} is not the table's die {table_um(table_die)}")

for name in sorted(set(table_pins) | set(macro["pins"])):
    if name not in macro["pins"]:
        problem(f"pin table: {name} of the table is not a LEF pin")
        continue
    if name not in table_pins:
        problem(f"pin table: LEF pin {name} is not in the table")
        continue
    pin, entry = macro["pins"][name], table_pins[name]
    lef_kind = f"{pin['direction'] or 'of no DIRECTION'} {pin['use'] or 'of no USE'}"
    if lef_kind != f"{entry['direction']} {entry['use']}":
        problem(f"pin table: {name} is {lef_kind} in the LEF and {entry['direction']} {entry['use']} in the table")
    lef_side = collections.Counter((layer,) + lef_units_of(box, f"pin {name}")
                                   for port in pin["ports"] for layer, box in port)
    for layer, *box in sorted((entry["rects"] - lef_side).elements()):
        problem(f"pin table: {name}: the table's {layer} rectangle {table_um(box)} is not in the LEF")
    for layer, *box in sorted((lef_side - entry["rects"]).elements()):
        problem(f"pin table: {name}: LEF {layer} rectangle {table_um(box)} is not in the table")

lef_obs = collections.Counter((layer,) + lef_units_of(box, "OBS") for layer, box in macro["obs"])
for layer, *box in sorted((table_obs - lef_obs).elements()):
    problem(f"pin table: the table's {layer} obstruction {table_um(box)} is not in the LEF")
for layer, *box in sorted((lef_obs - table_obs).elements()):
    problem(f"pin table: LEF {layer} obstruction {table_um(box)} is not in the table")

table_rect_count = sum(sum(entry["rects"].values()) for entry in table_pins.values())
table_obs_count = sum(table_obs.values())
table_differences = len(problems) - problems_before_table
table_summary = (f"pin table {args.pin_table}: {len(table_pins)} pins, {table_rect_count} pin rectangles and "
                 f"{table_obs_count} obstruction rectangles, {table_differences} "
                 f"{'difference' if table_differences == 1 else 'differences'} from the LEF")
note()
note("PIN TABLE")
note(f"table die {table_um(table_die)}, LEF SIZE {table_um(lef_die)}")
note(f"{len(table_pins)} table pins with {table_rect_count} rectangles, {len(macro['pins'])} LEF pins")
note(f"{table_obs_count} table obstruction rectangles, {sum(lef_obs.values())} in the LEF")
note(f"{table_differences} {'difference' if table_differences == 1 else 'differences'}")

# PINS
# Only the top cell's pin shapes and labels belong to the block; the cells
# below carry their own.
gds_pins = {}
gds_labels = {}
for metal in metals:
    index = layer_index(layer_map[metal]["pin"])
    for shape in top.shapes(index).each() if index is not None else []:
        net = shape.property(1)
        if net is None:
            problem(f"pins: GDS {metal} pin shape {um(shape.bbox())} has no net name")
            continue
        gds_pins.setdefault((metal, str(net)), []).append(shape.polygon)
    index = layer_index(layer_map[metal]["label"])
    for shape in top.shapes(index).each() if index is not None else []:
        if shape.is_text():
            gds_labels.setdefault((metal, shape.text_string), []).append(shape.text_pos)

lef_rects = {}
for pin in macro["pins"].values():
    for port in pin["ports"]:
        for layer, dbox in port:
            lef_rects.setdefault((layer, pin["name"]), []).append(to_box(dbox))

rect_count = 0
for (metal, name), boxes in sorted(lef_rects.items()):
    pin_region = db.Region(gds_pins.get((metal, name), []))
    drawn_index = layer_index(layer_map[metal]["drawn"])
    for box in boxes:
        rect_count += 1
        if not (db.Region(box) - pin_region).is_empty():
            problem(f"pins: {name}: no GDS pin shape of its net on {metal} covers the LEF rectangle {um(box)}")
        drawn = db.Region(top.begin_shapes_rec_overlapping(drawn_index, box)) if drawn_index is not None else db.Region()
        if not (db.Region(box) - drawn).is_empty():
            problem(f"pins: {name}: drawn {metal} does not cover the LEF rectangle {um(box)}")
        if not any(box.contains(point) for point in gds_labels.get((metal, name), [])):
            problem(f"pins: {name}: no GDS label '{name}' on {metal} inside the LEF rectangle {um(box)}")

gds_pin_count = sum(len(polygons) for polygons in gds_pins.values())
for (metal, net), polygons in sorted(gds_pins.items()):
    for polygon in polygons:
        if not any(db.Region(box).overlapping(db.Region(polygon)).count() for box in lef_rects.get((metal, net), [])):
            problem(f"pins: GDS pin shape of {net} on {metal} at {um(polygon.bbox())} has no LEF pin there")
gds_label_count = sum(len(points) for points in gds_labels.values())
for (metal, text), points in sorted(gds_labels.items()):
    for point in points:
        if not any(box.contains(point) for box in lef_rects.get((metal, text), [])):
            problem(f"pins: GDS label '{text}' on {metal} at ({point.x * dbu:.3f} {point.y * dbu:.3f}) has no LEF pin there")

def_rects = {name: sorted(f"{layer} {um(to_box(box))}" for layer, box in rects) for name, rects in def_pins.items()}
for name in sorted(set(def_rects) | set(macro["pins"])):
    lef_side = sorted(f"{layer} {um(box)}" for (layer, pin_name), boxes in lef_rects.items() if pin_name == name for box in boxes)
    if name not in def_rects:
        problem(f"pins: LEF pin {name} is not a pin of the DEF")
    elif name not in macro["pins"]:
        problem(f"pins: DEF pin {name} is not in the LEF")
    elif lef_side != def_rects[name]:
        problem(f"pins: {name}: LEF has {', '.join(lef_side)} and the DEF {', '.join(def_rects[name])}")

note()
note("PINS")
note(f"{len(macro['pins'])} LEF pins with {rect_count} rectangles, {gds_pin_count} GDS pin shapes, "
     f"{gds_label_count} GDS labels, {len(def_pins)} DEF pins compared")
if not rect_count or not gds_pin_count or not gds_label_count or not def_pins:
    problem("pins: a side has no pins to compare")

# TAPS
# A tap is one supply pin rectangle. Its x centre must agree in the LEF, the
# GDS pin shapes and the tables of the integration notes.
tolerance = int(round(TAP_TOLERANCE_UM / dbu))
note()
note(f"TAPS ({TAP_LAYER}, x centres in um, tolerance {TAP_TOLERANCE_UM} um)")
note(f"{'rail':4} {'tap':>3} {'LEF':>10} {'GDS':>10} {'notes':>10}  LEF y span")
tap_count = 0
for rail, use in SUPPLIES.items():
    pin = macro["pins"].get(rail)
    if pin is None:
        problem(f"taps: no LEF pin {rail}")
        continue
    if pin["use"] != use:
        problem(f"taps: LEF pin {rail} has USE {pin['use']}, not {use}")
    lef_taps = sorted(lef_rects.get((TAP_LAYER, rail), []), key=lambda box: box.center().x)
    off_layer = sorted({layer for (layer, name) in lef_rects if name == rail} - {TAP_LAYER})
    if off_layer:
        problem(f"taps: LEF pin {rail} has shapes on {', '.join(off_layer)}")
    gds_taps = sorted((polygon.bbox() for (layer, net), polygons in gds_pins.items()
                       if net == rail and layer == TAP_LAYER for polygon in polygons), key=lambda box: box.center().x)
    tap_count += len(lef_taps)
    for source, taps in (("LEF", lef_taps), ("GDS", gds_taps)):
        if len(taps) != TAPS_PER_RAIL:
            problem(f"taps: {source} has {len(taps)} {rail} taps on {TAP_LAYER}, where the block has {TAPS_PER_RAIL}")
    for number in range(max(len(lef_taps), len(gds_taps), TAPS_PER_RAIL)):
        lef_x = lef_taps[number].center().x if number < len(lef_taps) else None
        gds_x = gds_taps[number].center().x if number < len(gds_taps) else None
        notes_x = int(round(notes_taps[rail][number] / dbu)) if number < TAPS_PER_RAIL else None
        cells = [f"{value * dbu:10.3f}" if value is not None else f"{'-':>10}" for value in (lef_x, gds_x, notes_x)]
        span = f"{lef_taps[number].bottom * dbu:.3f} to {lef_taps[number].top * dbu:.3f}" if lef_x is not None else "-"
        note(f"{rail:4} {number + 1:3} {' '.join(cells)}  {span}")
        if lef_x is None:
            continue
        for source, value in (("GDS", gds_x), ("notes", notes_x)):
            if value is not None and abs(value - lef_x) > tolerance:
                problem(f"taps: {rail} tap {number + 1} at x = {lef_x * dbu:.3f} um in the LEF and "
                        f"{value * dbu:.3f} um in the {source}")
        if gds_x is not None and (lef_taps[number].bottom, lef_taps[number].top) != \
                (gds_taps[number].bottom, gds_taps[number].top):
            problem(f"taps: {rail} tap {number + 1} spans {um(lef_taps[number])} in the LEF and "
                    f"{um(gds_taps[number])} in the GDS")

# OBSTRUCTIONS
# Every drawn, pin and fill shape on a routing layer must lie under the
# abstract's obstructions or pins of that layer. Only the part of the
# layer's extent that the abstract leaves open is searched, through the
# whole hierarchy, so a fully obstructed layer costs no shape at all.
note()
note("OBSTRUCTIONS")
for metal in metals:
    covered = db.Region([to_box(box) for layer, box in macro["obs"] if layer == metal])
    covered += db.Region([box for (layer, _), boxes in lef_rects.items() if layer == metal for box in boxes])
    indexes = [index for purpose in ("drawn", "pin", "fill")
               if (index := layer_index(layer_map[metal][purpose])) is not None]
    extent = db.Box()
    for index in indexes:
        extent += top.bbox(index)
    if extent.empty():
        note(f"{metal:10} no shapes")
        continue
    open_area = db.Region(extent) - covered
    if open_area.is_empty():
        note(f"{metal:10} extent {um(extent)} lies under the abstract")
        continue
    material = db.Region()
    for index in indexes:
        material += db.Region(db.RecursiveShapeIterator(layout, top, index, open_area, True))
    outside = (material & open_area).merged()
    note(f"{metal:10} extent {um(extent)}, {material.count()} shapes in the open part, "
         f"{outside.count()} pieces outside the abstract")
    for polygon in outside.each():
        problem(f"obstructions: GDS {metal} at {um(polygon.bbox())} lies outside the LEF obstructions and pins")

# TOPMETAL2 BANDS
# The fill and anything else on TopMetal2 must keep the clearance from the
# bands, and the abstract must leave the bands themselves open.
strap = layer_map[STRAP_LAYER]
tm2 = db.Region()
for purpose in ("drawn", "pin", "fill"):
    index = layer_index(strap[purpose])
    if index is not None:
        tm2 += db.Region(top.begin_shapes_rec(index))
left = min(outline.left, top.bbox().left)
right = max(outline.right, top.bbox().right)
keep_out = db.Region([db.Box(left, int(round((low - clearance) / dbu)), right, int(round((high + clearance) / dbu)))
                      for low, high in bands])
band_region = db.Region([to_box(db.DBox(left * dbu, low, right * dbu, high)) for low, high in bands])
intruders = tm2.overlapping(keep_out)
for polygon in intruders.each():
    problem(f"bands: GDS {STRAP_LAYER} shape {um(polygon.bbox())} lies within {clearance:g} um of a strap band")
tm2_obs = [to_box(box) for layer, box in macro["obs"] if layer == STRAP_LAYER]
for box in tm2_obs:
    if db.Region(box).overlapping(band_region).count():
        problem(f"bands: LEF obstructs {STRAP_LAYER} at {um(box)}, inside a strap band")
note()
note(f"TOPMETAL2 BANDS (clearance {clearance:g} um)")
note(f"bands: {', '.join(f'y = {low:.2f} to {high:.2f} um' for low, high in bands)}")
note(f"{tm2.count()} GDS {STRAP_LAYER} shapes looked at, {intruders.count()} within the clearance")
note(f"{len(tm2_obs)} LEF {STRAP_LAYER} obstructions looked at")
if tm2.is_empty():
    problem(f"bands: the GDS has no {STRAP_LAYER} shapes, where its fill must be")

# VERDICT
elapsed = time.time() - started
note()
note(f"PROBLEMS ({len(problems)})")
report_lines.extend(problems or ["none"])
note()
note(f"run time {elapsed:.0f} s, of which {read_time:.0f} s reading")

counts = (f"{rect_count} pin rectangles of {len(macro['pins'])} pins, {tap_count} taps, "
          f"{tm2.count()} {STRAP_LAYER} shapes against {len(bands)} bands")
print(table_summary)
if problems:
    for text in problems[:SHOWN]:
        print(text)
    if len(problems) > SHOWN:
        print(f"... {len(problems) - SHOWN} more in {report_path}")
    fail(f"{len(problems)} places where the abstract is not true of the layout ({args.outline}; {counts})")
verdict = f"PASS abstract: {counts} ({args.outline}, {elapsed:.0f} s)"
with open(report_path, "w") as handle:
    handle.write("\n".join(report_lines + ["", verdict]) + "\n")
print(verdict)
