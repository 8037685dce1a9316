include = ["signoff/porrima_135_eco1.limits.toml", "signoff/porrima_ports.toml", "signoff/porrima_eco1_faults.toml"]
design = "designs/porrima_135_eco1.json"
# At three times the time-outs, the rtl check's proof step ended on its
# time-out in about half the runs and left 859 compare points to random
# cycles instead of 603.
patience = 6

# REVISION B
# The release 1.1 final, changed by a metal-only ECO. Only metal and via
# layers up to Metal4 and Via3 change, so every cell, pin and the upper
# layers are compared with the start.
[frozen]
start = "build/final/porrima.def"
keep = ["base_layers", "placement", "pins", "pin_order", "outline", "ports", "clock_tree"]
layers = ["Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
except = ["spare_0_2_flop"]
reason = "the second-cycle register of the ERROR response is the spare scan flop of tile 0,2, which joins the fabric clock tree at a leaf with a free load"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The physical plan's estimate: the 44 nets of the change list, and one
# more that sign-off counted on every ECO layout against the DEF entries
# that differ.
[[goal]]
figure = "nets_rerouted"
max = 45

[files]
synth = "build/eco/synth/porrima.v"
def = "build/eco/final/porrima.def"
gds = "build/eco/final/porrima.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/porrima_135_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/porrima_135_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/porrima_135_mbist.sdc"]

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_hsize", "ahb_htrans[0]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "every access is a word access to a 12-bit register field, so the size, the low address bits, the sequential bit of the transfer type and the upper write data bits are not needed"

[[allow]]
what = "unread_input"
names = ["s_axis_tdata[0]", "s_axis_tdata[1]", "s_axis_tdata[2]", "s_axis_tdata[16]", "s_axis_tdata[17]", "s_axis_tdata[18]"]
reason = "the 16-bit I and Q halves are rounded to 12 bits by adding 8 and dropping four bits, and the three lowest bits can never carry into the result"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.gain_ack", "u_ahb.gain_req", "u_ahb.resend", "u_ahb.status_ack", "u_ahb.status_req", "u_mbist.done", "u_mbist.fail", "u_mbist.running", "u_tap.mbist_start"]
reason = "handshake requests and acknowledges between core and fabric, and the BIST start and results between TAP and core, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.send_a", "u_ahb.send_b"]
to = ["u_ahb.gains_a", "u_ahb.gains_b"]
reason = "the gain words are held from request to acknowledge and taken by the core when its synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.status_snapshot"]
to = ["u_ahb.status_copy"]
reason = "the status snapshot is held from the core's acknowledge until the fabric's request falls, and copied when the synchronized acknowledge rises"

[[crossing]]
scheme = "reset"
modes = ["func", "mbist"]
from = ["core_rst_n", "fabric_rst_n"]
reason = "asynchronous resets, released through a two-flop reset synchronizer in their own domain"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "IEEE 1149.1 resets the TAP asynchronously from TRST_N; TRST_N is released with TCK low and TMS high, so the controller stays in Test-Logic-Reset on the release edge"

[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["core_rst_n", "fabric_rst_n"]
reason = "test mode bypasses the reset synchronizers so that the tester drives the resets directly, and holds them static during shift and capture"


# HAND-OFF VIEWS OF REVISION B
[[rebuilt]]
committed = "views/revision_b/porrima.lef"
built = "build/eco/views/porrima.lef"

[[rebuilt]]
committed = "views/revision_b/porrima_slow.lib"
built = "build/eco/views/porrima_slow.lib"

[[rebuilt]]
committed = "views/revision_b/porrima_typ.lib"
built = "build/eco/views/porrima_typ.lib"

[[rebuilt]]
committed = "views/revision_b/porrima_fast.lib"
built = "build/eco/views/porrima_fast.lib"

[[rebuilt]]
committed = "views/revision_b/porrima_135_func.sdc"
built = "build/eco/views/porrima_135_func.sdc"

[[rebuilt]]
committed = "views/revision_b/porrima_135_shift.sdc"
built = "build/eco/views/porrima_135_shift.sdc"

[[rebuilt]]
committed = "views/revision_b/porrima_135_mbist.sdc"
built = "build/eco/views/porrima_135_mbist.sdc"

[[rebuilt]]
committed = "views/revision_b/spare_map.csv"
built = "build/eco/views/spare_map.csv"

[[rebuilt]]
committed = "views/revision_b/porrima_scan.txt"
built = "build/eco/views/porrima_scan.txt"
