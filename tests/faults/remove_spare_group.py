import os
import re
import sys

path = sys.argv[1] if len(sys.argv) > 1 else "build/final/porrima.def"
group = "spare_3_2_"
text = open(path).read()

# COMPONENTS
cells = re.compile(r"^    - " + group + r"\S+ .*?;\n", re.M)
removed = len(cells.findall(text))
if removed == 0:
    sys.exit(f"{path}: no cells of {group}")
text = cells.sub("", text)
text = re.sub(r"^COMPONENTS (\d+) ;", lambda match: f"COMPONENTS {int(match.group(1)) - removed} ;", text, count=1, flags=re.M)

# NETS
# The group's tie net connects only the group, so it goes with the cells.
nets = re.compile(r"^    - " + group + r"\S+ \(.*?;\n", re.M | re.S)
removed_nets = len(nets.findall(text))
text = nets.sub("", text)
text = re.sub(r"^NETS (\d+) ;", lambda match: f"NETS {int(match.group(1)) - removed_nets} ;", text, count=1, flags=re.M)
if re.search(r"\( " + group, text):
    sys.exit(f"{path}: another net still connects {group}")

with open(path + ".new", "w") as handle:
    handle.write(text)
os.replace(path + ".new", path)
print(f"removed {removed} cells and {removed_nets} nets of {group}")
