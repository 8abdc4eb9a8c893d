# NET NAMES
# Synthesis buffers an output port and leaves the net before the buffer
# with the port's own name. In the final DEF that net reads as the port, so
# a netlist made from the DEF joins the two into a loop with two drivers.
# Such a net takes another name.
set block [ord::get_db_block]
set renamed 0
foreach bterm [$block getBTerms] {
  set net [$block findNet [$bterm getName]]
  if {$net ne "NULL" && $net ne [$bterm getNet]} {
    $net rename "[string map {[ _ ] _} [$bterm getName]]_inside"
    incr renamed
  }
}
utl::info FLW 973 "$renamed nets named as a port they do not reach renamed"
