# HAND-OFF TIMING VIEWS OF ONE LEVEL AT ONE CORNER
# SPEF of the final wires at the corner, or the SDC of one mode that stands
# alone: the mode's constraints as the timer holds them once the clock
# arrivals and port budgets are computed, written back as plain numbers.
# LIB_DIR and RULES name the kit update's Liberty and extraction rules.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set cell_libs [expr {[info exists ::env(LIB_DIR)] ? $::env(LIB_DIR) : "$platform/lib"}]
set rules [expr {[info exists ::env(RULES)] ? $::env(RULES) : "$platform/rcx_patterns.rules"}]
set corner $::env(CORNER)
set libs [dict create \
  slow {sg13g2_stdcell_slow_1p08V_125C RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C} \
  typ {sg13g2_stdcell_typ_1p20V_25C RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C} \
  fast {sg13g2_stdcell_fast_1p32V_m40C RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C}]
lassign [dict get $libs $corner] cells sram
read_liberty $cell_libs/$cells.lib
read_liberty $platform/lib/$sram.lib
if {[info exists ::env(PART_VIEWS)]} {
  read_liberty $::env(PART_VIEWS)_$corner.lib
}
read_db $::env(ODB_IN)
set ::clock_tree_built 1
source $platform/setRC.tcl
source [file join [file dirname [info script]] parasitics.tcl]
set stem $::env(OUT_DIR)/$::env(LEVEL)
extract_corners $rules $platform/lef/sg13g2_tech.lef $stem $corner
file rename -force ${stem}_$corner.spef ${stem}_$corner.spef.tmp
file delete $stem.spef
file rename -force ${stem}_$corner.spef.tmp ${stem}_$corner.spef

# With MODE set, the session writes that mode's SDC instead. The port
# budgets count from the clock arrivals of the corner loaded, the slow one.
if {[info exists ::env(MODE)]} {
  read_sdc $::env(SDC_DIR)/$::env(LEVEL).$::env(MODE).sdc
  set sdc $::env(OUT_DIR)/$::env(LEVEL).$::env(MODE).sdc
  write_sdc -no_timestamp $sdc.raw

  # PORT DELAYS WITHOUT THE REFERENCE PIN
  # The timer launches an input at the reference register's late clock
  # arrival for -max and its early one for -min, and captures an output at
  # the early arrival for setup and the late one for hold. An output path
  # also gets the reconvergence credit of the clock path that its own
  # register shares with the reference register. Both go into each port's
  # plain delay: inputs d + L, outputs d - L less the credit.
  proc port_credit {port min_max} {
    set ends [find_timing_paths -to [get_ports $port] -path_delay $min_max -group_path_count 1]
    if {[llength $ends] == 0} {
      return 0.0
    }
    return [sta::time_sta_ui [[lindex $ends 0] check_crpr]]
  }

  set in [open $sdc.raw]
  set out [open $sdc w]
  set arrivals [dict create]
  set credits {}
  while {[gets $in line] >= 0} {
    if {![string match {*-reference_pin*} $line]} {
      puts $out $line
      continue
    }
    if {![regexp {^set_(input|output)_delay (\S+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] \[get_ports \{([^\}]+)\}\]$} $line -> direction value options pin port]} {
      error "unparsed reference pin in $sdc.raw: $line"
    }
    if {![dict exists $arrivals $pin]} {
      set reference [get_pins $pin]
      dict set arrivals $pin [dict create \
        max [get_property $reference arrival_max_rise] \
        min [get_property $reference arrival_min_rise]]
    }
    set options [regexp -all -inline {\S+} $options]
    set bounds [lsearch -all -inline -regexp $options {^-(min|max)$}]
    if {[llength $bounds] == 0} {
      set bounds {-max -min}
    } elseif {[llength $bounds] > 1} {
      error "both bounds in one line of $sdc.raw: $line"
    }
    set plain_options [lsearch -all -inline -not -regexp $options {^-(min|max)$}]
    if {"-add_delay" ni $plain_options} {
      lappend plain_options -add_delay
    }
    foreach bound $bounds {
      set min_max [string range $bound 1 end]
      if {$direction eq "input"} {
        set delay [expr {$value + [dict get $arrivals $pin $min_max]}]
      } else {
        set capture [expr {$min_max eq "max" ? "min" : "max"}]
        set credit [port_credit $port $min_max]
        set delay [expr {$value - [dict get $arrivals $pin $capture] - $credit}]
        lappend credits [expr {abs($credit)}]
      }
      puts $out [format "set_%s_delay %.6f %s %s \[get_ports {%s}\]" $direction $delay [join $plain_options] $bound $port]
    }
  }
  close $in
  close $out
  file delete $sdc.raw
  dict for {pin arrival} $arrivals {
    puts [format "clock arrival early %.4f late %.4f ns at reference %s" [dict get $arrival min] [dict get $arrival max] $pin]
  }
  if {[llength $credits]} {
    puts [format "output delays: %d, reconvergence credit %.4f to %.4f ns" [llength $credits] \
      [tcl::mathfunc::min {*}$credits] [tcl::mathfunc::max {*}$credits]]
  }
  file delete ${stem}_$corner.spef
  puts "wrote $sdc"
}
