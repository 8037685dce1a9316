import os
import re
import sys

path = sys.argv[1] if len(sys.argv) > 1 else "build/final/porrima.v"
text = open(path).read()

# The first chained flop whose functional input comes from logic gets that
# input on its scan input too, so the chain runs into the logic cone.
cell = re.compile(r"^ (sg13g2_sdfrbpq_\d) (\S+)\s+\((.*?)\);", re.M | re.S)
for match in cell.finditer(text):
    name, pins = match.group(2), match.group(3)
    if name.startswith("spare_"):
        continue
    scan = re.search(r"\.SCD\(([^()]*)\)", pins)
    data = re.search(r"\.D\((_\d+_)\)", pins)
    if scan and data and scan.group(1).strip() != data.group(1):
        break
else:
    sys.exit(f"{path}: no scan flop with a logic input found")

start = match.start(3) + scan.start(1)
end = match.start(3) + scan.end(1)
text = text[:start] + data.group(1) + text[end:]
with open(path + ".new", "w") as handle:
    handle.write(text)
os.replace(path + ".new", path)
print(f"{name}: SCD moved from {scan.group(1).strip()} to its D net {data.group(1)}")
