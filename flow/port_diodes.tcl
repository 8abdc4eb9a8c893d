# ANTENNA DIODES AT THE INPUTS
# The top's wires end on the partition's input pins, but the partition's
# abstract carries no antenna values, so the top's antenna check can't see
# the gates behind those pins. Each input net gets a diode beside its pin
# before global routing, which protects those gates in the top's GDS.
set block [ord::get_db_block]
set core [$block getCoreArea]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set width [$diode getWidth]
set height [$diode getHeight]

set count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  set name "[regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]_diode"
  set inst [odb::dbInst_create $block $diode $name]
  [$inst findITerm A] connect $net

  # Nearest spot inside the core, legalized below
  lassign [$bterm getFirstPinLocation] found x y
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - $width)}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - $height)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  $inst setDoNotTouch 1
  incr count
}
global_connect
detailed_placement
utl::info FLW 950 "$count input pins given an antenna diode"
