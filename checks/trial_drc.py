import argparse
import glob
import os
import re
import sys
import traceback
import xml.etree.ElementTree as ElementTree

parser = argparse.ArgumentParser()
parser.add_argument("--run_dir", required=True)
parser.add_argument("--status", type=int, required=True)
parser.add_argument("--deck", required=True)
parser.add_argument("--parts", type=int, required=True)
parser.add_argument("--tables", default="")
parser.add_argument("--extra_rules", action="store_true")
parser.add_argument("--gds")
parser.add_argument("--top")
parser.add_argument("--kit_reports", default="", help="MASTER=REPORT_FOLDER ...")
args = parser.parse_args()


def fail(message):
    print(f"FAIL trial-drc: {message}{resources()}")
    sys.exit(1)


def crash(kind, value, trace):
    traceback.print_exception(kind, value, trace)
    print(f"FAIL trial-drc: the check crashed ({kind.__name__}: {value})")
    sys.exit(1)


sys.excepthook = crash


def resources():
    path = os.path.join(args.run_dir, "time.txt")
    if not os.path.isfile(path):
        return ""
    text = open(path).read()
    wall = re.search(r"Elapsed \(wall clock\) time.*?: (\S+)", text)
    memory = re.search(r"Maximum resident set size \(kbytes\): (\d+)", text)
    parts = []
    if wall:
        parts.append(f"wall {wall.group(1)}")
    if memory:
        parts.append(f"largest process {int(memory.group(1)) / 1048576:.1f} GB")
    return f" ({', '.join(parts)})" if parts else ""


# RUN LOG
log_path = os.path.join(args.run_dir, "run.log")
if not os.path.isfile(log_path):
    fail(f"{log_path} is missing")
log = open(log_path, errors="replace").read()
for pattern in ("generated an exception", "Traceback", "Killed", "MemoryError"):
    if pattern in log:
        line = next(line for line in log.splitlines() if pattern in line)
        fail(f"the deck's run failed: {line.strip()}")
if args.status not in (0, 1):
    fail(f"the deck exited with status {args.status}")

# TABLES
# The deck runs every table of its rule folders, then density and, when
# asked, the extra rules, each in a KLayout run with a log of its own beside
# the report (one run of them all, main, on one part). The tables' own
# progress lines go only there. A run of some tables alone has no density.
deck = os.path.dirname(os.path.abspath(args.deck))
tables = []
for folder in ("feol", "beol", "forbidden", "geometry", "pin"):
    for path in glob.glob(os.path.join(deck, "rule_decks", folder, "*.drc")):
        parts = os.path.basename(path)[:-4].split("_")
        tables.append("_".join(parts[2:]) if len(parts) >= 3 else "_".join(parts))
if not tables:
    fail(f"no rule table found under {deck}/rule_decks")
if args.tables:
    tables = args.tables.split()
else:
    if args.parts == 1:
        tables = ["main"]
    tables.append("density")
    if args.extra_rules:
        tables.append("sg13g2_maximal")
unfinished = []
for table in tables:
    logs = glob.glob(os.path.join(args.run_dir, f"*_{table}.log"))
    if len(logs) != 1:
        unfinished.append(f"{table} (no log)")
        continue
    text = open(logs[0], errors="replace").read()
    for line in text.splitlines():
        if line.startswith("ERROR") or " ERROR:" in line:
            fail(f"{os.path.basename(logs[0])}: {line.strip()}")
    if not re.search(r"completed in [\d.]+ seconds", text):
        unfinished.append(table)
if unfinished:
    fail(f"{len(unfinished)} of {len(tables)} tables did not finish: {', '.join(unfinished[:10])}")
if not args.extra_rules and glob.glob(os.path.join(args.run_dir, "*_sg13g2_maximal.log")):
    fail("the extra rules ran though they were left out")

# REPORT DATABASE
# More than one part gives one merged report, one part its own.
reports = sorted(glob.glob(os.path.join(args.run_dir, "*.lyrdb")))
merged = [path for path in reports if path.endswith("_full.lyrdb")]
if len(merged) == 1:
    report = merged[0]
elif len(reports) == 1 and not merged:
    report = reports[0]
else:
    fail(f"expected one report database in {args.run_dir}, found {len(reports)}")
try:
    root = ElementTree.parse(report).getroot()
except ElementTree.ParseError as error:
    fail(f"can't parse {report}: {error}")
categories = root.find("categories")
items = root.find("items")
if categories is None or items is None:
    fail(f"{report} has no categories or items section")


def leaf_names(element, prefix=""):
    for category in element.findall("category"):
        name = prefix + category.findtext("name", "").strip("'")
        children = category.find("categories")
        if children is not None and children.findall("category"):
            yield from leaf_names(children, name + ".")
        else:
            yield name


def report_items(path):
    try:
        tree = ElementTree.parse(path).getroot()
    except ElementTree.ParseError as error:
        fail(f"can't parse {path}: {error}")
    found = tree.find("items")
    if found is None:
        fail(f"{path} has no items section")
    listed = []
    for item in found.findall("item"):
        rule = item.findtext("category", "").strip("'")
        cell = item.findtext("cell", "")
        if not rule or not cell:
            fail(f"{path} has a marker without a rule or a cell")
        listed.append((rule, cell, item.findtext("values/value", "")))
    return listed


