# A standalone SDC with the reference register's late clock arrival added to
# every port delay, outputs included, as a bad input for the port slack check.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_liberty $::env(LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_db $::env(ODB_IN)
read_spef $::env(SPEF_IN)
set ::clock_tree_built 1
read_sdc $::env(SDC_IN)
write_sdc -no_timestamp $::env(SDC_OUT).raw

set in [open $::env(SDC_OUT).raw]
set out [open $::env(SDC_OUT) w]
set changed 0
while {[gets $in line] >= 0} {
  if {[regexp {^(set_(?:input|output)_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\](.*)$} $line -> command value middle pin rest]} {
    set arrival [get_property [get_pins $pin] arrival_max_rise]
    set line [format "%s %.4f %s%s" $command [expr {$value + $arrival}] $middle $rest]
    incr changed
  }
  puts $out $line
}
close $in
close $out
file delete $::env(SDC_OUT).raw
puts "wrote $::env(SDC_OUT) with $changed port delays moved by the late clock arrival"
