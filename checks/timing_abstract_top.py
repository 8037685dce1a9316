"""Trial top of the timing abstract: netlist and constraints."""

import argparse
import re
import sys
from collections import defaultdict


def fail(message):
    print(f"FAIL timing_abstract: {message}")
    sys.exit(1)


def liberty_pins(path):
    pins = {}
    name = None
    with open(path) as handle:
        for line in handle:
            found = re.match(r'\s*pin\("([^"]+)"\)\s*\{', line)
            if found:
                name = found.group(1)
                continue
            found = re.match(r"\s*direction\s*:\s*(\w+)\s*;", line)
            if found and name is not None:
                pins[name] = found.group(1)
                name = None
    if not pins:
        fail(f"{path} has no pins")
    return pins


def write_netlist(pins, path):
    ports = defaultdict(list)
    directions = {}
    for name, direction in pins.items():
        found = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, index = (found.group(1), int(found.group(2))) if found else (name, None)
        if base in directions and directions[base] != direction:
            fail(f"bus {base} mixes directions")
        directions[base] = direction
        if index is not None:
            ports[base].append(index)
        else:
            ports.setdefault(base, [])
    lines = ["module porrima_trial_timing ("]
    lines.append(",\n".join(f"    {base}" for base in sorted(ports)))
    lines.append(");")
    for base in sorted(ports):
        indices = ports[base]
        if indices:
            if sorted(indices) != list(range(max(indices) + 1)):
                fail(f"bus {base} has gaps in its bits")
            lines.append(f"  {directions[base]} [{max(indices)}:0] {base};")
        else:
            lines.append(f"  {directions[base]} {base};")
    lines.append("")
    lines.append("  porrima u_porrima (")
    lines.append(",\n".join(f"    .{base}({base})" for base in sorted(ports)))
    lines.append("  );")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# CLOCK ARRIVALS FROM THE NOTES
CLOCKS = ("core_clk", "fabric_clk", "tck")
CORNERS = ("slow", "typ", "fast")
SECTIONS = {"released": "Clocks", "compact": "Compact outline"}
EARLY = "register, early (ns)"
LATE = "register, late (ns)"


def section_lines(path, title):
    with open(path) as handle:
        lines = handle.read().splitlines()
    starts = [index for index in range(len(lines) - 1)
              if lines[index].strip() and re.fullmatch(r"([-=~])\1+", lines[index + 1])
              and len(lines[index + 1]) >= len(lines[index].rstrip())]
    for number, index in enumerate(starts):
        if lines[index].strip() == title:
            stop = starts[number + 1] if number + 1 < len(starts) else len(lines)
            return lines[index + 2:stop]
    fail(f"{path} has no section {title}")


def list_tables(lines):
    tables = []
    index = 0
    while index < len(lines):
        if lines[index].strip() != ".. list-table::":
            index += 1
            continue
        rows = []
        index += 1
        while index < len(lines) and (not lines[index].strip() or lines[index].startswith(" ")):
            line = lines[index]
            row = re.match(r"\s*\* - ?(.*)$", line)
            cell = re.match(r"\s*- ?(.*)$", line)
            if row:
                rows.append([row.group(1).strip()])
            elif cell and rows:
                rows[-1].append(cell.group(1).strip())
            elif line.strip() and rows and not line.strip().startswith(":"):
                rows[-1][-1] = (rows[-1][-1] + " " + line.strip()).strip()
            index += 1
        tables.append(rows)
    return tables


def clock_cell(text):
    found = re.fullmatch(r"``(\w+)``(?: \((rising|falling) edge\))?", text)
    if not found:
        return None, None
    return found.group(1), "fall" if found.group(2) == "falling" else "rise"


# Reference registers and their arrivals from the block's clock pin, one
# table each in the outline's section. Every clock and corner must be there
# with the rising edge, and tck with the falling edge too.
def read_notes(path, outline):
    if outline not in SECTIONS:
        fail(f"the integration notes have no clock table of outline {outline}")
    title = SECTIONS[outline]
    tables = list_tables(section_lines(path, title))
    registers = {}
    arrivals = {}
    for rows in tables:
        header = rows[0] if rows else []
        if header[:2] == ["clock", "reference register"]:
            for row in rows[1:]:
                clock, _ = clock_cell(row[0])
                pin = re.fullmatch(r"``(\S+)``", row[1]) if len(row) > 1 else None
                if clock is None or pin is None:
                    fail(f"section {title}: register row not understood: {row}")
                registers[clock] = pin.group(1)
        if header[:2] == ["clock", "corner"] and EARLY in header:
            if LATE not in header:
                fail(f"section {title}: the clock table has no column {LATE}")
            columns = [header.index(EARLY), header.index(LATE)]
            for row in rows[1:]:
                clock, edge = clock_cell(row[0])
                if clock is None or len(row) != len(header) or row[1] not in CORNERS:
                    fail(f"section {title}: clock row not understood: {row}")
                figures = []
                for column in columns:
                    if not re.fullmatch(r"\d+\.\d+", row[column]):
                        fail(f"section {title}: {header[column]} of {clock} {row[1]} is not a figure: {row[column]}")
                    figures.append(row[column])
                decimals = min(len(figure.split(".")[1]) for figure in figures)
                arrivals[(clock, edge, row[1])] = (float(figures[0]), float(figures[1]), decimals)
    if not registers:
        fail(f"section {title}: no table of reference registers")
    if not arrivals:
        fail(f"section {title}: no clock table with column {EARLY}")
    for clock in CLOCKS:
        if clock not in registers:
            fail(f"section {title}: no reference register of {clock}")
        for corner in CORNERS:
            for edge in ("rise", "fall") if clock == "tck" else ("rise",):
                if (clock, edge, corner) not in arrivals:
                    fail(f"section {title}: no {edge} edge of {clock} at the {corner} corner")
    return registers, arrivals


