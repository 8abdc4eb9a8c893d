# OUTLINE
# The partition is 790.08 um wide, so that four of them and three 20 um
# channels fit the 3,240 um die. flow/outline.py sets its height from 62%
# utilization of the core less the three SRAMs, counted on the area after
# the scan swap (the scan flop's area less the plain flop's, 14.5 um2 for
# sdfrbpq_1) and the growth measured through the clock tree and repair,
# and no less than the two stacked SRAMs need. The floorplan check measures the utilization
# on the placed partition.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set site_width 0.48
set row_height 3.78
set halo 10.0

# TIME BUFFER SRAMS
# One SRAM a link, found by master and ordered by the link index in its path.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    regexp {link[^0-9]*([0-9]+)} [$inst getName] -> link
    lappend srams [list $link $inst]
  }
}
set srams [lsort -integer -index 0 $srams]
if {[llength $srams] != 3} {
  utl::error FLW 900 "expected three SRAMs in the partition, found [llength $srams]"
}

# Rotated, an SRAM is a 191 x 784 um column. R90 puts its pin edge east and
# R270 west, so that every pin edge faces the central logic column.
set master [[lindex $srams 0 1] getMaster]
set sram_width [expr {[$master getHeight] / double($dbu)}]
set sram_height [expr {[$master getWidth] / double($dbu)}]
set east_x [expr {$core_x0 + floor(($core_x1 - $core_x0 - $sram_width) / $site_width) * $site_width}]
set upper_y [expr {$core_y0 + ceil(($sram_height + $halo) / $row_height) * $row_height}]

# Links 0 and 1 stack on the west edge, link 2 stands at the bottom of the east edge.
set places [list \
  [list $core_x0 $core_y0 R90] \
  [list $core_x0 $upper_y R90] \
  [list $east_x $core_y0 R270]]

foreach entry $srams place $places {
  lassign $entry link inst
  lassign $place x y orientation
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  utl::info FLW 901 "link $link SRAM [$inst getName] at $x $y $orientation"
}

# HALOS
# Each SRAM is ringed by a hard placement blockage, clipped to the core, so
# that its pin edge keeps a free routing strip.
foreach entry $srams {
  set box [[lindex $entry 1] getBBox]
  set x0 [expr {max([$box xMin] - int($halo * $dbu), [$core xMin])}]
  set y0 [expr {max([$box yMin] - int($halo * $dbu), [$core yMin])}]
  set x1 [expr {min([$box xMax] + int($halo * $dbu), [$core xMax])}]
  set y1 [expr {min([$box yMax] + int($halo * $dbu), [$core yMax])}]
  odb::dbBlockage_create $block $x0 $y0 $x1 $y1
}

# PINS
# Links enter at the south edge under the logic column. The top interface
# leaves at the north edge over the logic column and the area above link 2.
set column_x0 [expr {int($core_x0 + $sram_width + $halo + 10.0)}]
set column_x1 [expr {int($east_x - $halo - 10.0)}]
set north_x1 [expr {int($core_x1 - 20.0)}]

set link_pins {link_*}
set top_pins {ref_* front_* srch_* res_* cfg_* burst_* stat_* core_clk rst_n scan_* test_mode}
set_io_pin_constraint -pin_names $link_pins -region bottom:$column_x0-$column_x1
set_io_pin_constraint -pin_names $top_pins -region top:$column_x0-$north_x1
place_pins -hor_layers Metal3 -ver_layers Metal4
