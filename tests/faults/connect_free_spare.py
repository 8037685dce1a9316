import os
import re
import sys

path = sys.argv[1] if len(sys.argv) > 1 else "build/final/porrima.def"
spare_prefix = "spare_"


def fail(message):
    sys.exit(f"FAULT not planted: {message}")


if not os.path.isfile(path):
    fail(f"{path} is missing")
text = open(path).read()
nets = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.M | re.S)
if nets is None:
    fail(f"{path}: no NETS section")
entry = re.compile(r"^    - (\S+)(.*?);\n", re.M | re.S)
pin = re.compile(r"\( (\S+) (\S+) \)")
spare = re.compile(re.escape(spare_prefix) + r"(\d+)_(\d+)_[a-z]\w*$")

# TIE AND TARGET
# The input A of the first inverter still on its tie net, by tile, moves to
# the first signal net that joins two or more base cells and no spare.
tie = None
target = None
for match in entry.finditer(nets.group(1)):
    connections = pin.findall(match.group(2).split(" + ", 1)[0])
    names = [name for name, _ in connections]
    if re.fullmatch(re.escape(spare_prefix) + r"\d+_\d+_low", match.group(1)):
        free = [name for name, terminal in connections if name.endswith("_inverter_a") and terminal == "A"]
        key = tuple(int(value) for value in spare.match(match.group(1).replace("_low", "_tie")).groups())
        if free and (tie is None or key < tie[0]):
            tie = (key, match, free[0])
    elif target is None and "USE SIGNAL" in match.group(2) and len(names) >= 2 and \
            "PIN" not in names and not any(spare.match(name) for name in names):
        target = match
if tie is None:
    fail(f"{path}: no spare inverter whose input is on its tie net")
if target is None:
    fail(f"{path}: no signal net between base cells")
key, tie_match, inverter = tie

# EDIT
# The inverter's pin leaves the tie net's list and joins the target's. Its
# wires stay as they are, since the check reads the connections only.
terminal = f"( {inverter} A )"
tie_entry = tie_match.group(0)
edits = [
    (nets.start(1) + tie_match.start(0), nets.start(1) + tie_match.end(0), tie_entry.replace(terminal + " ", "", 1).replace(terminal, "", 1)),
    (nets.start(1) + target.start(2), nets.start(1) + target.start(2), " " + terminal),
]
for start, end, value in sorted(edits, reverse=True):
    text = text[:start] + value + text[end:]
with open(path + ".new", "w") as handle:
    handle.write(text)
os.replace(path + ".new", path)
print(f"FAULT {inverter} A moved from {tie_match.group(1)} to {target.group(1)}")
