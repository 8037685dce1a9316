# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.02 [all_outputs]

source /opt/signoff/sdc.tcl

# CLOCK TRANSITION
# Register clock pins may see at most 150 ps at the typical corner, and the
# slow corner's clock slews are about 1.25 times the typical ones, so the
# whole clock network is held to 200 ps at every corner. The cells are
# characterized to 2.5 ns and the SRAM clock pins to 0.595 ns.
set_max_transition -clock_path 0.200 [all_clocks]

# DATA TRANSITION
# Data nets are held to 0.75 ns at every corner, a tenth of the 135 MHz
# period. The slow Liberty tables are sampled at 0.64 and 1.26 ns of input
# transition, so a slower edge rests on a coarse interpolation, and it is the
# edge that coupling delays most. The SRAM inputs allow 0.595 ns in their own
# views.
set_max_transition 0.75 [current_design]

# SAMPLE STREAM
set outside [at_mean_arrival core_clk]
set sample_inputs [get_ports {s_axis_tdata[*] s_axis_tuser s_axis_tvalid}]
set_input_delay {*}$outside -max 3.3 $sample_inputs
set_input_delay {*}$outside -min 0.0 $sample_inputs
set_output_delay {*}$outside -max 3.3 [get_ports s_axis_tready]
set_output_delay {*}$outside -min 0.0 [get_ports s_axis_tready]

# LLR STREAM
set llr_outputs [get_ports {m_axis_tdata[*] m_axis_tlast m_axis_tvalid}]
set_output_delay {*}$outside -max 3.75 $llr_outputs
set_output_delay {*}$outside -min 0.0 $llr_outputs
set_input_delay {*}$outside -max 3.75 [get_ports m_axis_tready]
set_input_delay {*}$outside -min 0.0 [get_ports m_axis_tready]

# SCAN
# The tester drives and samples the scan ports 40% of the core period from
# the edge, which is 16 ns at the 40 ns shift clock.
set scan_budget [expr {0.4 * [get_property [get_clocks core_clk] period]}]
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max $scan_budget $scan_inputs
set_input_delay {*}$outside -min 0.0 $scan_inputs
set_output_delay {*}$outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# AHB
set outside [at_mean_arrival $fabric_clock]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set_input_delay {*}$outside -max 6.0 $ahb_inputs
set_input_delay {*}$outside -min 0.0 $ahb_inputs
set_output_delay {*}$outside -max 6.0 $ahb_outputs
set_output_delay {*}$outside -min 0.0 $ahb_outputs

# JTAG
# The JTAG master launches TMS and TDI on the falling edge of TCK and samples
# TDO on the rising edge, so each side gets half of the 25 ns half period.
set outside [at_mean_arrival tck]
set_input_delay {*}$outside -clock_fall -max 12.5 [get_ports {tms tdi}]
set_input_delay {*}$outside -clock_fall -min 0.0 [get_ports {tms tdi}]
set_output_delay {*}$outside -max 12.5 [get_ports tdo]
set_output_delay {*}$outside -min 0.0 [get_ports tdo]

# RESETS
# The resets are asserted asynchronously and released through synchronizers
# in their own domain, so each keeps a bound of one period of that domain and
# no hold check.
set_max_delay [get_property [get_clocks core_clk] period] -from [get_ports core_rst_n] ;# asynchronous core reset
set_false_path -hold -from [get_ports core_rst_n] ;# asynchronous core reset
set_max_delay [get_property [get_clocks $fabric_clock] period] -from [get_ports fabric_rst_n] ;# asynchronous fabric reset
set_false_path -hold -from [get_ports fabric_rst_n] ;# asynchronous fabric reset
set_max_delay [get_property [get_clocks tck] period] -from [get_ports trst_n] ;# asynchronous TAP reset
set_false_path -hold -from [get_ports trst_n] ;# asynchronous TAP reset
