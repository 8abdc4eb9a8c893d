# INPUTS
# One corner and one mode a session. A missing input fails the check,
# because it would leave the paths of a level out.
set corner $::env(CORNER)
set mode $::env(MODE)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set libs [dict create \
  slow {sg13g2_stdcell_slow_1p08V_125C RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C} \
  fast {sg13g2_stdcell_fast_1p32V_m40C RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C}]
set partitions {u_part0 u_part1 u_part2 u_part3}
set sdc constraints/l0tp_top.$mode.sdc
set extra_sdc [expr {[info exists ::env(EXTRA_SDC)] ? [string trim $::env(EXTRA_SDC)] : ""}]

set misses 0
proc ::miss {text} {
  puts "MISS $text"
  incr ::misses
}
proc ::verdict {} {
  if {$::misses > 0} {
    puts "flat timing $::mode $::corner: FAIL ($::misses misses)"
    exit 1
  }
  puts "flat timing $::mode $::corner: PASS"
  exit 0
}

if {![dict exists $libs $corner]} {
  miss "no corner $corner"
  verdict
}
foreach path [list $::env(TOP_NETLIST) $::env(PART_NETLIST) $::env(TOP_SPEF) $::env(PART_SPEF) $sdc {*}$extra_sdc] {
  if {![file isfile $path] || [file size $path] == 0} {
    miss "input $path is missing or empty"
  }
}
if {$misses > 0} {
  verdict
}

# DESIGN
# The partition's netlist defines l0tp_part, so its timing view is not read
# and every path inside a partition is timed through its own cells.
foreach lib [dict get $libs $corner] {
  read_liberty $platform/lib/$lib.lib
}
read_verilog $::env(TOP_NETLIST)
read_verilog $::env(PART_NETLIST)
link_design l0tp_top

set found {}
foreach cell [get_cells -quiet -filter "ref_name==l0tp_part" u_part*] {
  lappend found [get_full_name $cell]
}
if {[lsort $found] ne $partitions} {
  miss "partition instances are '$found', not '$partitions'"
  verdict
}

# PARASITICS
# Each partition copy takes the partition's parasitics under its own path,
# which joins every net that crosses a partition pin to the top's part of
# it. A line that names an object the netlists lack means that a file does
# not belong to them.
sta::redirect_string_begin
read_spef $::env(TOP_SPEF)
foreach instance $partitions {
  read_spef -path $instance $::env(PART_SPEF)
}
set text [sta::redirect_string_end]
set rejected [regexp -all -line {^Warning} $text]
puts "parasitics: $rejected lines rejected"
if {$rejected > 0} {
  puts [join [lrange [split $text "\n"] 0 4] "\n"]
  miss "$rejected parasitics lines name objects that the netlists lack"
}

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $sdc
foreach file $extra_sdc {
  read_sdc $file
}

puts "corner $corner"
puts "mode $mode"
puts "constraints $sdc $extra_sdc"
puts "top netlist $::env(TOP_NETLIST)"
puts "partition netlist $::env(PART_NETLIST)"
puts "top parasitics $::env(TOP_SPEF)"
puts "partition parasitics $::env(PART_SPEF)"

# ANNOTATION
# A driver with no parasitics but with loads means that a level's file
# did not apply, so its paths would be timed without wires.
proc ::level_of {name} {
  if {[regexp {^(u_part[0-3])/} $name -> instance]} {
    return $instance
  }
  return top
}
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
set section ""
set counts [dict create]
set loaded 0
foreach line [split $text "\n"] {
  if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
    set section unannotated
    dict set counts unannotated $count
  } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
    set section partial
    dict set counts partial $count
  } elseif {$section eq "unannotated" && [regexp {^ (\S+)$} $line -> name]} {
    set name [string map {\\ {}} $name]
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      set net [get_nets -quiet -of_objects $pin]
    } elseif {[get_ports -quiet $name] ne ""} {
      set net [get_nets -quiet $name]
    } else {
      miss "unannotated driver $name not found"
      continue
    }
    set loads [get_pins -quiet -of_objects $net -filter "direction==input"]
    if {[llength $loads] > 0} {
      incr loaded
      if {$loaded <= 10} {
        puts "unannotated driver with loads: $name ([level_of $name])"
      }
    }
  } elseif {$section eq "partial" && [regexp {^ (\S+)$} $line -> name]} {
    puts "partly annotated driver: [string map {\\ {}} $name] ([level_of $name])"
  } elseif {$line ne "" && ![regexp {^ } $line]} {
    miss "unparsed annotation line: $line"
  }
}
foreach key {unannotated partial} {
  if {![dict exists $counts $key]} {
    miss "no $key count in the annotation report"
    dict set counts $key -1
  }
}
puts [format "annotation: %d unannotated drivers, %d of them with loads, %d partly annotated" \
  [dict get $counts unannotated] $loaded [dict get $counts partial]]
