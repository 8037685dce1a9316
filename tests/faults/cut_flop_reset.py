import sys

from netlist import drivers, fail, read, source, write

path = sys.argv[1] if len(sys.argv) > 1 else "build/final/porrima.v"
port = "m_axis_tlast"
text, cells = read(path)

# The register behind the m_axis_tlast port holds its value until the first
# beat, so without its reset it stays unknown after reset.
register = source(port, drivers(cells))
if register is None or "RESET_B" not in register.pins:
    fail(f"{path}: no register with RESET_B drives the port {port}")
old, start, end = register.pins["RESET_B"]
if old.startswith("1'b"):
    fail(f"{path}: the reset of {register.name} is already tied to {old}")
write(path, text, [(start, end, "1'b1")])
print(f"FAULT {register.name} ({register.master}) behind {port}: RESET_B tied high instead of {old}")
