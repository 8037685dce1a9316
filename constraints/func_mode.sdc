# CLOCKS
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name fabric_clk -period 13.333 [get_ports fabric_clk]
create_clock -name tck -period 50.0 [get_ports tck]
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -setup 0.4 [get_clocks fabric_clk]
set_clock_uncertainty -setup 0.25 [get_clocks tck]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk fabric_clk tck}]

# TEST MODE
# SCAN_MODE is a TAP register that is clear in functional operation. Holding
# it at 0 selects fabric_clk at the clock mux and the synchronized resets.
set_case_analysis 0 [get_pins u_tap.scan_mode*/Q]
# Scan enable is low outside scan shift.
set_case_analysis 0 [get_ports scan_en]

set fabric_clock fabric_clk
source constraints/porrima_common.sdc

# CROSSINGS
# Core and fabric exchange the gains and status through four-phase handshakes
# with synchronizers. Each path is bounded by the faster period and has no
# hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk] ;# status handshake
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk] ;# status handshake
set_max_delay $core_period -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk] ;# gain handshake
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk] ;# gain handshake
# The BIST start enters the core through a synchronizer, and each bit of the
# BIST status enters the TAP through one of its own. The status bound of one
# core period is what orders the bits: the BIST controller changes its fail
# bits only two core edges or more away from a change of done, so every bit
# has settled before done can change at the TAP.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks tck] -to [get_clocks core_clk] ;# BIST start
set_false_path -hold -from [get_clocks tck] -to [get_clocks core_clk] ;# BIST start
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tck] ;# BIST status
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tck] ;# BIST status
