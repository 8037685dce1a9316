import os
import re
import sys

# Output pins of the kit's cells and memories
OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "A_DOUT"}
REPEATER = re.compile(r"^sg13g2_(buf|dlygate|inv)")
CELL = re.compile(r"^ (\S+) (\S+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


class Cell:
    def __init__(self, match):
        self.master = match.group(1)
        self.name = match.group(2)
        self.pins = {}
        for pin in PIN.finditer(match.group(3)):
            start = match.start(3) + pin.start(2)
            self.pins[pin.group(1)] = (pin.group(2).strip(), start, start + len(pin.group(2)))

    def net(self, pin):
        return self.pins[pin][0] if pin in self.pins else None


# A net as written in a pin, where an escaped name ends with a space
def token(net):
    return net + " " if net.startswith("\\") else net


def fail(message):
    sys.exit(f"FAULT not planted: {message}")


def read(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    text = open(path).read()
    cells = [Cell(match) for match in CELL.finditer(text)]
    if not cells:
        fail(f"{path} holds no cell instance")
    return text, cells


# The cell and pin that drive each net
def drivers(cells):
    result = {}
    for cell in cells:
        for pin, (net, start, end) in cell.pins.items():
            if pin in OUTPUTS and not net.startswith("{"):
                result[net] = (cell, pin)
    return result


# The first cell behind a net that is not a buffer or delay cell
def source(net, driver_map):
    for step in range(64):
        if net not in driver_map:
            return None
        cell, pin = driver_map[net]
        if not REPEATER.match(cell.master):
            return cell
        net = cell.net("A")
    return None


def write(path, text, edits):
    for start, end, value in sorted(edits, reverse=True):
        text = text[:start] + value + text[end:]
    with open(path + ".new", "w") as handle:
        handle.write(text)
    os.replace(path + ".new", path)
