read_db $::env(ODB_IN)
write_verilog $::env(NETLIST_OUT)

# SCAN PORTS OFF THE COPY
# The stitched chains drive scan_out, which the RTL ties off, so the copy for
# the proof leaves these ports out, as the reference does.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    $bterm disconnect
    odb::dbBTerm_destroy $bterm
  }
}

# CHAIN TAILS AT THE FIRST PARTITION
# The stitch ends the top's chains at the scan_in pins of the first partition
# by name, where the RTL wires the top's scan_in ports. The copy gives these
# pins the ports back. With scan_en at 0 the partition's own proof shows that
# nothing but its scan_out reads scan_in.
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst findITerm {scan_in[0]}] ne "NULL"} {
    lappend partitions [$inst getName]
  }
}
if {[llength $partitions] > 0} {
  set first [$block findInst [lindex [lsort -dictionary $partitions] 0]]
  foreach iterm [$first getITerms] {
    if {![regexp {^scan_in\[([0-9]+)\]$} [[$iterm getMTerm] getName] -> bit]} {
      continue
    }
    set port [$block findBTerm "scan_in\[$bit\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
      utl::error EQV 1 "no scan_in\[$bit\] port for [$first getName]"
    }
    $iterm disconnect
    $iterm connect [$port getNet]
  }
  utl::info EQV 2 "chain tails at [$first getName] take the scan_in ports"
}

write_verilog $::env(EQUIV_OUT)
