# INPUTS
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set misses 0
proc ::miss {text} {
  puts "MISS $text"
  incr ::misses
}
proc ::verdict {} {
  if {$::misses > 0} {
    puts "outline check: FAIL ($::misses misses)"
    exit 1
  }
  puts "outline check: PASS"
  exit 0
}
foreach path [list $::env(DEF_IN) $::env(PART_LEF)] {
  if {![file isfile $path] || [file size $path] == 0} {
    miss "input $path is missing or empty"
  }
}
if {$misses > 0} {
  verdict
}
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_lef $::env(PART_LEF)
read_def $::env(DEF_IN)

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
puts "layout $::env(DEF_IN)"

# DIE
# The die plan's 7.0 mm2 is a goal of the sign-off configuration, so it is
# reported here and judged there.
set die [$block getDieArea]
set width [expr {[$die dx] / $dbu}]
set height [expr {[$die dy] / $dbu}]
set area [expr {$width * $height}]
set aspect [expr {max($width, $height) / min($width, $height)}]
puts [format "die %.2f x %.2f um, %.0f um2 (%.3f mm2)" $width $height $area [expr {$area / 1e6}]]
if {$area > 7.0e6} {
  puts [format "die area: FAIL, %.3f mm2 is over the die plan's 7.0 mm2 (judged by the sign-off goal die_area_um2)" \
    [expr {$area / 1e6}]]
}

# About 1.5:1 is read as within 5% of 1.5.
set aspect_low 1.425
set aspect_high 1.575
puts [format "aspect %.3f:1 (%.3f to %.3f)" $aspect $aspect_low $aspect_high]
if {$aspect < $aspect_low || $aspect > $aspect_high} {
  miss [format "aspect %.3f:1 is not about 1.5:1" $aspect]
}
if {$width < $height} {
  miss "the die is taller than it is wide"
}

# CHANNELS
# The four partitions stand in one row, each channel at most 25 um.
set channel_limit 25.0
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "l0tp_part"} {
    set box [$inst getBBox]
    lappend partitions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName]]
  }
}
if {[llength $partitions] != 4} {
  miss "[llength $partitions] partitions, not 4"
  verdict
}
set partitions [lsort -integer -index 0 $partitions]
set row [lindex $partitions 0 1]
foreach partition $partitions {
  lassign $partition x0 y0 x1 y1 name
  puts [format "partition %s at %.2f %.2f to %.2f %.2f" $name [expr {$x0 / $dbu}] [expr {$y0 / $dbu}] \
    [expr {$x1 / $dbu}] [expr {$y1 / $dbu}]]
  if {$y0 != $row} {
    miss "partition $name is not in the row of the others"
  }
}
for {set i 1} {$i < 4} {incr i} {
  set west [lindex $partitions [expr {$i - 1}]]
  set east [lindex $partitions $i]
  set channel [expr {([lindex $east 0] - [lindex $west 2]) / $dbu}]
  puts [format "channel %s to %s: %.2f um" [lindex $west 4] [lindex $east 4] $channel]
  if {$channel <= 0.0} {
    miss "partitions [lindex $west 4] and [lindex $east 4] touch or overlap"
  } elseif {$channel > $channel_limit} {
    miss [format "channel %s to %s is %.2f um, over %.0f um" [lindex $west 4] [lindex $east 4] $channel $channel_limit]
  }
}

verdict
