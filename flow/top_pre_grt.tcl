# TOPMETAL2 KEEPOUT BESIDE STRAPS
# A signal wire on TopMetal2 must keep 5.0 um from a line wider than 2.5 um
# where the two run side by side for over 50 um (the kit's TM2.bR). The
# router knows only the plain spacing, so each strap is covered by an
# obstruction 3.4 um wider on every side, and the router's own spacing to it
# adds up to the rule.
set block [ord::get_db_block]
set topmetal2 [[ord::get_db_tech] findLayer TopMetal2]
set margin [ord::microns_to_dbu 3.4]
set wide [ord::microns_to_dbu 2.5]
set keepouts 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $topmetal2} {
        continue
      }
      if {min([$box getDX], [$box getDY]) <= $wide} {
        continue
      }
      odb::dbObstruction_create $block $topmetal2 \
        [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
      incr keepouts
    }
  }
}
utl::info FLW 974 "$keepouts TopMetal2 keepouts beside straps"

source [file join [file dirname [info script]] partition_diodes.tcl]
