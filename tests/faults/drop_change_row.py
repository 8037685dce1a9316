import os
import sys

path = sys.argv[1] if len(sys.argv) > 1 else "build/eco/final/change_list.csv"


def fail(message):
    sys.exit(f"FAULT not planted: {message}")


if not os.path.isfile(path):
    fail(f"{path} is missing")
lines = open(path).read().splitlines(keepends=True)

# The first row of a spare cell goes, so that a spare in use is no longer
# listed.
rows = [index for index, line in enumerate(lines) if ",spare," in line and not line.startswith("#")]
if not rows:
    fail(f"{path}: no row of a spare cell")
dropped = lines.pop(rows[0])
with open(path + ".new", "w") as handle:
    handle.writelines(lines)
os.replace(path + ".new", path)
print(f"FAULT row of {dropped.split(',', 1)[0]} removed from {path}")
