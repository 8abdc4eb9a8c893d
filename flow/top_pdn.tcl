# GLOBAL CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS!$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Metal1 rails, TopMetal1 straps in the strip and TopMetal2 straps across
# the whole die, which are the top's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 3.2 -pitch 40.32 -offset 10.08 -spacing 16.96
add_pdn_stripe -grid core -layer TopMetal2 -width 6.0 -pitch 50.4 -offset 12.6 -spacing 19.2
# One narrow TopMetal2 pair over the link buffers' rows beneath the
# partitions, from 2.28 to 8.28 um, 5.1 um below the first wide strap
# (13.38 um): at offset 0 it ended at 8.78 um, and sign-off's DRC found
# TM2.bR between the two.
add_pdn_stripe -grid core -layer TopMetal2 -width 2.0 -spacing 2.0 -pitch 100.0 -offset -0.5 -number_of_straps 1
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# PARTITIONS
# The partitions' TopMetal1 supply pins are joined from the TopMetal2 straps.
define_pdn_grid -name partitions -macro -cells l0tp_part -voltage_domains CORE
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

# FIFO SRAM
# Upright, its Metal4 supply pins run north-south under the TopMetal2
# straps, and stacked vias join them where they cross.
define_pdn_grid -name fifo -macro -cells RM_IHPSG13_1P_512x64_c2_bm_bist -voltage_domains CORE -halo {2 2 2 2}
add_pdn_connect -grid fifo -layers {Metal4 TopMetal2}
