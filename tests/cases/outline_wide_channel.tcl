# A top layout whose first channel is 10 um wider than the final one
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_lef $::env(PART_LEF)
read_def $::env(DEF_IN)
set block [ord::get_db_block]
set shift [expr {10 * [$block getDbUnitsPerMicron]}]
foreach name {u_part1 u_part2 u_part3} {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + $shift}] $y
}
write_def $::env(DEF_OUT)
