# TIMING AFTER THE CLOCK TREE
# One corner a session, with propagated clocks and placement parasitics.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set corner $::env(CORNER)
set libs [dict create \
  slow {sg13g2_stdcell_slow_1p08V_125C RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C} \
  fast {sg13g2_stdcell_fast_1p32V_m40C RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C}]
foreach lib [dict get $libs $corner] {
  read_liberty $platform/lib/$lib.lib
}
set views [expr {[info exists ::env(EXTRA_VIEWS)] ? [string trim $::env(EXTRA_VIEWS)] : ""}]
foreach stem $views {
  read_liberty ${stem}_$corner.lib
}
read_db $::env(ODB_IN)
set ::clock_tree_built 1
read_sdc $::env(SDC_IN)
source $platform/setRC.tcl
estimate_parasitics -placement

puts "corner $corner"
puts "wns [format %.3f [sta::worst_slack -max]]"
puts "tns [format %.3f [sta::total_negative_slack -max]]"
puts "worst hold [format %.3f [sta::worst_slack -min]]"

# CLOCK ARRIVALS
# Insertion delay and skew over the flops of each clock, and the lead of
# each SRAM clock pin and partition clock pin on the flops' mean arrival.
set mean {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[string match {sg13g2_*} [get_property [get_property $pin instance] ref_name]]} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  if {[llength $arrivals] == 0} {
    puts "clock $name: no flops"
    continue
  }
  set arrivals [lsort -real $arrivals]
  set average [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  dict set mean $name $average
  puts [format "clock %s: %d flops, insertion %.3f min %.3f mean %.3f max, skew %.3f ns" \
    $name [llength $arrivals] [lindex $arrivals 0] $average [lindex $arrivals end] \
    [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
}
foreach cell [get_cells -filter "ref_name==RM_IHPSG13_1P_512x64_c2_bm_bist" *] {
  foreach pin [get_pins -of_objects $cell -filter "direction==input"] {
    set clocks [get_property $pin clocks]
    if {![get_property $pin is_clock] || $clocks eq ""} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    set clock [get_name [lindex $clocks 0]]
    puts [format "sram %s: arrival %.3f, %.3f ns ahead of the flops" [get_full_name $pin] \
      $arrival [expr {[dict get $mean $clock] - $arrival}]]
  }
}
foreach cell [get_cells -quiet -filter "ref_name==l0tp_part" *] {
  set pin [get_pins [get_full_name $cell]/core_clk]
  set arrival [get_property $pin arrival_max_rise]
  puts [format "partition %s: arrival %.3f, %.3f ns after the flops" [get_full_name $pin] \
    $arrival [expr {$arrival - [dict get $mean core_clk]}]]
}

# CLOCK TREE CELLS
# Walked from each clock port through buffers, inverters and clock gates.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tree {}
foreach clock [all_clocks] {
  foreach port [get_property $clock sources] {
    set nets [list [[$block findBTerm [get_full_name $port]] getNet]]
    while {[llength $nets] > 0} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || [dict exists $tree [$inst getName]]} {
          continue
        }
        if {![regexp {^sg13g2_(buf|inv|slgcp|lgcp)_} [[$inst getMaster] getName]]} {
          continue
        }
        dict set tree [$inst getName] [[$inst getMaster] getName]
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      }
    }
  }
}
set clock_buffers 0
set clock_gates 0
set tree_area 0.0
dict for {name master_name} $tree {
  set master [[ord::get_db] findMaster $master_name]
  if {[string match {*gcp*} $master_name]} {
    incr clock_gates
  } else {
    incr clock_buffers
    set tree_area [expr {$tree_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
puts [format "clock tree: %d buffers and inverters (%.0f um2), %d clock gates" $clock_buffers $tree_area $clock_gates]

# CELLS
# Hold repair names its buffers hold*.
set hold_buffers 0
set delay_cells 0
set instances 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^sg13g2_(fill|decap)} $name]} {
    continue
  }
  incr instances
  set cell_area [expr {$cell_area + $area}]
  if {[string match {sg13g2_dlygate*} $name]} {
    incr delay_cells
  }
  if {[string match {hold*} [$inst getName]]} {
    incr hold_buffers
  }
}
puts [format "cells %d, area %.0f um2, hold buffers %d, delay cells %d" \
  $instances $cell_area $hold_buffers $delay_cells]
set core [$block getCoreArea]
set core_area [expr {([$core xMax] - [$core xMin]) * double([$core yMax] - [$core yMin]) / ($dbu * $dbu)}]
puts [format "utilization %.1f%% (cells %.0f um2, core %.0f um2, macros %.0f um2)" \
  [expr {100.0 * $cell_area / ($core_area - $macro_area)}] $cell_area $core_area $macro_area]

report_clock_skew
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew}
report_checks -path_delay min -group_path_count 3 -fields {fanout cap slew}
