# GLOBAL CONNECTIONS
# The SRAM's periphery (VDD!) and array (VDDARRAY!) supplies both join VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS!$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Metal1 rails under TopMetal1 straps, which are also the partition's supply
# pins. Metal2 to Metal5 stay free for signals but for the stacked vias.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 3.2 -pitch 40.32 -offset 10.08 -spacing 16.96
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM GRID
# Rotated, the SRAMs' Metal4 supply pins run east-west under the TopMetal1
# straps, and stacked vias join them where they cross.
define_pdn_grid -name sram -macro -cells RM_IHPSG13_1P_512x64_c2_bm_bist -voltage_domains CORE -halo {2 2 2 2}
add_pdn_connect -grid sram -layers {Metal4 TopMetal1}
