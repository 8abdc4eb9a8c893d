# CLOCKS
create_clock -name core_clk -period 8.0 [get_ports core_clk]
set_clock_uncertainty -setup 0.24 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# CASE ANALYSIS
# Scan shift is off in functional mode
set_case_analysis 0 [get_ports scan_en]
# Clock gates work normally outside test mode
set_case_analysis 0 [get_ports test_mode]

# Scan ports get the same top share as every other port
set scan_port_delay 5.0

source [file join [file dirname [info script]] l0tp_part.common.sdc]
