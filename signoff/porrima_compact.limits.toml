kind = "block"
kit = "ihp-sg13g2"
cells = 64000                    # twice the planned 32,000 placed cells

[limits]
ir_drop_pct = 1.6                # 2% at 1.25 times the power

[power]
macro_mw.RM_IHPSG13_1P_256x48_c2_bm_bist = 6.62    # every macro active: one access a cycle at 120 MHz, typical
macro_mw.RM_IHPSG13_1P_512x64_c2_bm_bist = 10.97

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[decks]
density = true

# CORE CLOCK
[[timing.clock]]
name = "core_clk"
modes = ["func", "mbist"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# FABRIC CLOCK
[[timing.clock]]
name = "fabric_clk"
modes = ["func", "mbist"]
period_ns = 13.333
uncertainty_ns = [0.05, 0.4]

# TEST CLOCK
[[timing.clock]]
name = "tck"
modes = ["func", "shift", "mbist"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.0]     # no setup figure is specified for TCK

# PORTS
[[timing.port]]
name = "s_axis_*"
modes = ["func", "mbist"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

[[timing.port]]
name = "m_axis_*"
modes = ["func", "mbist"]
input_ns = [0.0, 3.75]
output_ns = [0.0, 3.75]

[[timing.port]]
name = "ahb_*"
modes = ["func", "mbist"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]

# THROUGHPUT
[[goal]]
figure = "bench_symbol_cycles"   # FIGURE symbol_cycles from the workload run
max = 4.0

# OUTLINE
# The compact slot of the cost-down receiver: at most 4020.0 x 896.0 um
# and 83% of the released die of 4,320,533 um2, 4.5:1.
[[goal]]
figure = "die_area_um2"
max = 3600000

[[goal]]
figure = "die_width_um"
max = 4020.0

[[goal]]
figure = "die_height_um"
max = 896.0

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 4.45
max = 4.55

# LOGIC POWER
# Revision C: 85% of release 1.1's 63.9 mW at the full-rate workload. The
# macro power is held above at every macro active, so it is left out.
[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 54.3
