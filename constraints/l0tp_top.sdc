# MODE
# The sign-off modes set sdc_mode before they read this file. Synthesis and
# layout read it alone and leave scan_en and test_mode free, so that shift
# paths get hold repair beside the functional ones.
if {![info exists sdc_mode]} {
  set sdc_mode flow
}

# CLOCKS
if {$sdc_mode eq "shift"} {
  set core_period 40.0
  set exp_period 40.0
  set scan_port_delay 10.0
} else {
  set core_period 8.0
  set exp_period 24.95
  # Scan ports carry no functional data and keep the quarter period of shift
  set scan_port_delay 2.0
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name exp_clk -period $exp_period [get_ports exp_clk]
set_clock_uncertainty -setup 0.24 [get_clocks core_clk]
set_clock_uncertainty -setup 0.75 [get_clocks exp_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk exp_clk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# CASE ANALYSIS
if {$sdc_mode eq "func"} {
  # Scan shift is off in functional mode
  set_case_analysis 0 [get_ports scan_en]
  # Resets and clock gates work normally outside test mode
  set_case_analysis 0 [get_ports test_mode]
}
if {$sdc_mode eq "shift"} {
  # Every flop takes its scan input during shift
  set_case_analysis 1 [get_ports scan_en]
  # Test mode holds every reset inactive and every clock gate open
  set_case_analysis 1 [get_ports test_mode]
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Sign-off takes the partition's timing views as typical-only views, which
# need 10% each way, so the partition's arcs get that in place of 5%.
if {[llength [get_lib_cells -quiet */l0tp_part]]} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */l0tp_part]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */l0tp_part]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# CLOCK ARRIVAL
# Port budgets count from the mean clock arrival at the registers, which
# this helper gives once the tree is built.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set exp_outside [at_mean_arrival exp_clk]

# CORE CLOCK: LINKS
set_input_delay {*}$core_outside -max 3.6 [get_ports link_*]
set_input_delay {*}$core_outside -min 0.0 [get_ports link_*]

# CORE CLOCK: TRIGGER OUTPUT
set_input_delay {*}$core_outside -max 5.2 [get_ports {trig_ready trig_choke}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {trig_ready trig_choke}]
set_output_delay {*}$core_outside -max 5.2 [get_ports {trig_valid trig_data}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {trig_valid trig_data}]

# CORE CLOCK: SCAN CHAINS 0 TO 7
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_outside -max $scan_port_delay $core_scan_in
set_input_delay {*}$core_outside -min 0.0 $core_scan_in
set_output_delay {*}$core_outside -max $scan_port_delay $core_scan_out
set_output_delay {*}$core_outside -min 0.0 $core_scan_out

# EXPERIMENT CLOCK: TIMESTAMP RESET AND BURSTS
set_input_delay {*}$exp_outside -max 10.0 [get_ports {exp_ts_reset exp_burst_start exp_burst_end}]
set_input_delay {*}$exp_outside -min 0.0 [get_ports {exp_ts_reset exp_burst_start exp_burst_end}]

# EXPERIMENT CLOCK: SCAN CHAIN 8
set_input_delay {*}$exp_outside -max $scan_port_delay [get_ports {scan_in[8]}]
set_input_delay {*}$exp_outside -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$exp_outside -max $scan_port_delay [get_ports {scan_out[8]}]
set_output_delay {*}$exp_outside -min 0.0 [get_ports {scan_out[8]}]

# ASYNCHRONOUS RESETS
# Both resets are asserted asynchronously and reach only reset synchronizers,
# which release them on their own clocks. Assertion is bounded to one core
# period.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports {core_rst_n exp_rst_n}]
# The synchronizers time the release, so the raw ports have no hold or removal check
set_false_path -hold -from [get_ports {core_rst_n exp_rst_n}]

# EXPERIMENT TO CORE CROSSINGS
# Toggles and the Gray time enter two-stage synchronizers, and the offset and
# the event time are captured two core cycles after their toggle is sampled.
# One core period bounds every path. The Gray bits then settle well within
# one experiment cycle, and the held data lands a cycle ahead of its capture.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks exp_clk] -to [get_clocks core_clk]
# The clocks are asynchronous, so a crossing has no hold relation
set_false_path -hold -from [get_clocks exp_clk] -to [get_clocks core_clk]

# TEST CONTROLS
if {$sdc_mode eq "flow"} {
  # Free test controls stay static within a mode and reach registers of both
  # clocks. They are bounded without a clock to what the scan ports leave.
  set_max_delay 6.0 -ignore_clock_latency -from [get_ports {scan_en test_mode}]
  # Static controls need no hold check
  set_false_path -hold -from [get_ports {scan_en test_mode}]
}
