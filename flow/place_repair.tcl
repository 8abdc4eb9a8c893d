# SETUP REPAIR AT PLACEMENT
# The stock flow repairs setup only after the clock tree. A first repair on
# the placed wires brings the long paths across the partition into reach
# before the tree, and the placement is legalized again after it. Hold waits
# for the built tree, since ideal clocks give it no meaning here.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.0 -repair_tns 100 -verbose
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
