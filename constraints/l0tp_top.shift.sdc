# CLOCKS
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name exp_clk -period 40.0 [get_ports exp_clk]
set_clock_uncertainty -setup 0.24 [get_clocks core_clk]
set_clock_uncertainty -setup 0.75 [get_clocks exp_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk exp_clk}]

# CASE ANALYSIS
# Every flop takes its scan input during shift
set_case_analysis 1 [get_ports scan_en]
# Test mode holds every reset inactive and every clock gate open
set_case_analysis 1 [get_ports test_mode]

set scan_port_delay 10.0

source [file join [file dirname [info script]] l0tp_top.common.sdc]
