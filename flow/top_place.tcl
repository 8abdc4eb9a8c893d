source [file join [file dirname [info script]] place_repair.tcl]

# BUFFERS AT THE PARTITION OUTPUTS
# A partition output's view carries 0.13 pF of the partition's own wire
# against a limit of 0.3 pF, and repair leaves the nets of a block's pins
# alone, so the long nets to the masks and the merge broke the limit. Each
# output net gets a buffer beside its pin, above the partition's halo, which
# later repair sizes like any other driver. They go in after the setup repair
# at placement, which else removes them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo 10.0
set outputs 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "l0tp_part"} {
    continue
  }
  set top [expr {[[$inst getBBox] yMax] / double($dbu) + $halo + 1.0}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    lassign [$iterm getAvgXY] ok x y
    insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_4 \
      -location [list [expr {$x / double($dbu)}] $top] -buffer_name partition_output
    incr outputs
  }
}

# BUFFERS AT THE RESET PORTS
set resets 0
foreach name {core_rst_n exp_rst_n} {
  set bterm [$block findBTerm $name]
  lassign [$bterm getFirstPinLocation] ok x y
  set core [$block getCoreArea]
  set x [expr {min(max($x, [$core xMin]), [$core xMax]) / double($dbu)}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax]) / double($dbu)}]
  insert_buffer -net [[$bterm getNet] getName] -buffer_cell sg13g2_buf_4 -location [list $x $y] \
    -buffer_name reset_input
  incr resets
}

# BUFFERS AT THE OTHER PORTS
# Every port that switches meets one buffer beside its pin. The clocks meet
# their trees, and a port whose only cell is already a buffer, such as a
# scan input from the scan insertion, keeps it. The experiment inputs'
# buffers join the experiment domain's fence.
set others 0
set exp_group [$block findGroup exp_domain]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}
      || $name in {core_clk exp_clk core_rst_n exp_rst_n} || [string match {link_*} $name]} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [string match {sg13g2_buf_*} [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
    continue
  }
  lassign [$bterm getFirstPinLocation] ok x y
  set x [expr {min(max($x, [$core xMin]), [$core xMax]) / double($dbu)}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax]) / double($dbu)}]
  insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_2 -location [list $x $y] \
    -buffer_name port_buffer
  # The buffer takes every load of the net. An output port's other loads,
  # such as the next scan flop, go back to the buffer's input, so that the
  # buffer drives the port alone.
  if {[$bterm getIoType] eq "OUTPUT"} {
    set port_net [$bterm getNet]
    set inner {}
    foreach iterm [$port_net getITerms] {
      if {[string match {port_buffer*} [[$iterm getInst] getName]] && [$iterm isOutputSignal]} {
        set inner [[[$iterm getInst] findITerm A] getNet]
      }
    }
    foreach iterm [$port_net getITerms] {
      if {$inner ne "" && [$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $inner
      }
    }
  }
  if {[string match {exp_*} $name]} {
    foreach iterm [[$bterm getNet] getITerms] {
      if {[string match {port_buffer*} [[$iterm getInst] getName]]} {
        $exp_group addInst [$iterm getInst]
      }
    }
  }
  incr others
}

# BUFFERS AT THE LINK PORTS
# Each link port drives its partition pin through a buffer in the rows
# beneath the partitions, straight above the port.
set links 0
set core [$block getCoreArea]
set link_y [expr {[$core yMin] / double($dbu) + 3.78}]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {![string match {link_*} [$bterm getName]] || $net eq "NULL"} {
    continue
  }
  lassign [$bterm getFirstPinLocation] ok x y
  insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_1 \
    -location [list [expr {$x / double($dbu)}] $link_y] -buffer_name link_input
  incr links
}
set port_group [$block findGroup port_rows]
foreach inst [$block getInsts] {
  if {[string match link_input* [$inst getName]]} {
    $port_group addInst $inst
  }
}
utl::info FLW 972 "$outputs partition outputs, $resets reset ports, $others other ports and $links link ports buffered"
detailed_placement
estimate_parasitics -placement
