import collections
import re
import sys


def read_lines(path):
    with open(path) as handle:
        return handle.read().split("\n")


def split_section(lines, name):
    """Lines before the section, its entries by first line, lines after it."""
    start = next(index for index, line in enumerate(lines) if line.startswith(name + " "))
    end = lines.index("END " + name, start)
    entries = []
    for line in lines[start + 1:end]:
        if line.startswith("    - "):
            entries.append([line])
        else:
            entries[-1].append(line)
    return lines[:start + 1], ["\n".join(entry) for entry in entries], lines[end:]


def net_name(entry):
    return entry.split(None, 2)[1]


def first_difference(first, second):
    for index, (left, right) in enumerate(zip(first, second)):
        if left != right:
            return f"line {index + 1}: {left[:100]!r} against {right[:100]!r}"
    return f"lengths {len(first)} and {len(second)}"


def fail(message):
    print(f"ECO CHECK FAILED: {message}")
    sys.exit(1)


# SPLICE
# The routed DEF must equal the edited one but for the changed nets, whose
# entries must equal those of the scratch route.
def check_route(edited_def, scratch_def, routed_def, changed_file):
    with open(changed_file) as handle:
        changed = {line.strip() for line in handle if line.strip()}
    edited_head, edited_nets, edited_tail = split_section(read_lines(edited_def), "NETS")
    routed_head, routed_nets, routed_tail = split_section(read_lines(routed_def), "NETS")
    scratch = {net_name(entry): entry for entry in split_section(read_lines(scratch_def), "NETS")[1]}

    if edited_head != routed_head or edited_tail != routed_tail:
        where = first_difference(edited_head + edited_tail, routed_head + routed_tail)
        fail(f"{routed_def} differs from {edited_def} outside the nets, {where}")
    edited_names = [net_name(entry) for entry in edited_nets]
    routed_names = [net_name(entry) for entry in routed_nets]
    if edited_names != routed_names:
        fail(f"{routed_def} does not hold the nets of {edited_def}")
    missing = changed - set(edited_names)
    if missing:
        fail(f"changed nets missing from {edited_def}: {sorted(missing)}")

    held = 0
    for name, before, after in zip(edited_names, edited_nets, routed_nets):
        if name in changed:
            if after != scratch.get(name):
                fail(f"changed net {name} in {routed_def} differs from the scratch route")
        elif before != after:
            fail(f"the splice changes net {name}, which is not a changed net")
        else:
            held += 1
    print(f"ECO CHECK splice: {len(changed)} changed nets taken from the scratch route, {held} other nets unchanged")


# FILL
# The final DEF must equal the routed one but for fill, and the fill may
# change only on the layers and by the counts that the fill stage reports.
def check_fill(routed_def, final_def, fill_report):
    reported = {}
    with open(fill_report) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 3 and fields[0] != "layer":
                reported[fields[0]] = (int(fields[1]), int(fields[2]))
    routed_head, routed_fills, routed_tail = split_section(read_lines(routed_def), "FILLS")
    final_head, final_fills, final_tail = split_section(read_lines(final_def), "FILLS")
    # The count on the FILLS line changes with the fill.
    if routed_head[:-1] != final_head[:-1] or routed_tail != final_tail:
        where = first_difference(routed_head[:-1] + routed_tail, final_head[:-1] + final_tail)
        fail(f"{final_def} differs from {routed_def} outside the fill, {where}")

    layer_of = re.compile(r"\s+- LAYER (\S+) ")
    before = collections.Counter(routed_fills)
    after = collections.Counter(final_fills)
    removed = collections.Counter(layer_of.match(entry).group(1) for entry in (before - after).elements())
    drawn = collections.Counter(layer_of.match(entry).group(1) for entry in (after - before).elements())
    print("ECO CHECK fill: layer removed drawn")
    for layer in sorted(set(removed) | set(drawn) | set(reported)):
        counts = (removed[layer], drawn[layer])
        print(f"ECO CHECK fill: {layer} {counts[0]} {counts[1]}")
        if layer not in reported:
            fail(f"fill changed on {layer}, which the fill stage did not touch")
        if counts != reported[layer]:
            fail(f"fill on {layer} changed by {counts}, the fill stage reports {reported[layer]}")


if __name__ == "__main__":
    mode, *arguments = sys.argv[1:]
    {"route": check_route, "fill": check_fill}[mode](*arguments)
