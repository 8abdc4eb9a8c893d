# SLOW CORNER
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set cell_libs [expr {[info exists ::env(LIB_DIR)] ? $::env(LIB_DIR) : "$platform/lib"}]
read_liberty $cell_libs/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
if {[info exists ::env(PART_VIEWS)]} {
  read_liberty $::env(PART_VIEWS)_slow.lib
}
read_db $::env(ODB_IN)
read_spef $::env(SPEF_IN)
set ::clock_tree_built 1
read_sdc $::env(SDC_IN)

# WORST SLACK AT EVERY PORT
set table [open $::env(TABLE_OUT) w]
puts $table "port direction setup hold"
set lines {}
foreach port [get_ports *] {
  lappend lines [format "%s %s %s %s" [get_full_name $port] [get_property $port direction] \
    [get_property $port slack_max] [get_property $port slack_min]]
}
set count [llength $lines]
puts $table [join [lsort -dictionary $lines] \n]
puts $table "ports $count"
close $table
puts "port slack of $count ports from $::env(SDC_IN) in $::env(TABLE_OUT)"
