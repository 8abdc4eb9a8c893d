# A top layout whose first channel is 10 um wider than the final one, and
# whose second is 10 um narrower
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_lef $::env(PART_LEF)
read_def $::env(DEF_IN)
set block [ord::get_db_block]
set shift [expr {10 * [$block getDbUnitsPerMicron]}]
foreach name {u_part1} {
  set inst [$block findInst $name]
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + $shift}] $y
  $inst setPlacementStatus $status
}
write_def $::env(DEF_OUT)
