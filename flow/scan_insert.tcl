# SCAN SWAP
# Every flop becomes the mux-D flop of the same drive (dfrbp to sdfrbp,
# dfrbpq to sdfrbpq). The swap runs before the grid, because the placer and
# the grid must see the larger cells. Scan data pins stay open until the
# chains are stitched by location after global placement.
set db [ord::get_db]
set block [ord::get_db_block]

# Flops left out
# SCAN_EXCLUDE names registers that are written functionally and need no
# scan access. They keep their plain flops, 14.5 um2 less each.
set excluded {}
if {[info exists ::env(SCAN_EXCLUDE)] && $::env(SCAN_EXCLUDE) ne ""} {
  foreach cell [get_cells -quiet $::env(SCAN_EXCLUDE)] {
    dict set excluded [[sta::sta_to_db_inst $cell] getName] 1
  }
  if {[dict size $excluded] == 0} {
    utl::error FLW 913 "SCAN_EXCLUDE $::env(SCAN_EXCLUDE) matches no cell"
  }
}

set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL"} {
  utl::error FLW 910 "no scan_en port"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block scan_en]
  $enable_port connect $enable_net
}

set swapped 0
set kept 0
set area_before 0
set area_after 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^sg13g2_dfrbp(q?)_([0-9]+)$} [$master getName] -> q_only drive]} {
    continue
  }
  if {[dict exists $excluded [$inst getName]]} {
    incr kept
    continue
  }
  set scan_master [$db findMaster sg13g2_sdfrbp${q_only}_$drive]
  if {$scan_master eq "NULL"} {
    utl::error FLW 911 "no scan flop for [$master getName]"
  }

  # The new flop takes the old one's name, nets and placement group.
  set name [$inst getName]
  set group [$inst getGroup]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SCE] connect $enable_net
  if {$group ne "NULL"} {
    $group addInst $flop
  }

  incr swapped
  set area_before [expr {$area_before + [$master getWidth] * [$master getHeight]}]
  set area_after [expr {$area_after + [$scan_master getWidth] * [$scan_master getHeight]}]
}

set dbu [$block getDbUnitsPerMicron]
set added [expr {($area_after - $area_before) / double($dbu * $dbu)}]
utl::info FLW 912 [format "scan swap: %d flops, %.0f um2 added, %d flops left out" $swapped $added $kept]