# The top's own clock arrival at the block's pins: clock, edge, early, late
def read_pins(path):
    pins = {}
    with open(path) as handle:
        for line in handle:
            words = line.rstrip("\n").split("\t")
            if words[0] == "pin" and len(words) == 5:
                pins[(words[1], words[2])] = (float(words[3]), float(words[4]))
    if not pins:
        fail(f"{path} holds no clock arrival at the block's pins")
    return pins


DELAY = re.compile(
    r"^(set_input_delay|set_output_delay) (-?[\d.]+) (.*-clock \[get_clocks \{(\w+)\}\].*)-reference_pin \[get_pins \{(.+?)\}\] (\[get_ports .*\])$")


# The block's budgets count from the clock arrival at a reference register
# inside the block, which the top does not have. Each budget is moved by
# that register's arrival from the block's pin (the notes) and by the top's
# own arrival at the pin: late where the block's budget launches from the
# register (input maximum, output minimum) and early where it captures on it
# (input minimum, output maximum).
def port_delay(command, value, options, clock, arrival):
    side = "max" if " -max" in options else "min"
    edge = "fall" if "-clock_fall" in options else "rise"
    if (clock, edge) not in arrival:
        fail(f"no {edge} edge arrival of {clock} from the notes and the top")
    early, late = arrival[(clock, edge)]
    if command == "set_input_delay":
        moved = value + (late if side == "max" else early)
    else:
        moved = value - (early if side == "max" else late)
    return f"{command} {moved:.6f} {options}"


def sdc_lines(sdc):
    with open(sdc) as handle:
        text = handle.read().replace("\\\n", " ")
    for line in text.splitlines():
        line = re.sub(r"\s+", " ", line).strip()
        if not line or line.startswith("#") or line.startswith("current_design"):
            continue
        # Constants inside the block are in the model's arcs already.
        if line.startswith("set_case_analysis") and "get_pins" in line:
            continue
        yield line


# The block's derates stay on the instance too. Its setup and hold arcs were
# written under them, but a cell delay derate leaves timing checks alone, so
# nothing is counted twice there. Its clock-to-output arcs were written
# without them: with the instance at 1.0 the outputs came out optimistic by
# 5% of their delay (0.14 ns on ahb_hrdata at the slow corner).
def write_constraints(sdc, path, arrival=None, registers=None):
    lines = []
    moved = 0
    for line in sdc_lines(sdc):
        found = DELAY.match(line)
        if found:
            command, value, options, clock, pin, ports = found.groups()
            if registers is not None and registers.get(clock) != pin:
                fail(f"{sdc} counts {clock} from {pin}, the notes from {registers.get(clock)}")
            if arrival is not None:
                lines.append(port_delay(command, float(value), options.strip(), clock, arrival) + " " + ports)
            moved += 1
            continue
        if "get_pins" in line or "get_cells" in line:
            fail(f"{sdc} names a pin inside the block: {line[:120]}")
        lines.append(line)
    if not moved:
        fail(f"{sdc} has no port delay with a reference pin")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return moved


def main():
    parser = argparse.ArgumentParser()
    steps = parser.add_subparsers(dest="step", required=True)
    notes = steps.add_parser("notes")
    notes.add_argument("--notes", required=True)
    notes.add_argument("--outline", required=True)
    notes.add_argument("--out", required=True)
    top = steps.add_parser("top")
    top.add_argument("--liberty", required=True)
    top.add_argument("--sdc", required=True)
    top.add_argument("--netlist", required=True)
    top.add_argument("--out_sdc", required=True)
    delays = steps.add_parser("delays")
    delays.add_argument("--sdc", required=True)
    delays.add_argument("--notes", required=True)
    delays.add_argument("--outline", required=True)
    delays.add_argument("--corner", required=True)
    delays.add_argument("--pins", required=True)
    delays.add_argument("--out_sdc", required=True)
    option = parser.parse_args()

    if option.step == "notes":
        registers, arrivals = read_notes(option.notes, option.outline)
        with open(option.out, "w") as handle:
            for clock, pin in registers.items():
                handle.write(f"register\t{clock}\t{pin}\n")
            for (clock, edge, corner), (early, late, decimals) in sorted(arrivals.items()):
                handle.write(f"notes\t{clock}\t{edge}\t{corner}\t{early}\t{late}\t{decimals}\n")
        print(f"notes read: {len(arrivals)} rows of section {SECTIONS[option.outline]}")

    # The clocks alone first, so that the top's own arrival at the block's
    # pins can be measured before the budgets are moved by it.
    if option.step == "top":
        write_netlist(liberty_pins(option.liberty), option.netlist)
        write_constraints(option.sdc, option.out_sdc)
        print(f"top written: {option.netlist}, {option.out_sdc} (no port delays)")

    if option.step == "delays":
        registers, arrivals = read_notes(option.notes, option.outline)
        pins = read_pins(option.pins)
        arrival = {}
        for (clock, edge, corner), (early, late, _) in arrivals.items():
            if corner != option.corner:
                continue
            if (clock, edge) not in pins:
                fail(f"{option.pins} has no {edge} edge arrival of {clock}")
            pin_early, pin_late = pins[(clock, edge)]
            arrival[(clock, edge)] = (early + pin_early, late + pin_late)
        moved = write_constraints(option.sdc, option.out_sdc, arrival, registers)
        print(f"top constraints written: {option.out_sdc} ({moved} port delays moved by the notes' arrivals at the {option.corner} corner)")


if __name__ == "__main__":
    main()
