import sys

from netlist import drivers, fail, read, token, write

path = sys.argv[1] if len(sys.argv) > 1 else "build/eco/final/porrima.v"
spare_prefix = "spare_"
text, cells = read(path)
driver_map = drivers(cells)

# The first spare flop by name with a live scan enable leaves its chain: the
# scan input it fed takes the spare's own scan input, so the chain runs past
# a register that an ECO took into use.
def tied(net):
    return net in driver_map and driver_map[net][0].master.startswith("sg13g2_tie")


chosen = None
for cell in sorted(cells, key=lambda cell: cell.name):
    if not cell.master.startswith("sg13g2_sdf") or not cell.name.lstrip("\\").startswith(spare_prefix):
        continue
    if cell.net("SCE") is None or tied(cell.net("SCE")) or cell.net("SCD") is None or cell.net("Q") is None:
        continue
    followers = [other for other in cells if other.net("SCD") == cell.net("Q")]
    if len(followers) == 1:
        chosen = (cell, followers[0])
        break
if chosen is None:
    fail(f"{path}: no spare flop with a live scan enable that feeds one scan input")

spare, follower = chosen
old, start, end = follower.pins["SCD"]
write(path, text, [(start, end, token(spare.net("SCD")))])
print(f"FAULT {spare.name} left its chain: SCD of {follower.name} moved from {old} to {spare.net('SCD')}")
