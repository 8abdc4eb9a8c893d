include tools/flow.mk
include tools/equiv.mk
include tools/sim.mk
include checks/checks.mk

.DEFAULT_GOAL := place

# PARTITION
.PHONY: synth-part floorplan-part place-part check-part timing-part abstract-part cts-part grt-part route-part hold-part final-part
synth-part: $(PART_DIR)/synth.v
floorplan-part: $(PART_DIR)/floorplan.def
place-part: $(PART_DIR)/placed.def
check-part: $(PART_DIR)/check_floorplan.rpt
timing-part: $(PART_DIR)/placed_timing.rpt
abstract-part: $(PART_DIR)/l0tp_part.lef
cts-part: $(PART_DIR)/cts.def
grt-part: $(PART_DIR)/grt.def
route-part: $(PART_DIR)/routed.def
hold-part: $(PART_DIR)/hold.def
final-part: $(PART_DIR)/final.def

# TOP
.PHONY: synth-top floorplan-top place-top check-top timing-top cts-top grt-top route-top hold-top final-top
synth-top: $(TOP_DIR)/synth.v
floorplan-top: $(TOP_DIR)/floorplan.def
place-top: $(TOP_DIR)/placed.def
check-top: $(TOP_DIR)/check_floorplan.rpt
timing-top: $(TOP_DIR)/placed_timing.rpt
cts-top: $(TOP_DIR)/cts.def
grt-top: $(TOP_DIR)/grt.def
route-top: $(TOP_DIR)/routed.def
hold-top: $(TOP_DIR)/hold.def
final-top: $(TOP_DIR)/final.def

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
# Every level from its RTL to GDS, the kit-update ECO of each level, the
# sign-off command in full on each level and each ECO, partition first, then
# the project's own checks. It passes only when every run gives SIGNOFF PASS
# and every own check passes. A run that ends OPEN, with all of its failures
# listed in signoff/pending, still fails here. The top's whole run waits for
# the partition's, whose report its levels, DRC and LVS checks read, and the
# ECO runs wait for the first ones. The own checks that need no sign-off
# output run beside the partition's run.
SIGNOFF_JOBS ?= 8
SIGNOFF_DIR := build/signoff
OWN_LAYOUT_CHECKS := check-scan-part check-scan-top check-reset check-reset-layout check-outline check-antenna-strict check-kit-update
OWN_SIGNOFF_CHECKS := check-flat-timing check-ir-split
OWN_CHECKS := $(OWN_LAYOUT_CHECKS) $(OWN_SIGNOFF_CHECKS)

# $(1) configuration name
define signoff_level
	mkdir -p $(SIGNOFF_DIR)
	signoff run signoff/$(1).toml -j $(SIGNOFF_JOBS) > $(SIGNOFF_DIR)/$(1).log 2>&1; status=$$?; \
	  verdict=$$(tail -n 1 $(SIGNOFF_DIR)/$(1).log); echo "$(1): exit $$status, $$verdict"; \
	  echo "$$verdict" | grep -Eq '^SIGNOFF PASS'
endef

.PHONY: signoff signoff-layouts signoff-runs signoff-part signoff-top signoff-part-eco signoff-top-eco signoff-top-drc-extra
signoff:
	$(MAKE) signoff-layouts
	$(MAKE) -k -j2 signoff-runs own-layout-checks; runs=$$?; \
	  $(MAKE) -k $(OWN_SIGNOFF_CHECKS); own=$$?; \
	  echo "signoff: sign-off runs and layout checks exit $$runs, checks on sign-off's extraction exit $$own"; \
	  [ $$runs -eq 0 ] && [ $$own -eq 0 ]

signoff-layouts:
	$(MAKE) THREADS=$(SIGNOFF_JOBS) final-part abstract-part
	$(MAKE) THREADS=$(SIGNOFF_JOBS) final-top
	$(MAKE) THREADS=$(SIGNOFF_JOBS) eco-part eco-top

# A top's DRC, LVS, power, IR and levels read its partition's whole run, so
# the partitions' runs end before the tops' start.
signoff-runs:
	$(MAKE) -k -j2 signoff-part signoff-part-eco; parts=$$?; \
	  $(MAKE) -k -j2 signoff-top signoff-top-eco; tops=$$?; \
	  [ $$parts -eq 0 ] && [ $$tops -eq 0 ]

.PHONY: own-layout-checks
own-layout-checks:
	$(MAKE) -k $(OWN_LAYOUT_CHECKS)

signoff-part:
	$(call signoff_level,l0tp_part)

