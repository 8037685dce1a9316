"""Find the nets of the release netlist that carry the terms revision B needs."""
import argparse
import re
import sys

# TERMS
# Each term is a function of the address-phase registers and the internal
# fabric reset, given as a Python expression of the variables below.
VARIABLES = ["w0", "w1", "w2", "w3", "w4", "w5", "w6", "w7", "w8", "w9", "valid", "write", "reset_n", "in_reset"]
TERMS = {
    "word_bit_0": "w0",
    "word_bit_1": "w1",
    "word_bit_2": "w2",
    "word_bit_3": "w3",
    "word_7_4_zero": "~(w4 | w5 | w6 | w7)",
    "word_9_8_zero": "~(w8 | w9)",
    "word_3_set_2_clear": "w3 & ~w2",
    "valid_n": "~valid",
    "read_word_zero_n": "~(valid & ~write & ~(w0 | w1 | w2 | w3 | w4 | w5 | w6 | w7 | w8 | w9))",
    "reset_n": "reset_n",
    "hold_n": "~(valid & in_reset & ~reset_n)",
}
REGISTERS = {
    "u_ahb.phase_valid": "valid",
    "u_ahb.phase_write": "write",
    "u_ahb.phase_in_reset": "in_reset",
}
REGISTERS.update({"u_ahb.phase_word[%d]" % bit: "w%d" % bit for bit in range(10)})
RESET_SOURCE = "u_fabric_rst.u_bypass"
OUTPUT_PINS = {"X", "Y", "Q", "L_LO", "L_HI"}

# A net wired on these layers can't be routed again, since the ECO leaves
# them as they are.
UPPER_LAYERS = {"Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"}


def read_functions(liberty):
    functions = {}
    cell = pin = None
    for line in open(liberty):
        match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
        if match:
            cell = match.group(1)
            continue
        match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
        if match and cell:
            text = match.group(1).replace("!", "~").replace("*", " & ").replace("+", " | ")
            functions.setdefault(cell, {})[pin] = text
    return functions


def read_netlist(path):
    text = open(path).read()
    cells = {}
    for match in re.finditer(r"^\s*(sg13g2_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.S | re.M):
        master, name, body = match.groups()
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        cells[name.lstrip("\\")] = (master, {pin: net.lstrip("\\") for pin, net in pins.items() if net})
    return cells


def upper_wired(path):
    nets = set()
    name = None
    inside = False
    for line in open(path):
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        if not inside:
            continue
        match = re.match(r"\s*-\s+(\S+)", line)
        if match:
            name = match.group(1).replace("\\", "")
        if name and any(layer in UPPER_LAYERS for layer in re.findall(r"\b(Via\d|Metal\d|TopVia\d|TopMetal\d)\b", line)):
            nets.add(name)
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    functions = read_functions(args.liberty)
    cells = read_netlist(args.netlist)

    # TRUTH TABLES
    # One bit per input combination, in a Python integer per net.
    combinations = 1 << len(VARIABLES)
    everything = (1 << combinations) - 1
    patterns = {}
    for index, name in enumerate(VARIABLES):
        value = 0
        for combination in range(combinations):
            if combination >> index & 1:
                value |= 1 << combination
        patterns[name] = value

    known = {}
    for register, variable in REGISTERS.items():
        found = [pins["Q"] for name, (master, pins) in cells.items() if name.startswith(register + "$") and "Q" in pins]
        if len(found) != 1:
            sys.exit("eco_terms: register %s has %d output nets" % (register, len(found)))
        known[found[0]] = patterns[variable]
    if RESET_SOURCE not in cells:
        sys.exit("eco_terms: no reset source %s" % RESET_SOURCE)
    known[cells[RESET_SOURCE][1]["X"]] = patterns["reset_n"]

    changed = True
    while changed:
        changed = False
        for name, (master, pins) in cells.items():
            if master not in functions or "_df" in master or "sdf" in master:
                continue
            for output, function in functions[master].items():
                net = pins.get(output)
                if net is None or net in known:
                    continue
                inputs = [pin for pin in pins if pin not in OUTPUT_PINS and pin not in ("VDD", "VSS")]
                if inputs and all(pins[pin] in known for pin in inputs):
                    known[net] = eval(function, {}, {pin: known[pins[pin]] for pin in inputs}) & everything
                    changed = True

    # CANDIDATES
    loads = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                loads[net] = loads.get(net, 0) + 1
    lines = []
    for term, expression in TERMS.items():
        target = eval(expression, {}, patterns) & everything
        nets = sorted(net for net, value in known.items() if value == target)
        if not nets:
            sys.exit("eco_terms: no net carries %s (%s)" % (term, expression))
        print("TERM %-18s %s" % (term, " ".join("%s(%d)" % (net, loads.get(net, 0)) for net in nets)))
        lines.append("set eco_term(%s) {%s}" % (term, " ".join("{%s}" % net for net in nets)))
    upper = upper_wired(args.def_file)
    print("UPPER %d nets are wired on Via4 or above" % len(upper))
    lines.append("set eco_upper_wired {%s}" % " ".join("{%s}" % net for net in sorted(upper)))
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
