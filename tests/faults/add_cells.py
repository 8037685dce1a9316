import math
import os
import re
import sys

path = sys.argv[1] if len(sys.argv) > 1 else "build/final/porrima.def"
master = "sg13g2_sdfrbp_2"
lef = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef")


def fail(message):
    sys.exit(f"FAULT not planted: {message}")


for name in (path, lef):
    if not os.path.isfile(name):
        fail(f"{name} is missing")
text = open(path).read()
size = re.search(r"^MACRO " + master + r"\n.*?^\s+SIZE (\S+) BY (\S+) ;", open(lef).read(), re.M | re.S)
units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
row = re.search(r"^ROW \S+ \S+ (-?\d+) (-?\d+) ", text, re.M)
end = text.find("END COMPONENTS")
if size is None:
    fail(f"{lef}: no size of {master}")
if units is None or die is None or row is None or end < 0:
    fail(f"{path}: no UNITS, DIEAREA, ROW or END COMPONENTS")

# Unconnected cells stacked at the core origin add a tenth of the die area,
# about ten points of utilization, whatever the outline.
x0, y0, x1, y1 = (int(value) / int(units.group(1)) for value in die.groups())
cell_area = float(size.group(1)) * float(size.group(2))
count = math.ceil(0.1 * (x1 - x0) * (y1 - y0) / cell_area)
x, y = row.groups()
lines = "".join(f"    - added_cell_{index} {master} + PLACED ( {x} {y} ) N ;\n" for index in range(count))
text = text[:end] + lines + text[end:]
text = re.sub(r"^COMPONENTS (\d+) ;", lambda match: f"COMPONENTS {int(match.group(1)) + count} ;", text, count=1, flags=re.M)

with open(path + ".new", "w") as handle:
    handle.write(text)
os.replace(path + ".new", path)
print(f"FAULT added {count} {master}, {count * cell_area:.0f} um2, at ({x}, {y})")
