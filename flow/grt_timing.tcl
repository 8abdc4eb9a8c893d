# TIMING ON GLOBAL ROUTES
# Parasitics from the global routes, after the flow's repair. Setup binds at
# the slow corner, and hold is read at each corner.
puts "grt wns [format %.3f [sta::worst_slack -max]]"
puts "grt tns [format %.3f [sta::total_negative_slack -max]]"
foreach corner {slow fast} {
  foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 1] {
    puts [format "grt hold %s %.3f at %s" $corner [get_property $path slack] \
      [get_full_name [get_property $path endpoint]]]
  }
}
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end
