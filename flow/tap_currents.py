import csv
import re
import sys

abstract, ir_folder = sys.argv[1:3]
text = open(abstract).read()
for net in ("VDD", "VSS"):
    pin = re.search(r"\n  PIN %s\n(.*?)\n  END %s\n" % (net, net), text, re.S)
    if not pin:
        sys.exit("no pin %s in %s" % (net, abstract))
    straps = [(float(x0), float(x1)) for x0, x1 in
              re.findall(r"LAYER TopMetal1 ;\s+RECT\s+(\S+) \S+ (\S+) \S+ ;", pin.group(1))]
    if not straps:
        sys.exit("no TopMetal1 tap on %s" % net)
    straps.sort()

    # A tap carries the TopVia1 currents under its own strap. The other
    # TopMetal1 straps of the grid take current up and down again, so their
    # vias would count it twice.
    currents = [0.0] * len(straps)
    with open("%s/%s.current.csv" % (ir_folder, net)) as table:
        rows = csv.reader(table)
        header = next(rows)
        if len(header) != 7 or header[-1] != "Current":
            sys.exit("unexpected header in %s/%s.current.csv" % (ir_folder, net))
        for layer0, x0, y0, layer1, x1, y1, current in rows:
            if {layer0, layer1} != {"TopMetal1", "Metal5"}:
                continue
            x = float(x0)
            for index, (left, right) in enumerate(straps):
                if left <= x <= right:
                    currents[index] += abs(float(current))
    print("%s %s total %.1f mA" % (net, " ".join("%.1f" % (value * 1e3) for value in currents),
                                   sum(currents) * 1e3))
