# RESET ASSERTION TO THE TRIGGER OUTPUT
# One corner a session, read as in the top's routed timing. A fall of
# core_rst_n reaches trig_valid through the clear of the core reset
# synchronizer and the clear of the trig_valid flop. The timer leaves clear
# arcs out of its graph by default, and sign-off times none, so they are
# enabled here for this path alone.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set corner $::env(CORNER)
set libs [dict create \
  slow {sg13g2_stdcell_slow_1p08V_125C RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C} \
  fast {sg13g2_stdcell_fast_1p32V_m40C RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C}]
foreach lib [dict get $libs $corner] {
  read_liberty $platform/lib/$lib.lib
}
read_liberty $::env(PART_VIEWS)_$corner.lib
read_db $::env(ODB_IN)
set ::clock_tree_built 1
read_sdc $::env(SDC_IN)
source $platform/setRC.tcl
source [file join [file dirname [info script]] parasitics.tcl]
file mkdir $::env(OUT_DIR)
extract_corners $platform/rcx_patterns.rules $platform/lef/sg13g2_tech.lef $::env(OUT_DIR)/l0tp_top $corner

# CLEAR ARCS
set sta_preset_clear_arcs_enabled 1

# The raw reset ports carry no hold check, so that exception is lifted to
# report the shortest delay as well.
unset_path_exceptions -hold -from [get_ports {core_rst_n exp_rst_n}]

puts "corner $corner"
foreach delay {max min} {
  set ends [find_timing_paths -fall_from [get_ports core_rst_n] -to [get_ports trig_valid] \
    -path_delay $delay -unconstrained]
  if {[llength $ends] == 0} {
    error "no $delay path from core_rst_n to trig_valid"
  }
  set points [get_property [lindex $ends 0] points]
  puts [format "reset path %s %.3f ns" $delay [get_property [lindex $points end] arrival]]
}
report_checks -fall_from [get_ports core_rst_n] -to [get_ports trig_valid] -path_delay max \
  -unconstrained -fields {fanout cap slew}
report_checks -fall_from [get_ports core_rst_n] -to [get_ports trig_valid] -path_delay min \
  -unconstrained -fields {fanout cap slew}
