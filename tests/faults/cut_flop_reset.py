import os
import re
import sys

path = sys.argv[1] if len(sys.argv) > 1 else "build/final/porrima.v"
text = open(path).read()

# The m_axis_tlast register holds its value until the first beat, so without
# its reset it stays unknown after reset.
cell = re.compile(r"^ sg13g2_s?dfrbpq_\d (\\u_llr\.m_axis_tlast\S*)\s+\((.*?)\);", re.M | re.S)
match = cell.search(text)
if match is None:
    sys.exit(f"{path}: no m_axis_tlast register")
reset = re.search(r"\.RESET_B\(([^()]*)\)", match.group(2))
if reset is None:
    sys.exit(f"{path}: {match.group(1)} has no RESET_B")
start = match.start(2) + reset.start(1)
end = match.start(2) + reset.end(1)
text = text[:start] + "1'b1" + text[end:]
with open(path + ".new", "w") as handle:
    handle.write(text)
os.replace(path + ".new", path)
print(f"{match.group(1)}: RESET_B tied high instead of {reset.group(1).strip()}")
