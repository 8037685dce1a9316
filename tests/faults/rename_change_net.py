import csv
import io
import os
import sys

path = sys.argv[1] if len(sys.argv) > 1 else "build/eco/final/change_list.csv"


def fail(message):
    sys.exit(f"FAULT not planted: {message}")


if not os.path.isfile(path):
    fail(f"{path} is missing")
lines = open(path).read().splitlines(keepends=True)

# The last connection of the first spare row names a net that the layout
# does not have at that pin.
for index, line in enumerate(lines):
    if line.startswith("#"):
        continue
    fields = next(csv.reader([line]))
    if len(fields) == 7 and fields[2] == "spare" and "=" in fields[6]:
        connections = fields[6].split()
        pin, net = connections[-1].split("=", 1)
        connections[-1] = f"{pin}={net}_renamed"
        fields[6] = " ".join(connections)
        row = io.StringIO()
        csv.writer(row, lineterminator="\n").writerow(fields)
        lines[index] = row.getvalue()
        break
else:
    fail(f"{path}: no row of a spare cell with connections")
with open(path + ".new", "w") as handle:
    handle.writelines(lines)
os.replace(path + ".new", path)
print(f"FAULT {fields[0]} pin {pin} listed on {net}_renamed instead of {net} in {path}")
