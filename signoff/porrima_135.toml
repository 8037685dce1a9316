include = ["signoff/porrima_135.limits.toml", "signoff/porrima_ports.toml", "signoff/porrima_faults.toml"]
design = "designs/porrima_135.json"
# At three times the time-outs, the rtl check's proof step ended on its
# time-out in about half the runs and left 859 compare points to random
# cycles instead of 603.
patience = 6

[files]
synth = "build/synth/porrima.v"
def = "build/final/porrima.def"
gds = "build/final/porrima.gds"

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
from = ["u_ahb.gain_ack", "u_ahb.gain_req", "u_ahb.resend", "u_ahb.status_ack", "u_ahb.status_req", "u_mbist.done", "u_mbist.running", "u_tap.mbist_start"]
reason = "single bits, each through a two-flop synchronizer: handshake requests and acknowledges between core and fabric, the BIST start into the core, and the BIST controller's done and running into the TAP"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.fail"]
reason = "the twelve BIST fail bits, each through a two-flop synchronizer of its own and read as one word with done: the controller changes them only while done is low and two core edges or more away from a change of done, and the constraints bound each bit's path by one core period, so a TCK edge that takes done high takes the run's final fail bits (RTL assertions fail_apart_from_done and done_apart_from_fail, own check bist_status)"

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

# HAND-OFF VIEWS
[[rebuilt]]
committed = "views/porrima.lef"
built = "build/views/porrima.lef"

[[rebuilt]]
committed = "views/porrima_slow.lib"
built = "build/views/porrima_slow.lib"

[[rebuilt]]
committed = "views/porrima_typ.lib"
built = "build/views/porrima_typ.lib"

[[rebuilt]]
committed = "views/porrima_fast.lib"
built = "build/views/porrima_fast.lib"

[[rebuilt]]
committed = "views/porrima_135_func.sdc"
built = "build/views/porrima_135_func.sdc"

[[rebuilt]]
committed = "views/porrima_135_shift.sdc"
built = "build/views/porrima_135_shift.sdc"

[[rebuilt]]
committed = "views/porrima_135_mbist.sdc"
built = "build/views/porrima_135_mbist.sdc"

[[rebuilt]]
committed = "views/spare_map.csv"
built = "build/views/spare_map.csv"

[[rebuilt]]
committed = "views/porrima_scan.txt"
built = "build/views/porrima_scan.txt"
