# SLOW CORNER TIMING AT PLACEMENT
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
foreach lib [split [string trim [expr {[info exists ::env(EXTRA_LIBS)] ? $::env(EXTRA_LIBS) : ""}]]] {
  read_liberty $lib
}
read_db $::env(ODB_IN)
read_sdc $::env(SDC_IN)
source $platform/setRC.tcl
estimate_parasitics -placement

puts "wns [format %.3f [sta::worst_slack -max]]"
puts "tns [format %.3f [sta::total_negative_slack -max]]"
puts "worst hold [format %.3f [sta::worst_slack -min]]"
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew}
report_checks -path_delay min -group_path_count 5 -format end
