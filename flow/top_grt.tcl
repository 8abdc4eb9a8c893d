# GLOBAL ROUTE AFTER REPAIR
# The flow routes the nets of its repair and hold buffers incrementally, in
# a few passes, which left overflow around the new buffers in the strip's
# lower half. Every net is routed once more here, so that the guides that
# detailed routing follows come from one whole negotiation.
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_post_reroute.rpt \
  {*}$::env(GLOBAL_ROUTE_ARGS)
write_guides $::env(RESULTS_DIR)/route.guide
estimate_parasitics -global_routing

source [file join [file dirname [info script]] grt_timing.tcl]
