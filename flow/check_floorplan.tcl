set level $::env(LEVEL)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
if {$level eq "l0tp_top"} {
  read_lef build/flow/l0tp_part/l0tp_part.lef
}
read_def $::env(DEF_IN)

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set misses 0
proc ::miss {text} {
  puts "MISS $text"
  incr ::misses
}
proc ::area_um2 {box} {
  expr {([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) / ($::dbu * $::dbu)}
}

# TARGETS
set config [open flow/$level/config.mk]
set settings {}
foreach line [split [read $config] "\n"] {
  if {[regexp {^export\s+(\w+)\s*\??=\s*(.*)$} $line -> name value]} {
    dict set settings $name [string trim $value]
  }
}
close $config

if {$level eq "l0tp_part"} {
  set top_layer Metal5
  set supply_layer TopMetal1
  set chains 8
  set unscanned ""
  set halo 10.0
  set utilization {50.0 62.0}
  set sides {
    {link_* south}
    {ref_* north} {front_* north} {srch_* north} {res_* north} {cfg_* north}
    {burst_* north} {stat_* north} {core_clk north} {rst_n north} {scan_* north}
    {test_mode north}
  }
} else {
  set top_layer TopMetal2
  set supply_layer TopMetal2
  set chains 9
  set unscanned {*u_cfg*}
  set halo 10.0
  set utilization {20.0 70.0}
  set sides {
    {link_* south} {exp_* west} {trig_* east}
    {core_clk north} {core_rst_n north} {scan_* north} {test_mode north}
  }
}

# ROUTING LAYERS
if {![dict exists $settings MAX_ROUTING_LAYER]} {
  miss "config.mk sets no MAX_ROUTING_LAYER"
} elseif {[dict get $settings MAX_ROUTING_LAYER] ne $top_layer} {
  miss "MAX_ROUTING_LAYER is [dict get $settings MAX_ROUTING_LAYER], not $top_layer"
}
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      set signal [expr {[$bterm getSigType] ni {POWER GROUND}}]
      if {$signal && [$layer getRoutingLevel] > $top_level} {
        miss "pin [$bterm getName] on [$layer getName], above $top_layer"
      }
      if {!$signal && [$layer getName] ne $supply_layer} {
        miss "supply pin [$bterm getName] on [$layer getName], not $supply_layer"
      }
    }
  }
}
set supply_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    incr supply_pins [llength [$bterm getBPins]]
  }
}
if {$supply_pins == 0} {
  miss "no supply pins"
}

# PIN SIDES
set die [$block getDieArea]
set unplaced 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set want ""
  foreach rule $sides {
    if {[string match [lindex $rule 0] $name]} {
      set want [lindex $rule 1]
      break
    }
  }
  if {$want eq ""} {
    miss "pin $name has no side rule"
    continue
  }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    incr unplaced
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set side ""
  if {[$box yMin] <= [$die yMin]} { set side south }
  if {[$box yMax] >= [$die yMax]} { set side north }
  if {[$box xMin] <= [$die xMin]} { set side west }
  if {[$box xMax] >= [$die xMax]} { set side east }
  if {$side ne $want} {
    miss "pin $name on the [expr {$side eq "" ? "inside" : $side}], not the $want edge"
  }
}
if {$unplaced > 0} {
  miss "$unplaced pins not placed"
}

# MACROS AND KEEP-OUTS
set core [$block getCoreArea]
set macros {}
set macro_area 0.0
set cell_area 0.0
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + [area_um2 [$inst getBBox]]}]
  } elseif {![string match {sg13g2_fill*} [$master getName]] &&
            ![string match {sg13g2_decap*} [$master getName]]} {
    lappend cells $inst
    set cell_area [expr {$cell_area + [area_um2 [$inst getBBox]]}]
  }
  if {![$inst isPlaced]} {
    miss "[$inst getName] is not placed"
  }
  if {[$master isBlock]} {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      miss "macro [$inst getName] reaches outside the core"
    }
  }
}

