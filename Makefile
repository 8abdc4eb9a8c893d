include tools/flow.mk
include tools/equiv.mk

.DEFAULT_GOAL := place

# PARTITION
.PHONY: synth-part floorplan-part place-part check-part timing-part abstract-part cts-part grt-part route-part
synth-part: $(PART_DIR)/synth.v
floorplan-part: $(PART_DIR)/floorplan.def
place-part: $(PART_DIR)/placed.def
check-part: $(PART_DIR)/check_floorplan.rpt
timing-part: $(PART_DIR)/placed_timing.rpt
abstract-part: $(PART_DIR)/l0tp_part.lef
cts-part: $(PART_DIR)/cts.def
grt-part: $(PART_DIR)/grt.def
route-part: $(PART_DIR)/routed.def

# TOP
.PHONY: synth-top floorplan-top place-top check-top timing-top cts-top grt-top
synth-top: $(TOP_DIR)/synth.v
floorplan-top: $(TOP_DIR)/floorplan.def
place-top: $(TOP_DIR)/placed.def
check-top: $(TOP_DIR)/check_floorplan.rpt
timing-top: $(TOP_DIR)/placed_timing.rpt
cts-top: $(TOP_DIR)/cts.def
grt-top: $(TOP_DIR)/grt.def

# BOTH LEVELS
# The two syntheses are independent and run side by side on four threads each.
.PHONY: synth place pictures
synth:
	$(MAKE) -j2 THREADS=4 synth-part synth-top

# The top is made in a make of its own once the partition's views exist, so
# that its synthesis reads the partition's timing view.
place:
	$(MAKE) check-part timing-part abstract-part
	$(MAKE) check-top timing-top

pictures: doc/images/l0tp_part_placed.png doc/images/l0tp_top_placed.png

# MODEL
.PHONY: model
model:
	$(MAKE) -C model

# SIGNOFF
# The clock tree, routing and final stages are not in the flow yet, so this
# target builds what exists and then fails.
.PHONY: signoff
signoff:
	$(MAKE) place
	@echo "signoff: clock tree, routing and final stages are missing from the flow"
	@exit 1
