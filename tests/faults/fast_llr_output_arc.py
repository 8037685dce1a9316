"""Deliberate test bug: halve the delay tables of one LLR output in a timing abstract."""

import re
import sys

PIN = "m_axis_tdata[0]"

path = sys.argv[1]
with open(path) as handle:
    text = handle.read()

start = text.find(f'pin("{PIN}")')
if start < 0:
    sys.exit(f"{path} has no pin {PIN}")
end = text.find('\n    pin("', start + 1)
block = text[start:end]


def halve(match):
    values = re.sub(r"-?\d+\.?\d*(?:e-?\d+)?", lambda number: f"{float(number.group()) * 0.5:.5g}", match.group(2))
    return match.group(1) + values


halved, count = re.subn(r"(cell_(?:rise|fall)\(\w+\) \{\s*values\()([^)]*)", halve, block)
if not count:
    sys.exit(f"{PIN} has no delay table in {path}")
with open(path, "w") as handle:
    handle.write(text[:start] + halved + text[end:])
print(f"{path}: {count} delay tables of {PIN} halved")
