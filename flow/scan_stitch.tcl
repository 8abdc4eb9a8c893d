# SCAN STITCH
# Chains are stitched by location after global placement. The flops of each
# chain are taken in bands across the core, west to east and back, so that a
# chain stays within one region. Chains 0 to 7 hold the core clock's flops.
# Where SCAN_EXP_CLOCK names a clock, its flops form chain 8 of their own.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band [expr {int(30.0 * $dbu)}]

proc ::scan_q_net {block flop} {
  set q [$flop findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$flop getName]_scan_q"]
    $q connect $net
  }
  return $net
}

# A synchronizer's first stage must not end a chain. It is the flop whose D
# comes from a tie cell (a reset synchronizer), from a flop of the other
# clock, or that stands as stage1 in a synchronizer.
proc ::scan_first_stage {flop domain_of} {
  if {[string match {*stage1*} [$flop getName]]} {
    return 1
  }
  set net [[$flop findITerm D] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    if {[string match {sg13g2_tie*} [[$driver getMaster] getName]]} {
      return 1
    }
    if {[dict exists $domain_of [$driver getName]] &&
        [dict get $domain_of [$driver getName]] ne [dict get $domain_of [$flop getName]]} {
      return 1
    }
  }
  return 0
}

# A flop without a reset keeps an unknown value after reset until it is
# written, and at a chain's end that unknown reaches scan_out in functional
# mode. A flop is reset when its RESET_B is driven by more than a tie cell,
# or when synthesis named it as a register with a synchronous reset that
# takes priority over its enable ($_SDFF_ and $_SDFFE_).
proc ::scan_unreset {flop} {
  if {[regexp {\$_SDFFE?_[PN]+[01]} [$flop getName]]} {
    return 0
  }
  set reset [$flop findITerm RESET_B]
  if {$reset eq "NULL"} {
    return 1
  }
  set net [$reset getNet]
  if {$net eq "NULL"} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] &&
        [string match {sg13g2_tie*} [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# The pin at a chain's tail, walked back from a port or block pin through the
# buffers that carry a tie cell's constant. The buffers stay in the chain, and
# the tie is returned for removal once the chain drives them.
proc ::scan_tail {pin} {
  set reader $pin
  while {1} {
    set net [$reader getNet]
    if {$net eq "NULL"} {
      return [list $reader {}]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return [list $reader {}]
    }
    set master [[$driver getMaster] getName]
    if {[string match {sg13g2_tie*} $master]} {
      return [list $reader [list $driver]]
    }
    if {![string match {sg13g2_buf_*} $master]} {
      return [list $reader {}]
    }
    set reader [$driver findITerm A]
  }
}

# FLOPS BY DOMAIN
set domain_of {}
set exp_flops {}
if {[info exists ::env(SCAN_EXP_CLOCK)] && $::env(SCAN_EXP_CLOCK) ne ""} {
  foreach cell [all_registers -clock [get_clocks $::env(SCAN_EXP_CLOCK)] -cells] {
    dict set domain_of [[sta::sta_to_db_inst $cell] getName] exp
  }
}
# Registers that SCAN_EXCLUDE names stay off the chains, swapped or not.
set excluded {}
if {[info exists ::env(SCAN_EXCLUDE)] && $::env(SCAN_EXCLUDE) ne ""} {
  foreach cell [get_cells -quiet $::env(SCAN_EXCLUDE)] {
    dict set excluded [[sta::sta_to_db_inst $cell] getName] 1
  }
}
set core_flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL" || [dict exists $excluded [$inst getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set key [expr {$y / $band}]
  set along [expr {$key % 2 ? -$x : $x}]
  if {[dict exists $domain_of [$inst getName]]} {
    lappend exp_flops [list $key $along $inst]
  } else {
    dict set domain_of [$inst getName] core
    lappend core_flops [list $key $along $inst]
  }
}
set core_flops [lsort -integer -index 1 $core_flops]
set core_flops [lsort -integer -index 0 $core_flops]
set exp_flops [lsort -integer -index 1 $exp_flops]
set exp_flops [lsort -integer -index 0 $exp_flops]

# CHAIN ENDS
# A chain's head is its scan_in port. Its tail is the first partition's
# scan_in pin where the level holds partitions, else its scan_out port.
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst findITerm {scan_in[0]}] ne "NULL"} {
    lappend partitions [list [$inst getName] $inst]
  }
}
set partitions [lsort -dictionary -index 0 $partitions]

