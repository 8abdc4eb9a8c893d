# CLOCKS
create_clock -name core_clk -period 8.0 [get_ports core_clk]
create_clock -name exp_clk -period 24.95 [get_ports exp_clk]
set_clock_uncertainty -setup 0.24 [get_clocks core_clk]
set_clock_uncertainty -setup 0.75 [get_clocks exp_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk exp_clk}]

# Scan ports carry no functional data and keep the quarter period of shift
set scan_port_delay 2.0

source [file join [file dirname [info script]] l0tp_top.common.sdc]

# TEST CONTROLS
# Synthesis and layout leave scan_en and test_mode free, so that shift paths
# get hold repair beside the functional ones. Both stay static within a mode
# and reach registers of both clocks, so they are bounded without a clock,
# to the part of the period that scan ports leave.
set_max_delay 6.0 -ignore_clock_latency -from [get_ports {scan_en test_mode}]
# Static controls need no hold check
set_false_path -hold -from [get_ports {scan_en test_mode}]
