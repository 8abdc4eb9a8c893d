lassign $argv top out_dir threads sdc blackbox
set files [lrange $argv 5 end]
set platform $::env(PLATFORM_DIR)

set_thread_count $threads

# LIBRARIES
# The slow corner sets the time unit, so it comes first and the macros last.
set dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_antennanp}
# The kit update bans these two gates, and each takes four or five
# instances to replace, so a netlist built from them could not take the
# update within 5% of its instances. They stay in the kit for every later step.
lappend dont_use sg13g2_a22oi_1 sg13g2_a221oi_1
read_liberty -dont_use $dont_use $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
foreach lib [split [string trim $::env(SYNTH_MACRO_LIBS)]] {
  read_liberty $lib
}

# Without the technology LEF the wire load model of the library is taken,
# which more than doubles the area of a block of this size.
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef

# REGISTERS
# Registers keep their names and polarity so that the RTL check and the
# equivalence proof can pair them with the source.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# SOURCES
set options {}
if {$blackbox ne "-"} {
  lappend options -blackbox $blackbox
}
foreach parameter [split [string trim $::env(SYNTH_PARAMETERS)]] {
  lappend options -parameter $parameter
}
read_rtl -top $top {*}$options {*}$files
read_sdc -read_dir /opt/signoff $sdc

# BUILD
synthesize

# REPORTS
report_results > $out_dir/synth.results.rpt
report_cell_usage -flat > $out_dir/synth.cells.rpt
report_checks -path_count 20 > $out_dir/synth.timing.rpt
report_design_area > $out_dir/synth.area.rpt

write_netlist $out_dir/synth.v
