# EARLY SRAM CLOCKS
# Each SRAM clock pin is driven by a buffer of its own beside the pin, fed
# from the tree net whose arrival lies closest to SRAM_CLOCK_LEAD_NS ahead
# of the mean arrival at the flops. That meets the SRAM inputs' hold without
# delay cells and gives the read path the same margin.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lead $::env(SRAM_CLOCK_LEAD_NS)

set_propagated_clock [all_clocks]
estimate_parasitics -placement

foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name net_name clock

  # Mean arrival at the flops of this clock
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  set target [expr {$sum / $count - $lead}]

  # Tree nets by arrival. Of those within 0.15 ns of the target the nearest
  # to the SRAM wins, else the one closest in time.
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin_name]
  lassign [$iterm getAvgXY] ok x y
  set best ""
  set best_cost 1e18
  set best_error 0.0
  foreach cell [get_cells -filter "ref_name=~sg13g2_buf_*" *] {
    set output [get_pins -of_objects $cell -filter "direction==output"]
    if {[get_property $output clocks] eq ""} {
      continue
    }
    set error [expr {abs([get_property $output arrival_max_rise] - $target)}]
    lassign [[[$block findInst [get_full_name $cell]] findITerm X] getAvgXY] ok bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    set cost [expr {$error <= 0.15 ? $distance : 1e12 + $error}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best_error $error
      set best $output
    }
  }
  if {$best eq ""} {
    utl::error FLW 931 "no clock tree buffer found for $inst_name"
  }
  set source_net [$block findNet [get_full_name [get_property $best net]]]

  # Buffer beside the SRAM clock pin
  set driver [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] "${inst_name}_early_clock"]
  set net [odb::dbNet_create $block "${inst_name}_early_clock"]
  $net setSigType CLOCK
  [$driver findITerm A] connect $source_net
  [$driver findITerm X] connect $net
  $iterm connect $net
  $driver setLocation [expr {$x - 5 * $dbu}] $y
  $driver setPlacementStatus PLACED
  utl::info FLW 932 [format "%s clocked from %s, %.2f ns from the target" $inst_name [get_full_name $best] $best_error]
}

# REPAIR ON THE BUILT TREE
detailed_placement
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
