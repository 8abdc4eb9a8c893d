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
  # The top's scan ports take 10 ns, and its wires up to 5 ns more
  set scan_port_delay 15.0
} else {
  set core_period 8.0
  set scan_port_delay 5.0
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 0.24 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# CASE ANALYSIS
if {$sdc_mode eq "func"} {
  # Scan shift is off in functional mode
  set_case_analysis 0 [get_ports scan_en]
  # Clock gates work normally outside test mode
  set_case_analysis 0 [get_ports test_mode]
}
if {$sdc_mode eq "shift"} {
  # Every flop takes its scan input during shift
  set_case_analysis 1 [get_ports scan_en]
  # Test mode holds every clock gate open
  set_case_analysis 1 [get_ports test_mode]
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# DRIVERS AND LOADS
# Timing views for the top are written with timing_model_view set, because a
# driving cell here would count into every input arc of the view.
if {![info exists ::timing_model_view] || !$::timing_model_view} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# CLOCK ARRIVAL
# Port budgets count from the mean clock arrival at the registers, which
# this helper gives once the tree is built.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# TOP SHARES
# The top's registers and wires take 5.0 ns of every path through a port.
# Links come from the die's south edge at 3.6 ns, plus 0.6 ns of top buffer and wire.
set top_share 5.0
set link_share 4.2

# LINKS
set_input_delay {*}$outside -max $link_share [get_ports link_*]
set_input_delay {*}$outside -min 0.0 [get_ports link_*]

# RESET
set_input_delay {*}$outside -max $top_share [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]

# REFERENCE STREAM
set_input_delay {*}$outside -max $top_share [get_ports ref_credit]
set_input_delay {*}$outside -min 0.0 [get_ports ref_credit]
set_output_delay {*}$outside -max $top_share [get_ports {ref_valid ref_bin ref_fine ref_link ref_watermark}]
set_output_delay {*}$outside -min 0.0 [get_ports {ref_valid ref_bin ref_fine ref_link ref_watermark}]

# FRONTIER
set_input_delay {*}$outside -max $top_share [get_ports front_global]
set_input_delay {*}$outside -min 0.0 [get_ports front_global]
set_output_delay {*}$outside -max $top_share [get_ports {front_oldest front_newest}]
set_output_delay {*}$outside -min 0.0 [get_ports {front_oldest front_newest}]

# SEARCH AND RESULTS
set_input_delay {*}$outside -max $top_share [get_ports srch_*]
set_input_delay {*}$outside -min 0.0 [get_ports srch_*]
set_output_delay {*}$outside -max $top_share [get_ports res_*]
set_output_delay {*}$outside -min 0.0 [get_ports res_*]

# CONFIGURATION
set_input_delay {*}$outside -max $top_share [get_ports {cfg_up_credit cfg_dn_valid cfg_dn_addr cfg_dn_data cfg_index}]
set_input_delay {*}$outside -min 0.0 [get_ports {cfg_up_credit cfg_dn_valid cfg_dn_addr cfg_dn_data cfg_index}]
set_output_delay {*}$outside -max $top_share [get_ports {cfg_up_valid cfg_up_addr cfg_up_data}]
set_output_delay {*}$outside -min 0.0 [get_ports {cfg_up_valid cfg_up_addr cfg_up_data}]

# EXPERIMENT TIME
set_input_delay {*}$outside -max $top_share [get_ports burst_*]
set_input_delay {*}$outside -min 0.0 [get_ports burst_*]

# STATUS
set_input_delay {*}$outside -max $top_share [get_ports {stat_snap stat_sel}]
set_input_delay {*}$outside -min 0.0 [get_ports {stat_snap stat_sel}]
set_output_delay {*}$outside -max $top_share [get_ports stat_value]
set_output_delay {*}$outside -min 0.0 [get_ports stat_value]

# SCAN CHAINS
set_input_delay {*}$outside -max $scan_port_delay [get_ports scan_in]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in]
set_output_delay {*}$outside -max $scan_port_delay [get_ports scan_out]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out]

# TEST CONTROLS
if {$sdc_mode eq "flow"} {
  set_input_delay {*}$outside -max $top_share [get_ports {scan_en test_mode}]
  set_input_delay {*}$outside -min 0.0 [get_ports {scan_en test_mode}]
}
