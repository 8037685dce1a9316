#!/usr/bin/env python3
import argparse
import re
import sys

CORNERS = ("slow", "typ", "fast")
ROWS = (("core_clk", "rise"), ("fabric_clk", "rise"), ("tck", "rise"), ("tck", "fall"))


def fail(message):
    print(f"notes_clocks: {message}", file=sys.stderr)
    sys.exit(1)


# LATENCIES
# The first entry of each table is at zero input transition. Only the
# positive-unate arcs are read: tck also has negative-unate ones for the
# registers on its falling edge.
def tree_latencies(path):
    text = open(path).read()
    found = {}
    for pin in re.finditer(r'pin\("?(\w+)"?\)\s*\{', text):
        depth = 1
        end = pin.end()
        while depth and end < len(text):
            depth += {"{": 1, "}": -1}.get(text[end], 0)
            end += 1
        body = text[pin.end():end]
        for arc in re.finditer(r"timing_sense : (\w+);\s*timing_type : (min|max)_clock_tree_path;(.*?)\n      \}", body, re.S):
            if arc.group(1) != "positive_unate":
                continue
            for edge in ("rise", "fall"):
                values = re.search(r'cell_%s\(\w+\) \{\s*values\("([^"]*)"' % edge, arc.group(3))
                if values:
                    found[(pin.group(1), arc.group(2), edge)] = float(values.group(1).split(",")[0])
    return found


# ARRIVALS
# From the block's pin to the reference register, as the timing abstract
# check counts them: the flat arrival less the trial top's arrival at the pin.
def register_arrivals(folder):
    pins = {}
    for line in open(f"{folder}/pins.tsv"):
        words = line.split()
        if words[0] == "pin":
            pins[(words[1], words[2])] = (float(words[3]), float(words[4]))
    arrivals = {}
    for line in open(f"{folder}/flat.tsv"):
        words = line.split("\t")
        if words[0] == "register":
            clock, edge = words[1], words[2]
            pin_early, pin_late = pins[(clock, edge)]
            arrivals[(clock, edge)] = (float(words[3]) - pin_early, float(words[4]) - pin_late)
    return arrivals


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--checks", required=True)
    option = parser.parse_args()
    print(".. list-table::\n   :header-rows: 1\n")
    for title in ("clock", "corner", "earliest (ns)", "latest (ns)", "register, early (ns)", "register, late (ns)"):
        print(f"   {'*' if title == 'clock' else ' '} - {title}")
    table = {}
    for corner in CORNERS:
        latencies = tree_latencies(f"{option.views}/porrima_{corner}.lib")
        arrivals = register_arrivals(f"{option.checks}/func_{corner}")
        for clock, edge in ROWS:
            if (clock, "min", edge) not in latencies or (clock, edge) not in arrivals:
                fail(f"no {edge} edge of {clock} at the {corner} corner")
            table[(clock, edge, corner)] = (latencies[(clock, "min", edge)], latencies[(clock, "max", edge)],
                                            *arrivals[(clock, edge)])
    for clock, edge in ROWS:
        for corner in CORNERS:
            name = f"``{clock}``" + (" (falling edge)" if edge == "fall" else "")
            print(f"   * - {name}\n     - {corner}")
            for figure in table[(clock, edge, corner)]:
                print(f"     - {figure:.3f}")


if __name__ == "__main__":
    main()
