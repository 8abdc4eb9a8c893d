# KIT UPDATE ECO SETTINGS
# The banned delay cell becomes the next shorter one, whose footprint is
# narrower, so it takes the old place. The hold repair then restores what it
# loses. The banned AOI cells have no other drive and become gate networks
# in flow/eco.tcl.
ECO_SWAP := sg13g2_dlygate4sd3_1:sg13g2_dlygate4sd2_1
ECO_DONT_USE := sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_a22oi_1 sg13g2_a221oi_1 sg13g2_dlygate4sd3_1
ECO_FILL_CELLS := sg13g2_fill_1 sg13g2_fill_2
ECO_LIMIT_PERCENT := 5

# The repair times the slow and fast corners on the extracted capacitance
# scaled as sign-off scales it. On the nominal wires the top's first ECO
# showed +0.49 ns, and sign-off -0.11 ns on a clock gate's enable across the
# strip and six nets up to 313 fF against 300.
ECO_SLOW_CAP_SCALE := 1.12
ECO_FAST_CAP_SCALE := 0.88

# Margins: the routed hold repair's, a small setup margin now that the
# repair sees sign-off's capacitance, and percent on slew and capacitance
# limits for nets that the repair buffers
PART_ECO_HOLD_MARGIN_NS := 0.05
PART_ECO_SETUP_MARGIN_NS := 0.05
PART_ECO_LINK_HOLD_EXTRA_NS := 0.0
TOP_ECO_HOLD_MARGIN_NS := 0.05
TOP_ECO_SETUP_MARGIN_NS := 0.05
ECO_DRV_MARGIN := 10

# Nets that sign-off reads over a limit that this timer misses get a
# buffer halfway, as name:master pairs. The present layout needs none.
TOP_ECO_SPLIT :=
