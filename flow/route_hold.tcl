# HOLD REPAIR ON THE ROUTED LAYOUT
# Both corners are loaded, with parasitics extracted from the routed wires.
# The repair adds hold cells where an end misses ROUTED_HOLD_MARGIN_NS, the
# changed nets are routed again, and the rows are filled once more. The
# result takes the place of the flow's fill step (6_1_fill.odb).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_dont_use $::env(DONT_USE_CELLS)

# The hold of the link inputs keeps the margin of the repair on the tree,
# because the top balances its tree with the partitions only to about 0.1 ns.
if {[info exists ::env(LINK_HOLD_EXTRA_NS)]} {
  set_input_delay {*}[at_mean_arrival core_clk] -min [expr {-$::env(LINK_HOLD_EXTRA_NS)}] [get_ports link_*]
}

# Both corners take the wires of one extraction, read back from SPEF.
proc ::report_routed_timing {stage} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/6_0_$stage.spef
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  foreach corner {slow fast} {
    puts [format "%s %s wns %.3f tns %.3f hold %.3f" $stage $corner \
      [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
      [sta::worst_slack -min -corner $corner]]
  }
  puts "$stage hold ends under the margin: [llength [find_timing_paths -path_delay min \
    -slack_max $::env(ROUTED_HOLD_MARGIN_NS) -group_path_count 100000 -endpoint_path_count 1]]"
}

remove_fillers
report_routed_timing "routed"
set before [llength [[ord::get_db_block] getInsts]]

# REPAIR
global_route -start_incremental
repair_timing -hold -hold_margin $::env(ROUTED_HOLD_MARGIN_NS) -verbose
detailed_placement
global_route -end_incremental
set added [expr {[llength [[ord::get_db_block] getInsts]] - $before}]
utl::info FLW 960 "hold repair on the routed layout added $added cells"

# ROUTE AGAIN
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_hold_route_drc.rpt -droute_end_iter 64 -verbose 1
set violations [check_antennas -report_file $::env(REPORTS_DIR)/6_0_hold_antennas.log]
if {$violations > 0} {
  repair_antennas sg13g2_antennanp -ratio_margin 10
  detailed_route -output_drc $::env(REPORTS_DIR)/6_0_hold_route_drc.rpt -droute_end_iter 64 -verbose 1
  check_antennas -report_file $::env(REPORTS_DIR)/6_0_hold_antennas.log
}

# FILL
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

report_routed_timing "repaired"
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
