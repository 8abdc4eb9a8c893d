# EARLY SRAM CLOCKS
# Each SRAM clock pin is driven by a buffer of its own beside the pin, fed
# from the tree net that brings the pin SRAM_CLOCK_LEAD_NS ahead of the mean
# arrival at the flops. That meets the SRAM inputs' hold without delay cells
# and gives the read path the same margin.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lead $::env(SRAM_CLOCK_LEAD_NS)

# Of the clock tree buffers whose output arrives within 0.15 ns of the
# target, the nearest to (x, y) wins, else the one closest in time.
proc ::early_source {block target x y} {
  set best ""
  set best_cost 1e18
  foreach cell [get_cells -filter "ref_name=~sg13g2_buf_*" *] {
    if {[string match {*_early_clock} [get_full_name $cell]]} {
      continue
    }
    set output [get_pins -of_objects $cell -filter "direction==output"]
    if {[get_property $output clocks] eq ""} {
      continue
    }
    set error [expr {abs([get_property $output arrival_max_rise] - $target)}]
    lassign [[[$block findInst [get_full_name $cell]] findITerm X] getAvgXY] ok bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    set cost [expr {$error <= 0.08 ? $distance : 1e12 + $error}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $output
    }
  }
  if {$best eq ""} {
    utl::error FLW 931 "no clock tree buffer near the target of $target ns"
  }
  return $best
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Mean arrival at the flops of each clock
set wanted {}
foreach entry $::sram_clock_pins {
  set clock [lindex $entry 3]
  if {![dict exists $wanted $clock]} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock $clock -clock_pins] {
      set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
      incr count
    }
    dict set wanted $clock [expr {$sum / $count - $lead}]
  }
}

# First pass: a buffer beside each SRAM clock pin, fed from the tree net
# that arrives at the target.
set drivers {}
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name net_name clock
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  lassign [$iterm getAvgXY] ok x y
  set source [early_source $block [dict get $wanted $clock] $x $y]

  set driver [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] "${inst_name}_early_clock"]
  # A net may not share its buffer's name, or the netlist can't be read back.
  set net [odb::dbNet_create $block "${inst_name}_early_clock_net"]
  $net setSigType CLOCK
  [$driver findITerm A] connect [$block findNet [get_full_name [get_property $source net]]]
  [$driver findITerm X] connect $net
  $iterm connect $net
  $driver setLocation $x $y
  $driver setPlacementStatus PLACED
  lappend drivers [list $driver $iterm $clock $source]
}
detailed_placement
estimate_parasitics -placement

# Further passes: the buffer and the wire to it add delay, so each source
# moves earlier by what the pin still arrives late. The wire changes with
# the source, so each pin keeps the best of three tries.
proc ::sram_clock_late {iterm target} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  return [expr {[get_property $pin arrival_max_rise] - $target}]
}
set best {}
foreach entry $drivers {
  lassign $entry driver iterm clock source
  dict set best [$driver getName] [list [sram_clock_late $iterm [dict get $wanted $clock]] $source]
}
for {set pass 0} {$pass < 3} {incr pass} {
  set moved {}
  foreach entry $drivers {
    lassign $entry driver iterm clock source
    set late [sram_clock_late $iterm [dict get $wanted $clock]]
    if {abs($late) < abs([lindex [dict get $best [$driver getName]] 0])} {
      dict set best [$driver getName] [list $late $source]
    }
    lassign [$iterm getAvgXY] ok x y
    set source [early_source $block [expr {[get_property $source arrival_max_rise] - $late}] $x $y]
    [$driver findITerm A] disconnect
    [$driver findITerm A] connect [$block findNet [get_full_name [get_property $source net]]]
    lappend moved [list $driver $iterm $clock $source]
  }
  set drivers $moved
  estimate_parasitics -placement
}
set kept {}
foreach entry $drivers {
  lassign $entry driver iterm clock source
  set late [sram_clock_late $iterm [dict get $wanted $clock]]
  lassign [dict get $best [$driver getName]] best_late best_source
  if {abs($late) > abs($best_late)} {
    [$driver findITerm A] disconnect
    [$driver findITerm A] connect [$block findNet [get_full_name [get_property $best_source net]]]
    set source $best_source
  }
  lappend kept [list $driver $iterm $clock $source]
}
set drivers $kept
estimate_parasitics -placement
foreach entry $drivers {
  lassign $entry driver iterm clock source
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set ahead [expr {[dict get $wanted $clock] + $lead - [get_property $pin arrival_max_rise]}]
  utl::info FLW 932 [format "%s clocked %.2f ns ahead of the flops" [get_full_name $pin] $ahead]
}

# REPAIR ON THE BUILT TREE
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# Extraction finds the tree faster than these estimates do, so the SRAM
# clocks' lead shrinks once routed. Repair keeps SRAM_HOLD_EXTRA_NS more
# hold margin at the SRAM inputs, as extra uncertainty at their clock pins.
if {[info exists ::env(SRAM_HOLD_EXTRA_NS)]} {
  set pins {}
  foreach entry $::sram_clock_pins {
    lappend pins [get_pins [lindex $entry 0]/[lindex $entry 1]]
  }
  set_clock_uncertainty -hold [expr {0.05 + $::env(SRAM_HOLD_EXTRA_NS)}] $pins
}

# The top's tree balances a partition's flops with its own only to about
# 0.1 ns at the fast corner, and the link nets at the top take no buffers.
# Repair in the partition keeps LINK_HOLD_EXTRA_NS more hold at the links.
if {[info exists ::env(LINK_HOLD_EXTRA_NS)]} {
  set_input_delay {*}[at_mean_arrival core_clk] -min [expr {-$::env(LINK_HOLD_EXTRA_NS)}] [get_ports link_*]
}
estimate_parasitics -placement
repair_timing_helper
detailed_placement
