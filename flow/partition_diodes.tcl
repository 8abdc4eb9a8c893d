# ANTENNA DIODES AT THE GATES THAT THE PARTITIONS DRIVE
# The partition's abstract has no antenna values, so the router's antenna
# check takes each partition output for a driver whose diffusion protects
# the net. The driver inside the partition joins our wires only at its
# Metal4 pin, so our wires below that layer reach our gates unprotected.
# Before global routing a diode is placed beside each gate that a partition
# output drives. The partition's own diodes, beside its input pins, protect
# its inputs.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
if {$diode_master eq "NULL"} {
  utl::error FLW 970 "no sg13g2_antennanp in the libraries"
}

set count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "l0tp_part"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isOutputSignal] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    # A partition pin on the net has the partition's own diode.
    foreach sink [$net getITerms] {
      if {![$sink isInputSignal] || [[[$sink getInst] getMaster] isBlock]} {
        continue
      }
      set diode [odb::dbInst_create $block $diode_master "partition_diode_[incr count]"]
      [$diode findITerm A] connect $net
      lassign [[$sink getInst] getLocation] x y
      $diode setLocation $x $y
      $diode setPlacementStatus PLACED
    }
  }
}
global_connect
detailed_placement
utl::info FLW 971 "$count antenna diodes beside gates driven by partition outputs"