proc ::orientation_of {inst} {
  return [$inst getOrient]
}
if {$level eq "l0tp_part"} {
  set expected {}
  foreach inst $macros {
    regexp {link[^0-9]*([0-9]+)} [$inst getName] -> link
    set x [expr {[[$inst getBBox] xMin] / $dbu}]
    set width [expr {([[$inst getBBox] xMax] - [[$inst getBBox] xMin]) / $dbu}]
    set height [expr {([[$inst getBBox] yMax] - [[$inst getBBox] yMin]) / $dbu}]
    set west [expr {[[$inst getBBox] xMin] == [$core xMin]}]
    set want [expr {$link < 2 ? "R90" : "R270"}]
    if {[$inst getOrient] ne $want} {
      miss "link $link SRAM is [$inst getOrient], not $want"
    }
    if {$width > $height} {
      miss "link $link SRAM is not upright"
    }
    if {($link < 2) != $west} {
      miss "link $link SRAM is on the wrong side"
    }
  }
  if {[llength $macros] != 3} {
    miss "[llength $macros] SRAMs, not 3"
  }
} else {
  foreach inst $macros {
    set name [$inst getName]
    if {[regexp {part[^0-9]*([0-9]+)} $name -> index] && [$inst findITerm {scan_in[0]}] ne "NULL"} {
      set want [expr {$index % 2 ? "MY" : "R0"}]
      if {[$inst getOrient] ne $want} {
        miss "partition $name is [$inst getOrient], not $want"
      }
      # Three rows for the link ports' buffers and three under the halo.
      if {[[$inst getBBox] yMin] != [$core yMin] + int(6 * 3.78 * $dbu)} {
        miss "partition $name does not stand six rows above the south edge of the core"
      }
    }
  }
  if {[llength $macros] != 5} {
    miss "[llength $macros] macros, not four partitions and the FIFO SRAM"
  }
}

# No cell may sit within the halo of a macro, clipped to the core.
set halo_dbu [expr {int($halo * $dbu)}]
set intruders 0
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr {max([$box xMin] - $halo_dbu, [$core xMin])}]
  set y0 [expr {max([$box yMin] - $halo_dbu, [$core yMin])}]
  set x1 [expr {min([$box xMax] + $halo_dbu, [$core xMax])}]
  set y1 [expr {min([$box yMax] + $halo_dbu, [$core yMax])}]
  foreach cell $cells {
    set c [$cell getBBox]
    if {[$c xMax] > $x0 && [$c xMin] < $x1 && [$c yMax] > $y0 && [$c yMin] < $y1} {
      incr intruders
    }
  }
}
if {$intruders > 0} {
  miss "$intruders cells inside the macro keep-outs"
}

# UTILIZATION
# Standard-cell area over the core less the macros.
set free_area [expr {[area_um2 $core] - $macro_area}]
set used [expr {100.0 * $cell_area / $free_area}]
puts [format "utilization %.1f%% (cells %.0f um2, core %.0f um2, macros %.0f um2)" \
  $used $cell_area [area_um2 $core] $macro_area]
lassign $utilization low high
if {$used < $low || $used > $high} {
  miss [format "utilization %.1f%% outside %.0f to %.0f%%" $used $low $high]
}

# SCAN CHAINS
# Each chain is walked from its scan_in port over scan data pins to a
# scan_out port or a partition's scan_in pin. Repair may have put buffers,
# delay cells or pairs of inverters in between, so the walk passes through
# them and counts the inversions.
proc ::scan_next {net} {
  set found {}
  set nets [list [list $net 0]]
  set seen {}
  while {[llength $nets] > 0} {
    lassign [lindex $nets 0] net parity
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[string match {scan_out*} [$bterm getName]]} {
        lappend found [list port [$bterm getName] $parity]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {$pin eq "SCD"} {
        lappend found [list flop $inst $parity]
      } elseif {[[$inst getMaster] isBlock] && [string match {scan_in*} $pin]} {
        lappend found [list block "[$inst getName]/$pin" $parity]
      } elseif {[regexp {^sg13g2_(buf|dlygate|inv)} $master -> kind]} {
        set flip [expr {$kind eq "inv" ? 1 - $parity : $parity}]
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [list [$out getNet] $flip]
          }
        }
      }
    }
  }
  return $found
}

