# SRAM CLOCK PINS OFF THE TREE
# The SRAMs' clock pins leave the clock net before the tree is built, so that
# the tree builder balances them with nothing. They are hung on an early
# point of the finished tree afterwards (sram_clock_attach.tcl).
set block [ord::get_db_block]
set ::sram_clock_pins {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name==RM_IHPSG13_1P_512x64_c2_bm_bist" *]] {
  if {![get_property $pin is_clock] || [get_property $pin clocks] eq ""} {
    continue
  }
  set inst [$block findInst [get_full_name [get_property $pin instance]]]
  set iterm [$inst findITerm [get_property [get_property $pin liberty_port] name]]
  set clock [get_name [lindex [get_property $pin clocks] 0]]
  lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [[$iterm getNet] getName] $clock]
  $iterm disconnect
}
utl::info FLW 930 "[llength $::sram_clock_pins] SRAM clock pins taken off the tree"