if {$loaded > 0} {
  miss "$loaded loaded drivers carry no parasitics"
}

# SLACK
proc ::slack_of {value} {
  if {![string is double -strict $value] || abs($value) > 1e6} {
    miss "no timed path ($value)"
    return 0.0
  }
  return $value
}
set wns [slack_of [sta::worst_slack -max]]
set tns [sta::total_negative_slack -max]
set hold [slack_of [sta::worst_slack -min]]
set hold_tns [sta::total_negative_slack -min]
puts [format "wns %.3f" $wns]
puts [format "tns %.3f" $tns]
puts [format "worst hold %.3f" $hold]
puts [format "hold tns %.3f" $hold_tns]
if {$wns < 0.0} {
  miss [format "setup slack %.3f ns" $wns]
}
if {$hold < 0.0} {
  miss [format "hold slack %.3f ns" $hold]
}

# PATHS ACROSS THE PARTITION EDGE
# Every path through a partition pin but the clock, sorted by where it
# starts and ends: the top, a partition or a top-level port.
set edge_pins [get_pins -filter "name!=core_clk" [lmap instance $partitions {string cat $instance /*}]]
proc ::end_of {object} {
  set name [get_full_name $object]
  if {[get_ports -quiet $name] ne ""} {
    return port
  }
  set level [level_of $name]
  return [expr {$level eq "top" ? "top" : "partition"}]
}
foreach delay {max min} {
  set kind [expr {$delay eq "max" ? "setup" : "hold"}]
  set ends [find_timing_paths -path_delay $delay -through $edge_pins -group_path_count 2000 \
    -endpoint_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    miss "no $kind path crosses a partition edge"
    continue
  }
  set worst [dict create]
  set listed 0
  foreach end $ends {
    set start [get_property $end startpoint]
    set finish [get_property $end endpoint]
    set slack [get_property $end slack]
    set class "[end_of $start] to [end_of $finish]"
    if {[level_of [get_full_name $start]] ne "top" && [level_of [get_full_name $finish]] ne "top" &&
        [level_of [get_full_name $start]] eq [level_of [get_full_name $finish]]} {
      set class "partition to the same partition"
    }
    if {![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 0]} {
      dict set worst $class [list $slack [get_full_name $start] [get_full_name $finish]]
    }
    if {$listed < 10} {
      puts [format "crossing %s %.3f %s -> %s" $kind $slack [get_full_name $start] [get_full_name $finish]]
      incr listed
    }
  }
  dict for {class entry} $worst {
    lassign $entry slack start finish
    puts [format "crossing %s worst %s: %.3f (%s -> %s)" $kind $class $slack $start $finish]
  }
  puts [format "crossing %s paths: %d endpoints" $kind [llength $ends]]
}

# CLOCK ARRIVALS ACROSS THE LEVELS
# Late arrival at every clock pin of flops and SRAMs, by level. The SRAMs
# are clocked early on purpose and stay out of the flops' figures.
foreach clock [all_clocks] {
  set name [get_name $clock]
  set groups [dict create]
  foreach pin [all_registers -clock $clock -clock_pins] {
    set pin_name [get_full_name $pin]
    set master [get_property [get_cells -of_objects $pin] ref_name]
    set kind [expr {[string match {RM_IHPSG13_*} $master] ? "sram" : "flops"}]
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      miss "clock pin $pin_name has no arrival"
      continue
    }
    dict lappend groups "[level_of $pin_name] $kind" $arrival
    dict lappend groups "all $kind" $arrival
  }
  if {![dict exists $groups "all flops"]} {
    miss "clock $name reaches no flop"
    continue
  }
  set means [dict create]
  foreach key [lsort [dict keys $groups]] {
    set values [lsort -real [dict get $groups $key]]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    dict set means $key $mean
    puts [format "clock %s %s: %d pins, insertion %.3f min %.3f mean %.3f max, spread %.3f ns" \
      $name $key [llength $values] [lindex $values 0] $mean [lindex $values end] \
      [expr {[lindex $values end] - [lindex $values 0]}]]
  }
  if {[dict exists $means "top flops"]} {
    set top_mean [dict get $means "top flops"]
    foreach instance $partitions {
      foreach kind {flops sram} {
        if {[dict exists $means "$instance $kind"]} {
          puts [format "clock %s %s %s: %+.3f ns from the top's flops" $name $instance $kind \
            [expr {[dict get $means "$instance $kind"] - $top_mean}]]
        }
      }
    }
    if {[dict exists $means "top sram"]} {
      puts [format "clock %s top sram: %+.3f ns from the top's flops" $name \
        [expr {[dict get $means "top sram"] - $top_mean}]]
    }
  }
}
report_clock_skew -setup
report_clock_skew -hold

# WORST PATHS
report_checks -path_delay max -through $edge_pins -group_path_count 3 -fields {fanout cap slew}
report_checks -path_delay min -through $edge_pins -group_path_count 3 -fields {fanout cap slew}
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end

verdict
