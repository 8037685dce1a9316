# CLOCKS
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name tck -period 50.0 [get_ports tck]
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -setup 0.25 [get_clocks tck]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk tck}]

# TEST MODE
# SCAN_MODE is set for the whole test. Holding it at 1 clocks the fabric
# registers from core_clk through the clock mux and bypasses the reset
# synchronizers. scan_en stays free, so shift and capture are both timed on
# core_clk, across the core and fabric registers too.
set_case_analysis 1 [get_pins u_tap.scan_mode*/Q]

set fabric_clock core_clk
source constraints/porrima_common.sdc

# CROSSINGS
# The BIST start enters the core through a synchronizer, and each bit of the
# BIST status enters the TAP through one of its own.
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks core_clk] ;# BIST start
set_false_path -hold -from [get_clocks tck] -to [get_clocks core_clk] ;# BIST start
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tck] ;# BIST status
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tck] ;# BIST status
