# CLOCKS
create_clock -name core_clk -period 8.0 [get_ports core_clk]
set_clock_uncertainty -setup 0.24 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# Scan ports get the same top share as every other port
set scan_port_delay 5.0

source [file join [file dirname [info script]] l0tp_part.common.sdc]

# TEST CONTROLS
# Synthesis and layout leave scan_en and test_mode free, so that shift paths
# get hold repair beside the functional ones.
set_input_delay {*}$outside -max $top_share [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_en test_mode}]
