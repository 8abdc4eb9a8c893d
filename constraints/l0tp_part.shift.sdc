# CLOCKS
create_clock -name core_clk -period 40.0 [get_ports core_clk]
set_clock_uncertainty -setup 0.24 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# CASE ANALYSIS
# Every flop takes its scan input during shift
set_case_analysis 1 [get_ports scan_en]
# Test mode holds every clock gate open
set_case_analysis 1 [get_ports test_mode]

# The top's scan ports take 10 ns, and its wires up to 5 ns more
set scan_port_delay 15.0

source [file join [file dirname [info script]] l0tp_part.common.sdc]
