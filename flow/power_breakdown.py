#!/usr/bin/env python3
"""Power of a final by unit and by group, from sign-off's per-instance power."""

import argparse
import collections
import json
import re
import sys

# Clock pin energy of the scan flops at the typical corner, a rise and a fall
# from the Liberty tables at the tree's slew (about 0.1 ns), in fJ a cycle
CLOCK_PIN_FJ = 21.3

CLOCK_NAME = re.compile(r"^(clkbuf_|clkload|clk_|.*_clock_(buffer|stage\d+|repeater\d*)$|.*clock_repeater)")
SEQUENTIAL = re.compile(r"^sg13g2_(s?dfr|dll|dlh|sdf)")
GATE = re.compile(r"^sg13g2_s?lgcp")
PHYSICAL = re.compile(r"^sg13g2_(decap|fill|antenna|tiehi|tielo)")


def read_netlist(path):
    """Instance -> (master, {pin: net}) of a flat structural netlist."""
    text = open(path).read()
    instances = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.M | re.S):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        pins = dict(re.findall(r"\.(\w+)\(([^()]*?)\)", body))
        instances[name.lstrip("\\").strip()] = (master, {pin: net.strip() for pin, net in pins.items()})
    return instances


def unit_of(name):
    if "." in name:
        return name.split(".")[0]
    return None


def group_of(name):
    name = re.sub(r"\[\d+\]", "", name)
    name = re.sub(r"\.u_lane_\d+\.", ".u_lane_*.", name)
    name = re.sub(r"_reg.*$", "", name)
    return re.sub(r"\$.*$", "", name)


