import re
import sys

from netlist import drivers, fail, read, token, write

path = sys.argv[1] if len(sys.argv) > 1 else "build/final/porrima.v"
spare_prefix = "spare_"
text, cells = read(path)
driver_map = drivers(cells)

# The first chained scan flop, by name, whose functional input comes from a
# logic cell gets that input on its scan input too, so the chain runs into
# the logic cone. A flop fed by a buffer or inverter is passed over, since
# the chain trace would follow that cell back along the chain.
def from_logic(net):
    if net not in driver_map:
        return False
    master = driver_map[net][0].master
    return not re.match(r"^sg13g2_(buf|dlygate|inv|s?df|tie)", master)


chosen = None
for cell in sorted(cells, key=lambda cell: cell.name):
    if not cell.master.startswith("sg13g2_sdf") or cell.name.lstrip("\\").startswith(spare_prefix):
        continue
    scan, data, output = cell.net("SCD"), cell.net("D"), cell.net("Q")
    if scan is None or data is None or scan in (output, data) or scan not in driver_map:
        continue
    if from_logic(data):
        chosen = cell
        break
if chosen is None:
    fail(f"{path}: no chained scan flop with a logic input on D")

old, start, end = chosen.pins["SCD"]
write(path, text, [(start, end, token(data))])
print(f"FAULT {chosen.name}: SCD moved from {old} to its D net {data}")
