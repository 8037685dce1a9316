"""Deliberate test bug: move one reference register arrival of the integration notes by 20 ps."""

import re
import sys

path = sys.argv[1] if len(sys.argv) > 1 else "doc/integration.rst"
outline = sys.argv[2] if len(sys.argv) > 2 else "released"
title = {"released": "Clocks", "compact": "Compact outline"}.get(outline)
shift = 0.020


def fail(message):
    sys.exit(f"FAULT not planted: {message}")


if title is None:
    fail(f"no clock table of outline {outline}")
text = open(path).read()
section = re.search(r"^" + re.escape(title) + r"\n-+\n(.*?)(?=^\S[^\n]*\n[-=]+\n|\Z)", text, re.M | re.S)
if section is None:
    fail(f"{path} has no section {title}")
row = re.search(r"^   \* - ``core_clk``\n     - slow\n(?:     - .*\n){3}     - (\d+\.\d{3})\n", section.group(1), re.M)
if row is None:
    fail(f"section {title} has no core_clk row at the slow corner")
start = section.start(1) + row.start(1)
end = section.start(1) + row.end(1)
moved = f"{float(row.group(1)) + shift:.3f}"
with open(path, "w") as handle:
    handle.write(text[:start] + moved + text[end:])
print(f"{path}: late arrival of core_clk at the slow corner in section {title} moved from {row.group(1)} to {moved} ns")