set chains $::env(SCAN_CHAINS)
set segments {}
set per_chain [expr {int(ceil([llength $core_flops] / double($chains)))}]
for {set n 0} {$n < $chains} {incr n} {
  set flops [lrange $core_flops [expr {$n * $per_chain}] [expr {($n + 1) * $per_chain - 1}]]
  if {[llength $partitions] > 0} {
    set tail [[lindex $partitions 0 1] findITerm "scan_in\[$n\]"]
  } else {
    set tail [$block findBTerm "scan_out\[$n\]"]
  }
  lappend segments [list $n $flops $tail]
}
if {[llength $exp_flops] > 0} {
  lappend segments [list $chains $exp_flops [$block findBTerm "scan_out\[$chains\]"]]
}

# STITCH
foreach segment $segments {
  lassign $segment n entries tail
  set flops {}
  foreach entry $entries {
    lappend flops [lindex $entry 2]
  }
  if {[llength $flops] == 0 || $tail eq "NULL"} {
    utl::error FLW 920 "scan chain $n has no flops or no tail pin"
  }

  # The chain ends on the nearest flop that has a reset and is no
  # synchronizer's first stage, so that scan_out is known after reset.
  set last [expr {[llength $flops] - 1}]
  for {set i $last} {$i >= 0} {incr i -1} {
    set flop [lindex $flops $i]
    if {![scan_first_stage $flop $domain_of] && ![scan_unreset $flop]} {
      break
    }
  }
  if {$i < 0} {
    utl::error FLW 921 "scan chain $n holds no reset flop that may end it"
  }
  set end [lindex $flops $i]
  lset flops $i [lindex $flops $last]
  lset flops $last $end

  # Head
  if {[llength $partitions] > 0 && $n < $chains} {
    set head_net [$tail getNet]
  } else {
    set head_port [$block findBTerm "scan_in\[$n\]"]
    set head_net [$head_port getNet]
    if {$head_net eq "NULL"} {
      set head_net [odb::dbNet_create $block "scan_in\[$n\]"]
      $head_port connect $head_net
    }
  }
  if {$head_net eq "NULL"} {
    utl::error FLW 922 "scan chain $n has no head net"
  }

  set previous $head_net
  foreach flop $flops {
    [$flop findITerm SCD] connect $previous
    set previous [scan_q_net $block $flop]
  }

  # Tail
  # A partition's scan_in pin leaves the net that now feeds the segment's
  # head. A scan_out port is driven through the buffers that held its tie.
  if {[llength $partitions] > 0 && $n < $chains} {
    set reader $tail
    set dead {}
  } else {
    lassign [scan_tail $tail] reader dead
  }
  $reader disconnect
  $reader connect $previous
  foreach inst $dead {
    set out [[lindex [$inst getITerms] 0] getNet]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set out [$iterm getNet]
      }
    }
    if {$out ne "NULL" && [llength [$out getITerms]] == 1 && [llength [$out getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $out
    }
  }

  utl::info FLW 923 "scan chain $n: [llength $flops] flops, ends at [[lindex $flops end] getName]"
}

# PORT BUFFERS
# Every scan port meets a buffer of its own beside its pin, so that no port
# drives or loads a chain's flop directly. A scan_out port that kept the
# buffer of its tie has one already. The buffers are kept from the timing
# repair, which otherwise removes those on short chains' heads.
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
set core [$block getCoreArea]
proc ::place_by_port {inst port core} {
  lassign [$port getFirstPinLocation] found x y
  set master [$inst getMaster]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
set added 0
foreach port [$block getBTerms] {
  set name [$port getName]
  if {![string match {scan_in*} $name] && ![string match {scan_out*} $name]} {
    continue
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    continue
  }
  set stem [regsub -all {[^A-Za-z0-9_]} $name _]
  if {[string match {scan_out*} $name]} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [[$iterm getInst] getMaster]
      }
    }
    if {$driver ne "" && [string match {sg13g2_buf_*} [$driver getName]] && [llength [$net getITerms]] == 1} {
      continue
    }
    set buffer [odb::dbInst_create $block $buffer_master "${stem}_buffer"]
    set port_net [odb::dbNet_create $block "${stem}_port"]
    $port disconnect
    $port connect $port_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $port_net
  } else {
    set buffer [odb::dbInst_create $block $buffer_master "${stem}_buffer"]
    set loads_net [odb::dbNet_create $block "${stem}_buffered"]
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $loads_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $loads_net
  }
  place_by_port $buffer $port $core
  $buffer setDoNotTouch 1
  incr added
}
utl::info FLW 924 "$added scan ports given a buffer"