def attribute_units(instances, power_units):
    """Each cell without a unit in its name takes the unit of the flops that
    it feeds, found by walking forward from its outputs; the first unit
    reached wins, and cells reaching none stay at the top."""
    loads = collections.defaultdict(list)
    outputs = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if pin in ("Y", "X", "Q", "Q_N", "GCLK", "L_HI", "L_LO"):
                outputs.setdefault(name, []).append(net)
            else:
                loads[net].append(name)
    units = {}
    for name in instances:
        unit = unit_of(name)
        if unit:
            units[name] = unit
    frontier = [name for name in units]
    # Backward from every named cell through unnamed drivers
    drivers = {}
    for name, nets in outputs.items():
        for net in nets:
            drivers[net] = name
    while frontier:
        next_frontier = []
        for name in frontier:
            master, pins = instances[name]
            for pin, net in pins.items():
                if pin in ("Y", "X", "Q", "Q_N", "GCLK"):
                    continue
                driver = drivers.get(net)
                if driver and driver not in units:
                    driver_master = instances[driver][0]
                    if SEQUENTIAL.match(driver_master) or GATE.match(driver_master):
                        continue
                    units[driver] = units[name]
                    next_frontier.append(driver)
        frontier = next_frontier
    return units


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--instances", required=True, help="sign-off's power/instances.tsv")
    parser.add_argument("--report", required=True, help="sign-off's report.json of the same run")
    parser.add_argument("--netlist", required=True, help="the final netlist that sign-off read")
    parser.add_argument("--clock_mhz", type=float, required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--label", help="what the table is of, for the header")
    parser.add_argument("--groups", type=int, default=60, help="register groups listed")
    option = parser.parse_args()

    figures = json.load(open(option.report))["figures"]
    instances = read_netlist(option.netlist)
    units = attribute_units(instances, None)

    rows = []
    for line in open(option.instances):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "instance":
            continue
        if len(fields) != 6:
            sys.exit(f"can't read the line '{line.strip()}' of {option.instances}")
        rows.append((fields[0], fields[1], float(fields[5]) * 1e3))
    if not rows:
        sys.exit(f"{option.instances} holds no instance")
    missing = [name for name, master, _ in rows if name not in instances and not PHYSICAL.match(master)]
    if len(missing) > len(rows) // 100:
        sys.exit(f"{len(missing)} instances of the power table are not in {option.netlist}")

    kinds = collections.defaultdict(lambda: [0, 0.0])
    by_unit = collections.defaultdict(lambda: collections.defaultdict(float))
    flops_by_unit = collections.Counter()
    groups = collections.defaultdict(lambda: [0, 0.0])
    macro_table = 0.0
    for name, master, milliwatts in rows:
        if master.startswith("RM_IHPSG13"):
            kind = "macro"
            macro_table += milliwatts
        elif GATE.match(master) or CLOCK_NAME.match(name):
            kind = "clock tree"
        elif SEQUENTIAL.match(master):
            kind = "sequential"
        elif PHYSICAL.match(master):
            kind = "fill, decap, tie"
        else:
            kind = "combinational"
        kinds[kind][0] += 1
        kinds[kind][1] += milliwatts
        unit = units.get(name) or "top"
        by_unit[unit][kind] += milliwatts
        if kind == "sequential":
            flops_by_unit[unit] += 1
            group = group_of(name)
            groups[group][0] += 1
            groups[group][1] += milliwatts

    flops = kinds["sequential"][0]
    clock_pins = flops * CLOCK_PIN_FJ * option.clock_mhz * 1e-6
    out = open(option.out, "w")
    out.write(f"# Generated by flow/power_breakdown.py from {option.label or option.instances}; do not edit\n\n")
    out.write("## Sign-off figures (mW)\n\n")
    for key in ("power_mw", "macro_power_mw", "clock_power_mw", "sequential_power_mw",
                "combinational_power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw"):
        if key not in figures:
            sys.exit(f"{option.report} has no figure {key}")
        out.write(f"{key:28s} {figures[key]:9.3f}\n")
    logic = figures["power_mw"] - figures["macro_power_mw"]
    out.write(f"{'logic (power - macro)':28s} {logic:9.3f}\n")

    out.write("\n## Instances by group (mW, sum of the per-instance table)\n\n")
    out.write(f"{'group':24s} {'cells':>7s} {'mW':>9s}\n")
    for kind in ("clock tree", "sequential", "combinational", "fill, decap, tie", "macro"):
        count, milliwatts = kinds[kind]
        out.write(f"{kind:24s} {count:7d} {milliwatts:9.3f}\n")
    out.write(f"{'register clock pins':24s} {flops:7d} {clock_pins:9.3f}"
              f"  (estimate: {CLOCK_PIN_FJ} fJ a cycle at {option.clock_mhz:g} MHz, inside sequential)\n")
    out.write("The macro row is the macros' own Liberty power in the table; sign-off's macro figure is set by\n"
              "its limits at every macro active.\n")

    out.write("\n## By unit (mW; cells without a unit in their name count to the unit whose flops they feed)\n\n")
    out.write(f"{'unit':20s} {'flops':>6s} {'clock':>8s} {'seq':>8s} {'comb':>8s} {'total':>8s}\n")
    order = sorted(by_unit, key=lambda unit: -sum(value for kind, value in by_unit[unit].items() if kind != "macro"))
    for unit in order:
        values = by_unit[unit]
        total = sum(value for kind, value in values.items() if kind != "macro")
        out.write(f"{unit:20s} {flops_by_unit[unit]:6d} {values['clock tree']:8.3f} {values['sequential']:8.3f} "
                  f"{values['combinational']:8.3f} {total:8.3f}\n")

    out.write(f"\n## Register groups, the {option.groups} largest (flops named without their bit index)\n\n")
    out.write(f"{'group':56s} {'flops':>6s} {'mW':>8s} {'uW/flop':>8s}\n")
    for group, (count, milliwatts) in sorted(groups.items(), key=lambda item: -item[1][1])[:option.groups]:
        out.write(f"{group:56s} {count:6d} {milliwatts:8.3f} {milliwatts / count * 1e3:8.2f}\n")
    out.close()


if __name__ == "__main__":
    main()