# Every flop is a scan flop but those that the level leaves out, which
# must keep their plain flops and stay off the chains.
set setting [expr {[dict exists $settings SCAN_EXCLUDE] ? [dict get $settings SCAN_EXCLUDE] : ""}]
if {$setting ne $unscanned} {
  miss "SCAN_EXCLUDE is '$setting', not '$unscanned'"
}
set scan_flops 0
set plain_flops 0
set swapped_out 0
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {![regexp {^sg13g2_s?dfrbp} $master]} {
    continue
  }
  set scan [expr {[$inst findITerm SCD] ne "NULL"}]
  set out [expr {$unscanned ne "" && [string match $unscanned [$inst getName]]}]
  if {$scan && $out} {
    incr swapped_out
    if {$swapped_out <= 5} {
      miss "[$inst getName] is a scan flop, though $unscanned stays out of scan"
    }
  } elseif {!$scan && !$out} {
    incr plain_flops
  }
  if {$scan} {
    incr scan_flops
  }
}
if {$swapped_out > 0} {
  miss "$swapped_out flops of $unscanned swapped"
}
if {$plain_flops > 0} {
  miss "$plain_flops flops not swapped"
}
set stitched 0
set chain_count 0
for {set n 0} {$n < $chains} {incr n} {
  set port [$block findBTerm "scan_in\[$n\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    miss "chain $n has no scan_in port net"
    continue
  }
  set net [$port getNet]
  set length 0
  set inversions 0
  set tail ""
  while {1} {
    set next [scan_next $net]
    if {[llength $next] != 1} {
      miss "chain $n forks or stops after $length flops ([llength $next] successors)"
      break
    }
    lassign [lindex $next 0] kind object parity
    incr inversions $parity
    if {$kind ne "flop"} {
      set tail $object
      break
    }
    incr length
    if {$length > $scan_flops} {
      miss "chain $n loops"
      break
    }
    set net [[$object findITerm Q] getNet]
    if {$net eq "NULL"} {
      miss "chain $n stops at [$object getName], whose Q is open"
      break
    }
  }
  if {$tail ne ""} {
    incr chain_count
    incr stitched $length
    puts "chain $n: $length flops to $tail, $inversions inverting links"
  }
}
if {$chain_count != $chains} {
  miss "$chain_count chains stitched, not $chains"
}
if {$stitched != $scan_flops} {
  miss "$stitched of $scan_flops scan flops on chains"
}

# The scan enable must reach every flop through a buffer tree.
set enable [$block findBTerm scan_en]
set enable_loads 0
set enable_fanout 0
set nets [list [$enable getNet]]
while {[llength $nets] > 0} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  set fanout 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    incr fanout
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SCE"} {
      incr enable_loads
    } elseif {[string match {sg13g2_buf_*} [[$inst getMaster] getName]] || [string match {sg13g2_inv_*} [[$inst getMaster] getName]]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend nets [$out getNet]
        }
      }
    }
  }
  set enable_fanout [expr {max($enable_fanout, $fanout)}]
}
if {$enable_loads != $scan_flops} {
  miss "scan_en reaches $enable_loads of $scan_flops scan flops"
}
if {$enable_fanout > 16} {
  miss "scan_en has a net of fanout $enable_fanout, no buffer tree"
}
puts "scan: $scan_flops flops, $chain_count chains, scan_en largest fanout $enable_fanout"
if {$unscanned ne ""} {
  set kept 0
  foreach inst $cells {
    if {[regexp {^sg13g2_dfrbp} [[$inst getMaster] getName]] && [string match $unscanned [$inst getName]]} {
      incr kept
    }
  }
  puts "scan: $kept flops of $unscanned left out"
}

if {$misses > 0} {
  puts "floorplan check: FAIL ($misses misses)"
  exit 1
}
puts "floorplan check: PASS"
