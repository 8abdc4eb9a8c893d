# CLOCKS
create_clock -name core_clk -period 8.0 [get_ports core_clk]
create_clock -name exp_clk -period 24.95 [get_ports exp_clk]
set_clock_uncertainty -setup 0.24 [get_clocks core_clk]
set_clock_uncertainty -setup 0.75 [get_clocks exp_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk exp_clk}]

# CASE ANALYSIS
# Scan shift is off in functional mode
set_case_analysis 0 [get_ports scan_en]
# Resets and clock gates work normally outside test mode
set_case_analysis 0 [get_ports test_mode]

# Scan ports carry no functional data and keep the quarter period of shift
set scan_port_delay 2.0

source [file join [file dirname [info script]] l0tp_top.common.sdc]