# The tops' whole runs take the kit's main DRC rules, as a release of over
# 10,000 cells does, and the extra rules run apart.
signoff-top:
	$(call signoff_level,l0tp_top_main_decks)

signoff-part-eco:
	$(call signoff_level,l0tp_part_eco)

signoff-top-eco:
	$(call signoff_level,l0tp_top_eco_main_decks)

# The top's DRC with the kit's extra rules, alone, as the whole run takes it
# (a release of over 10,000 cells leaves the extra rules out). It ran for over
# two hours on the top, and needs the partition's whole run.
signoff-top-drc-extra:
	mkdir -p $(SIGNOFF_DIR)
	signoff run signoff/l0tp_top.toml --only drc -j 4 --out $(SIGNOFF_DIR)/l0tp_top_drc_extra > $(SIGNOFF_DIR)/l0tp_top_drc_extra.log 2>&1; \
	  tail -n 1 $(SIGNOFF_DIR)/l0tp_top_drc_extra.log; grep -q '^PASS  drc' $(SIGNOFF_DIR)/l0tp_top_drc_extra.log

# KIT UPDATE
# The late kit update is built from the installed kit into the build folder:
# Liberty without the banned cells at every corner that the flow and the
# sign-off read, and the router's layer RC and the extraction rules with the
# raised wire capacitance.
KIT_DIR := build/kit_update
KIT_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
KIT_LIBERTY := $(foreach corner,$(KIT_CORNERS),$(PLATFORM_DIR)/lib/sg13g2_stdcell_$(corner).lib)
KIT_RULES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
KIT_SOURCES := --liberty $(KIT_LIBERTY) --layer-rc $(PLATFORM_DIR)/setRC.tcl --rules $(KIT_RULES) \
  --tech-lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef

.PHONY: kit-update check-kit-update check-kit-update-negative
kit-update: $(KIT_DIR)/update.rpt

$(KIT_DIR)/update.rpt: kit/update_kit.py kit/liberty.py
	rm -rf $(KIT_DIR)
	mkdir -p $(KIT_DIR)
	$(PYTHON) kit/update_kit.py $(KIT_SOURCES) --flow-rules $(PLATFORM_DIR)/rcx_patterns.rules --out $(KIT_DIR) > $@.new
	mv $@.new $@
	cat $@

check-kit-update: $(KIT_DIR)/update.rpt kit/check_kit_update.py
	$(PYTHON) kit/check_kit_update.py $(KIT_SOURCES) --update $(KIT_DIR) > $(KIT_DIR)/check.rpt; \
	  status=$$?; cat $(KIT_DIR)/check.rpt; exit $$status

# Must fail on each of three broken copies of the update: a Liberty file
# that keeps the banned cells, Metal3 without its raised capacitance in the
# router's RC, and extraction rules as installed.
KIT_BAD_DIR := build/kit_update_bad
check-kit-update-negative: $(KIT_DIR)/update.rpt kit/check_kit_update.py
	for fault in liberty layer_rc rules; do \
	  rm -rf $(KIT_BAD_DIR)/$$fault; mkdir -p $(KIT_BAD_DIR); cp -r $(KIT_DIR) $(KIT_BAD_DIR)/$$fault; \
	  case $$fault in \
	    liberty) cp $(word 1,$(KIT_LIBERTY)) $(KIT_BAD_DIR)/$$fault/lib/ ;; \
	    layer_rc) sed -i "s/^set_layer_rc -layer Metal3 .*/$$(grep 'layer Metal3 ' $(PLATFORM_DIR)/setRC.tcl)/" $(KIT_BAD_DIR)/$$fault/setRC.tcl ;; \
	    rules) cp $(KIT_RULES) $(KIT_BAD_DIR)/$$fault/ ;; \
	  esac; \
	  if $(PYTHON) kit/check_kit_update.py $(KIT_SOURCES) --update $(KIT_BAD_DIR)/$$fault > $(KIT_BAD_DIR)/$$fault.rpt; then \
	    echo "check-kit-update-negative: $$fault passed the check"; exit 1; \
	  fi; \
	  grep -m3 -E '^(MISMATCH|kit update check)' $(KIT_BAD_DIR)/$$fault.rpt; \
	  grep -q '^kit update check: FAIL' $(KIT_BAD_DIR)/$$fault.rpt || exit 1; \
	done
	@echo "check-kit-update-negative: the check failed on every broken copy"

# KIT UPDATE ECO
# Each level's ECO starts from its signed-off final layout, the partition
# first, since the top reads the partition's new views and GDS.
include tools/eco.mk
include tools/handoff.mk