rules = list(leaf_names(categories))
if not rules:
    fail(f"{report} lists no rule")
listed = report_items(report)
if args.status == 1 and not listed:
    fail(f"the deck reported violations, but {report} holds no marker")

# KIT MACROS
# The kit's SRAM layouts break rules of the kit's own deck on their own
# (their Metal1 pin shapes lie off the 5 nm grid). A marker is the kit's only
# where the same deck reports the same rule on that macro's layout alone and
# the marker lies inside a placed copy of the macro. Every other marker
# fails the check, and the kit's are counted and printed.
kit_rules = {}
for entry in args.kit_reports.split():
    master, _, folder = entry.partition("=")
    found = sorted(glob.glob(os.path.join(folder, "*.lyrdb")))
    full = [path for path in found if path.endswith("_full.lyrdb")]
    if len(full) == 1:
        found = full
    if len(found) != 1:
        fail(f"expected one report database of the kit's {master} alone in {folder}, found {len(found)}")
    # Density is a property of the whole layout, never of one macro
    described = {}
    for category in ElementTree.parse(found[0]).getroot().iter("category"):
        name = category.findtext("name")
        if name:
            described[name.strip("'")] = category.findtext("description", "")
    counted = {}
    for rule, _, _ in report_items(found[0]):
        if "density" not in described.get(rule, "").lower():
            counted[rule] = counted.get(rule, 0) + 1
    kit_rules[master] = counted
kit_markers = {}
markers = {}
if kit_rules and listed:
    import klayout.db as db

    if not args.gds or not args.top:
        fail("the kit's macros need --gds and --top")
    layout = db.Layout()
    layout.read(args.gds)
    owner = {}
    for master in kit_rules:
        cell = layout.cell(master)
        if cell is None:
            fail(f"{args.gds} holds no cell {master}")
        owner[master] = master
        for index in cell.called_cells():
            owner.setdefault(layout.cell(index).name, master)
    boxes = {}

    def macro_boxes(name):
        if name not in boxes:
            cell = layout.cell(name)
            if cell is None:
                fail(f"{args.gds} holds no cell {name}, which the report names")
            placed = []
            walk = db.RecursiveInstanceIterator(layout, cell)
            walk.targets = [layout.cell(master).cell_index() for master in kit_rules]
            while not walk.at_end():
                box = (walk.trans() * walk.inst_trans()) * walk.inst_cell().bbox()
                placed.append((walk.inst_cell().name, box.to_dtype(layout.dbu)))
                walk.next()
            boxes[name] = placed
        return boxes[name]

    number = r"-?[\d.]+"
    for rule, cell, value in listed:
        master = owner.get(cell)
        if master is None:
            point = re.findall(rf"\(({number}),({number});", value)
            if not point:
                fail(f"can't read the place of a {rule} marker in {cell}: {value[:80]}")
            x, y = float(point[0][0]), float(point[0][1])
            inside = [name for name, box in macro_boxes(cell) if box.contains(db.DPoint(x, y))]
            master = inside[0] if inside else None
        if master is not None and rule in kit_rules[master]:
            kit_markers[(master, rule)] = kit_markers.get((master, rule), 0) + 1
        else:
            markers[rule] = markers.get(rule, 0) + 1
    copies = {}
    for name, _ in macro_boxes(args.top):
        copies[name] = copies.get(name, 0) + 1
    for (master, rule), count in kit_markers.items():
        if count > kit_rules[master][rule] * copies.get(master, 0):
            fail(f"{count} {rule} markers inside the kit's {master}, more than its own layout gives "
                 f"({kit_rules[master][rule]}) times its {copies.get(master, 0)} copies")
else:
    for rule, _, _ in listed:
        markers[rule] = markers.get(rule, 0) + 1
total = sum(markers.values())

with open(os.path.join(args.run_dir, "markers.txt"), "w") as summary:
    for rule, count in sorted(markers.items(), key=lambda pair: -pair[1]):
        summary.write(f"{rule} {count}\n")
    for (master, rule), count in sorted(kit_markers.items()):
        summary.write(f"{rule} {count} inside {master}, as on the kit's layout alone\n")
print(f"trial-drc: {len(tables)} tables, {len(rules)} rules in {report}")
for (master, rule), count in sorted(kit_markers.items()):
    print(f"  {rule}: {count} markers inside the kit's {master}, which the deck gives on that layout alone")
if total:
    for rule, count in sorted(markers.items(), key=lambda pair: -pair[1])[:30]:
        print(f"  {rule}: {count} markers")
    fail(f"{total} markers on {len(markers)} of {len(rules)} rules")
scope = f" (the tables {', '.join(tables)} alone, not the whole deck)" if args.tables else ""
kit = f", {sum(kit_markers.values())} inside the kit's macros as on their own layouts" if kit_markers else ""
print(f"PASS trial-drc: {len(rules)} rules in {len(tables)} tables, no marker of the trial or the block{kit}{scope}{resources()}")
