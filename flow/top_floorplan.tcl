set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set site_width 0.48
set channel [expr {ceil(20.0 / $site_width) * $site_width}]
set halo 10.0

# PARTITIONS
# Four in a row above the port rows, ordered by the index in their path.
# u_part1 and u_part3 are mirrored, so that SRAM faces SRAM across each channel.
set partitions {}
set fifo {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "l0tp_part"} {
    regexp {part[^0-9]*([0-9]+)} [$inst getName] -> index
    lappend partitions [list $index $inst]
  } elseif {[$master isBlock]} {
    lappend fifo $inst
  }
}
set partitions [lsort -integer -index 0 $partitions]
if {[llength $partitions] != 4 || [llength $fifo] != 1} {
  utl::error FLW 940 "expected four partitions and one FIFO SRAM"
}

set part_master [[lindex $partitions 0 1] getMaster]
set part_width [expr {[$part_master getWidth] / double($dbu)}]
set part_height [expr {[$part_master getHeight] / double($dbu)}]
# Three rows for the link ports' buffers lie beneath the partitions, and
# three more rows clear of the partitions' halo.
set port_rows 3
set part_y0 [expr {$core_y0 + 2 * $port_rows * 3.78}]
foreach entry $partitions {
  lassign $entry index inst
  set x [expr {$core_x0 + $index * ($part_width + $channel)}]
  set orientation [expr {$index % 2 ? "MY" : "R0"}]
  place_macro -macro_name [$inst getName] -location [list $x $part_y0] -orientation $orientation
  $inst setPlacementStatus FIRM
  utl::info FLW 941 "partition $index [$inst getName] at $x $part_y0 $orientation"
}
set strip_y0 [expr {$part_y0 + $part_height}]

# FIFO SRAM
# In the north-east corner beside the output stage, pin edge down to the strip.
set fifo [lindex $fifo 0]
set fifo_width [expr {[[$fifo getMaster] getWidth] / double($dbu)}]
set fifo_height [expr {[[$fifo getMaster] getHeight] / double($dbu)}]
# place_macro snaps the location up to its own grid, so one site is left spare.
set fifo_x [expr {$core_x0 + (floor(($core_x1 - $core_x0 - $fifo_width) / $site_width) - 2) * $site_width}]
set fifo_y [expr {$core_y0 + floor(($core_y1 - $core_y0 - $fifo_height) / 3.78) * 3.78}]
place_macro -macro_name [$fifo getName] -location [list $fifo_x $fifo_y] -orientation R0
$fifo setPlacementStatus FIRM

# KEEP-OUTS
# The channels between partitions stay free of cells, and every macro has a
# hard placement halo, clipped to the core.
foreach entry [concat $partitions [list [list fifo $fifo]]] {
  set box [[lindex $entry 1] getBBox]
  set x0 [expr {max([$box xMin] - int($halo * $dbu), [$core xMin])}]
  set y0 [expr {max([$box yMin] - int($halo * $dbu), [$core yMin])}]
  set x1 [expr {min([$box xMax] + int($halo * $dbu), [$core xMax])}]
  set y1 [expr {min([$box yMax] + int($halo * $dbu), [$core yMax])}]
  odb::dbBlockage_create $block $x0 $y0 $x1 $y1
}

# EXPERIMENT DOMAIN
# Its registers are fenced at the west end of the strip, beside their pins.
# The fence holds twice their area, in the strip's full height.
set exp_registers [all_registers -clock [get_clocks exp_clk] -cells]
set exp_area 0.0
foreach cell $exp_registers {
  set master [[sta::sta_to_db_inst $cell] getMaster]
  set exp_area [expr {$exp_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set fence_y0 [expr {$strip_y0 + $halo}]
set fence_width [expr {max(40.0, ceil(2.0 * $exp_area / ($core_y1 - $fence_y0)))}]
set region [odb::dbRegion_create $block exp_domain]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [$core xMin] [expr {int($fence_y0 * $dbu)}] \
  [expr {int(($core_x0 + $fence_width) * $dbu)}] [$core yMax]
set group [odb::dbGroup_create $region exp_domain]
foreach cell $exp_registers {
  $group addInst [sta::sta_to_db_inst $cell]
}
utl::info FLW 942 [format "%d experiment-domain registers fenced in %.0f um at the west end" \
  [llength $exp_registers] $fence_width]

# PORT ROWS
# The rows beneath the partitions hold only the link ports' buffers, which
# join this fence at placement. Other cells there would take their nets up
# the channels to the strip.
set port_region [odb::dbRegion_create $block port_rows]
$port_region setRegionType EXCLUSIVE
odb::dbBox_create $port_region [$core xMin] [$core yMin] [$core xMax] \
  [expr {[$core yMin] + int($port_rows * 3.78 * $dbu)}]
odb::dbGroup_create $port_region port_rows

# PINS
# Links on the south edge under their partitions, experiment inputs on the
# west edge and the trigger output on the east edge, both in the strip,
# and core clock, reset and test ports in the middle of the north edge.
set strip_low [expr {int($strip_y0 + 20.0)}]
set strip_high [expr {int($core_y1 - 20.0)}]
set trig_high [expr {int($fifo_y - 20.0)}]
set middle [expr {($core_x0 + $core_x1) / 2.0}]
set_io_pin_constraint -pin_names {link_*} -region bottom:*

# Each link port stands on the Metal4 track of the partition pin that it
# drives, with its buffer in the rows between. It is fixed, and place_pins
# leaves it.
set die_y0 [expr {[[$block getDieArea] yMin] / double($dbu)}]
set aligned 0
foreach bterm [$block getBTerms] {
  if {![string match {link_*} [$bterm getName]] || [$bterm getNet] eq "NULL"} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] ne "l0tp_part"} {
      continue
    }
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set width [expr {([$box xMax] - [$box xMin]) / double($dbu)}]
    set height [expr {([$box yMax] - [$box yMin]) / double($dbu)}]
    place_pin -pin_name [$bterm getName] -layer Metal4 -location [list $x [expr {$die_y0 + $height / 2.0}]] \
      -pin_size [list $width $height]
    incr aligned
    break
  }
}
utl::info FLW 943 "$aligned link ports under their partition pins"
set_io_pin_constraint -pin_names {exp_*} -region left:$strip_low-$strip_high
set_io_pin_constraint -pin_names {trig_*} -region right:$strip_low-$trig_high
set_io_pin_constraint -pin_names {core_clk core_rst_n scan_* test_mode} \
  -region top:[expr {int($middle - 200.0)}]-[expr {int($middle + 200.0)}]
place_pins -hor_layers Metal3 -ver_layers Metal4