.PHONY: eco-part eco-top check-eco-count-negative
eco-part: $(PART_DIR)/eco/eco_timing.rpt $(PART_DIR)/eco/l0tp_part.lef

eco-top: $(TOP_DIR)/eco/eco_timing.rpt

# Must fail: the signed-off partition against itself keeps every banned cell.
check-eco-count-negative: $(KIT_DIR)/update.rpt
	! $(PYTHON) flow/eco_count.py $(PART_DIR)/final.def $(PART_DIR)/final.def --banned $(KIT_DIR)/banned.txt

# CONTINUOUS INTEGRATION
# Three branches run side by side within 15 cores: the function checks of
# each level on five cores each, and the layout branch on five. That branch
# builds both levels to their final layouts, then runs the floorplan checks,
# the flow gates, the four-state bench runs, the early sign-off of each level
# and the equivalence proofs, two at a time.
CI_FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants
CI_FUNCTION_JOBS ?= 5
CI_FLOW_TARGET ?= place final-top
CI_FLOW_THREADS ?= 5
CI_LAYOUT_JOBS ?= 2
CI_EARLY_JOBS ?= 2
CI_DIR := build/ci

# A run passes on exit 0 with a last line of PASS, PARTIAL or OPEN. The
# sign-off command gives these two only while every failure stands in
# signoff/pending, and exit 1 on FAIL. A run that ends on no verdict fails.
# $(1) configuration, $(2) output folder, $(3) options, $(4) cores
define signoff_check
	mkdir -p $(CI_DIR)
	signoff run $(1) $(3) -j $(4) --out $(2) > $(2).log 2>&1; status=$$?; \
	  verdict=$$(tail -n 1 $(2).log); echo "$(notdir $(2)): exit $$status, $$verdict"; \
	  if [ $$status -ne 0 ] || ! echo "$$verdict" | grep -Eq '^SIGNOFF (PASS|PARTIAL|OPEN) '; then tail -n 40 $(2).log; exit 1; fi
endef

.PHONY: ci ci-part-function ci-top-function ci-layout ci-part-early ci-top-early
ci:
	rm -rf $(CI_DIR)
	$(MAKE) -k -j3 --output-sync=target ci-part-function ci-top-function ci-layout
	@echo "ci: every step passed"

ci-part-function:
	$(call signoff_check,signoff/l0tp_part.toml,$(CI_DIR)/part_function,--only $(CI_FUNCTION_CHECKS),$(CI_FUNCTION_JOBS))

ci-top-function:
	$(call signoff_check,signoff/l0tp_top.toml,$(CI_DIR)/top_function,--only $(CI_FUNCTION_CHECKS),$(CI_FUNCTION_JOBS))

ci-layout:
	$(MAKE) -j1 THREADS=$(CI_FLOW_THREADS) $(CI_FLOW_TARGET)
	$(MAKE) -k -j$(CI_LAYOUT_JOBS) THREADS=$(CI_FLOW_THREADS) check-part check-top gate-part gate-top gate-bad-input sim ci-part-early ci-top-early equiv-part equiv-top

# FLOW GATES
# Negative slack, router violations and overflow of the last stage that CI
# builds fail unless signoff/pending lists them under the gate's key.
.PHONY: gate-part gate-top gate-bad-input
gate-part:
	$(PYTHON) flow/flow_gate.py --pending signoff/pending --level part --timing $(PART_DIR)/hold_slow.rpt $(PART_DIR)/hold_fast.rpt --router $(PART_DIR)/hold_summary.rpt

gate-top:
	$(PYTHON) flow/flow_gate.py --pending signoff/pending --level top --overflow $(TOP_DIR)/grt_overflow.rpt --timing $(TOP_DIR)/hold_slow.rpt $(TOP_DIR)/hold_fast.rpt --router $(TOP_DIR)/hold_summary.rpt

# Must fail: the partition's routed reports against an empty pending list
gate-bad-input:
	mkdir -p $(CI_DIR)
	: > $(CI_DIR)/empty_pending
	! $(PYTHON) flow/flow_gate.py --pending $(CI_DIR)/empty_pending --level part --timing tests/cases/flow_gate_negative_slack.rpt

ci-part-early: $(PART_DIR)/placed.def
	$(call signoff_check,signoff/l0tp_part.toml,$(CI_DIR)/l0tp_part_early,--early $<,$(CI_EARLY_JOBS))

ci-top-early: $(TOP_DIR)/placed.def
	$(call signoff_check,signoff/l0tp_top.toml,$(CI_DIR)/l0tp_top_early,--early $<,$(CI_EARLY_JOBS))
