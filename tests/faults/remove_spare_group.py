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

# GROUP
# The spare step names each group after its tile, as PREFIX_COLUMN_ROW_KIND.
# The group of the lowest column and row goes, of those that no net joins
# to other cells, so that an ECO's spares in use stay.
component = re.compile(r"^    - (\S+) (\S+) .*?;\n", re.M | re.S)
section = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
if section is None:
    fail(f"{path}: no COMPONENTS section")
groups = {}
for match in component.finditer(section.group(1)):
    name = re.match(re.escape(spare_prefix) + r"(\d+)_(\d+)_[a-z]\w*$", match.group(1))
    if name:
        groups.setdefault((int(name.group(1)), int(name.group(2))), set()).add(match.group(1))
if not groups:
    fail(f"{path}: no spare cell named {spare_prefix}COLUMN_ROW_KIND")
net_entry = re.compile(r"^    - (\S+)(.*?);\n", re.M | re.S)
nets = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.M | re.S)
if nets is None:
    fail(f"{path}: no NETS section")
group_of = {cell: key for key, names in groups.items() for cell in names}
in_use = set()
for match in net_entry.finditer(nets.group(1)):
    connections = re.findall(r"\( (\S+) \S+ \)", match.group(2).split(" + ", 1)[0])
    keys = {group_of.get(name) for name in connections}
    if len(keys) > 1:
        in_use.update(key for key in keys if key is not None)
free = sorted(set(groups) - in_use)
if not free:
    fail(f"{path}: every spare group is joined to other cells")
column, row = free[0]
cells = groups[(column, row)]
group = f"{spare_prefix}{column}_{row}_"

# COMPONENTS
def keep_component(match):
    return "" if match.group(1) in cells else match.group(0)


body = component.sub(keep_component, section.group(1))
text = text[:section.start(1)] + body + text[section.end(1):]
text = re.sub(r"^COMPONENTS (\d+) ;", lambda match: f"COMPONENTS {int(match.group(1)) - len(cells)} ;", text, count=1, flags=re.M)

# NETS
# A net that connects only the group, its tie net among them, goes with the
# cells. A net that also reaches other cells would be left half connected.
net = re.compile(r"^    - (\S+)(.*?);\n", re.M | re.S)
section = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.M | re.S)
if section is None:
    fail(f"{path}: no NETS section")
removed_nets = []


def keep_net(match):
    connections = re.findall(r"\( (\S+) \S+ \)", match.group(2).split(" + ", 1)[0])
    inside = [name for name in connections if name in cells]
    if not inside:
        return match.group(0)
    if len(inside) < len(connections):
        fail(f"{path}: a net connects {group} to other cells: {match.group(0)[:200]}")
    removed_nets.append(match.group(1))
    return ""


body = net.sub(keep_net, section.group(1))
text = text[:section.start(1)] + body + text[section.end(1):]
text = re.sub(r"^NETS (\d+) ;", lambda match: f"NETS {int(match.group(1)) - len(removed_nets)} ;", text, count=1, flags=re.M)
if re.search(r"\( (" + "|".join(re.escape(name) for name in cells) + r") ", text):
    fail(f"{path}: the layout still names a cell of {group}")

with open(path + ".new", "w") as handle:
    handle.write(text)
os.replace(path + ".new", path)
print(f"FAULT removed {len(cells)} cells and {len(removed_nets)} nets of the spare group {group}")
