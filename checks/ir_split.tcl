# INPUTS
# One level a session. The top takes each partition copy's power from the
# partition's session.
set level $::env(LEVEL)
set out $::env(OUT_DIR)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set partitions {u_part0 u_part1 u_part2 u_part3}
set misses 0
proc ::miss {text} {
  puts "MISS $text"
  incr ::misses
}
proc ::verdict {} {
  if {$::misses > 0} {
    puts "ir session $::level: FAIL ($::misses misses)"
    exit 1
  }
  puts "ir session $::level: PASS"
  exit 0
}
set inputs [list $::env(DEF_IN) constraints/$level.func.sdc]
if {$level eq "l0tp_top"} {
  lappend inputs $::env(PART_LEF) $::env(PART_LIB) $::env(PART_POWER)
}
foreach path $inputs {
  if {![file isfile $path] || [file size $path] == 0} {
    miss "input $path is missing or empty"
  }
}
if {$level ni {l0tp_part l0tp_top}} {
  miss "no level $level"
}
if {$misses > 0} {
  verdict
}
file mkdir $out

# LAYOUT
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
if {$level eq "l0tp_top"} {
  read_lef $::env(PART_LEF)
}
read_def $::env(DEF_IN)
puts "level $level"
puts "layout $::env(DEF_IN)"

# POWER
# A vector-free estimate at the typical corner, 1.20 V. Inputs toggle at the
# workload's link rate: a word in four cycles with half its bits changing
# gives 0.12 transitions a cycle, and each valid pulse gives two a word.
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $platform/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib
if {$level eq "l0tp_top"} {
  read_liberty $::env(PART_LIB)
}
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/$level.spef
read_spef $out/$level.spef

set input_activity 0.12
set valid_activity 0.48
set_power_activity -input -activity $input_activity -duty 0.5
set_power_activity -input_ports [get_ports link_valid*] -activity $valid_activity -duty 0.24
set_power_activity -input_ports [get_ports {scan_en test_mode}] -activity 0.0 -duty 0.0
puts "activity: inputs $input_activity, link_valid $valid_activity, scan_en and test_mode 0"

# Each partition copy draws the partition's own estimate through its pins,
# which the timing view does not give.
if {$level eq "l0tp_top"} {
  set file [open $::env(PART_POWER)]
  set text [read $file]
  close $file
  if {![regexp {total_w (\S+)} $text -> part_power] || ![string is double -strict $part_power] || $part_power <= 0} {
    miss "no partition power in $::env(PART_POWER)"
    verdict
  }
  foreach instance $partitions {
    if {[[ord::get_db_block] findInst $instance] eq "NULL"} {
      miss "no partition instance $instance"
      continue
    }
    set_pdnsim_inst_power -inst $instance -power $part_power
  }
  puts [format "partition copies: %.2f mW each" [expr {$part_power * 1e3}]]
}
report_power
lassign [sta::design_power [sta::cmd_scene]] internal switching leakage total
if {![string is double -strict $total] || $total <= 0} {
  miss "no power estimate"
  verdict
}
puts [format "power: %.2f mW (internal %.2f, switching %.2f, leakage %.3f)" [expr {$total * 1e3}] \
  [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}]]
set file [open $out/$level.power w]
puts $file "total_w $total"
close $file

# STATIC DROP
# Fed at the level's own supply pins, with the whole pin shape as source.
set supply 1.20
foreach net {VDD VSS} {
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $supply : 0.0}]
}
foreach net {VDD VSS} {
  set voltages $out/$level.[string tolower $net].csv
  file delete $voltages
  puts "rail $net"
  analyze_power_grid -net $net -voltage_file $voltages -source_type FULL
  if {![file isfile $voltages]} {
    miss "no voltages for $net"
  }
}

verdict
