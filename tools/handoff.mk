# HAND-OFF VIEWS
# What chip integration takes, from the ECO databases, written into
# build/handoff: the merged GDS of the top before and after the ECO, the
# partition's abstract and timing views at each corner, the final netlists,
# SPEF of each level at each corner and SDC of each level and mode, checked
# port by port against the committed constraints. The timing views of the
# ECO layouts read the kit update.
HANDOFF_DIR := build/handoff
HANDOFF_CORNERS := slow typ fast
HANDOFF_KIT := LIB_DIR=$(KIT_DIR)/lib RULES=$(KIT_DIR)/IHP_rcx_patterns.rules

# $(1) level, $(2) ECO database, $(3) more settings
define handoff_level
	for corner in $(HANDOFF_CORNERS); do \
	  FLOW_HOME=$(FLOW_HOME) LEVEL=$(1) CORNER=$$corner ODB_IN=$(2) OUT_DIR=$(HANDOFF_DIR)/spef $(HANDOFF_KIT) $(3) \
	    $(PNR) -threads $(THREADS) -exit flow/handoff_views.tcl > $(HANDOFF_DIR)/logs/$(1)_$$corner.log 2>&1 || { tail -20 $(HANDOFF_DIR)/logs/$(1)_$$corner.log; exit 1; }; \
	done
	for mode in func shift; do \
	  FLOW_HOME=$(FLOW_HOME) LEVEL=$(1) CORNER=slow MODE=$$mode SDC_DIR=constraints ODB_IN=$(2) OUT_DIR=$(HANDOFF_DIR)/sdc $(HANDOFF_KIT) $(3) \
	    $(PNR) -threads $(THREADS) -exit flow/handoff_views.tcl > $(HANDOFF_DIR)/logs/$(1)_$$mode.log 2>&1 || { tail -20 $(HANDOFF_DIR)/logs/$(1)_$$mode.log; exit 1; }; \
	  grep -E '^(clock arrival|output delays)' $(HANDOFF_DIR)/logs/$(1)_$$mode.log; \
	done
endef

# STANDALONE SDC AGAINST THE REFERENCE-PIN FORM
# laypnr times each level and mode at the slow corner twice on the ECO
# database and the written SPEF, once with the committed constraints and once
# with the written SDC, and the worst setup and hold slack at every port must
# agree within the tolerance. A port timed in one form only, a missing table
# or a session that fails is a miss.
HANDOFF_SDC_CASES := l0tp_part.func l0tp_part.shift l0tp_top.func l0tp_top.shift
HANDOFF_SDC_TOLERANCE_NS := 0.001
HANDOFF_SDC_CHECK := $(HANDOFF_DIR)/logs/sdc_check
handoff_database_l0tp_part := $(PART_DIR)/eco/final.odb
handoff_database_l0tp_top := $(TOP_DIR)/eco/final.odb
handoff_views_l0tp_top := PART_VIEWS=$(PART_DIR)/eco/l0tp_part

# $(1) output folder, $(2) level, $(3) mode, $(4) form, $(5) SDC
define handoff_port_slack
	mkdir -p $(1)
	FLOW_HOME=$(FLOW_HOME) LIB_DIR=$(KIT_DIR)/lib ODB_IN=$(handoff_database_$(2)) SPEF_IN=$(HANDOFF_DIR)/spef/$(2)_slow.spef \
	  SDC_IN=$(5) TABLE_OUT=$(1)/$(2).$(3).$(4).txt $(handoff_views_$(2)) \
	  $(PNR) -threads $(THREADS) -exit checks/port_slack.tcl > $(1)/$(2).$(3).$(4).log 2>&1 || { tail -20 $(1)/$(2).$(3).$(4).log; exit 1; }
endef

# $(1) output folder, $(2) level, $(3) mode
define handoff_slack_compare
	$(PYTHON) checks/compare_port_slack.py --title "$(2) $(3)" --tolerance-ns $(HANDOFF_SDC_TOLERANCE_NS) \
	  $(1)/$(2).$(3).reference.txt $(1)/$(2).$(3).standalone.txt > $(1)/$(2).$(3).rpt; \
	  status=$$?; cat $(1)/$(2).$(3).rpt; test $$status -eq 0
endef

.PHONY: check-handoff-sdc check-handoff-sdc-negative $(addprefix handoff-sdc-,$(HANDOFF_SDC_CASES))
check-handoff-sdc:
	rm -rf $(HANDOFF_SDC_CHECK)
	$(MAKE) --no-print-directory -k $(addprefix handoff-sdc-,$(HANDOFF_SDC_CASES)); status=$$?; \
	  passed=$$(cat $(HANDOFF_SDC_CHECK)/*.rpt 2>/dev/null | grep -c ': PASS, 0 misses$$'); \
	  echo "check-handoff-sdc: $$passed of $(words $(HANDOFF_SDC_CASES)) level modes agree"; \
	  [ $$status -eq 0 ] && [ $$passed -eq $(words $(HANDOFF_SDC_CASES)) ]

$(addprefix handoff-sdc-,$(HANDOFF_SDC_CASES)): handoff-sdc-%:
	$(call handoff_port_slack,$(HANDOFF_SDC_CHECK),$(basename $*),$(subst .,,$(suffix $*)),reference,constraints/$*.sdc)
	$(call handoff_port_slack,$(HANDOFF_SDC_CHECK),$(basename $*),$(subst .,,$(suffix $*)),standalone,$(HANDOFF_DIR)/sdc/$*.sdc)
	$(call handoff_slack_compare,$(HANDOFF_SDC_CHECK),$(basename $*),$(subst .,,$(suffix $*)))

# Must fail: the partition's functional SDC with the late clock arrival of
# its reference register added to every port delay, outputs included.
HANDOFF_SDC_NEGATIVE := $(HANDOFF_DIR)/logs/sdc_negative
check-handoff-sdc-negative:
	rm -rf $(HANDOFF_SDC_NEGATIVE)
	mkdir -p $(HANDOFF_SDC_NEGATIVE)
	FLOW_HOME=$(FLOW_HOME) LIB_DIR=$(KIT_DIR)/lib ODB_IN=$(handoff_database_l0tp_part) SPEF_IN=$(HANDOFF_DIR)/spef/l0tp_part_slow.spef \
	  SDC_IN=constraints/l0tp_part.func.sdc SDC_OUT=$(HANDOFF_SDC_NEGATIVE)/l0tp_part.func.added_arrival.sdc \
	  $(PNR) -threads $(THREADS) -exit tests/cases/handoff_sdc_added_arrival.tcl > $(HANDOFF_SDC_NEGATIVE)/added_arrival.log 2>&1 || { tail -20 $(HANDOFF_SDC_NEGATIVE)/added_arrival.log; exit 1; }
	tail -1 $(HANDOFF_SDC_NEGATIVE)/added_arrival.log
	$(call handoff_port_slack,$(HANDOFF_SDC_NEGATIVE),l0tp_part,func,reference,constraints/l0tp_part.func.sdc)
	$(call handoff_port_slack,$(HANDOFF_SDC_NEGATIVE),l0tp_part,func,standalone,$(HANDOFF_SDC_NEGATIVE)/l0tp_part.func.added_arrival.sdc)
	! { $(call handoff_slack_compare,$(HANDOFF_SDC_NEGATIVE),l0tp_part,func); }
	grep -q '^MISS .* difference' $(HANDOFF_SDC_NEGATIVE)/l0tp_part.func.rpt
	@echo "check-handoff-sdc-negative: the check failed on the added arrival"

.PHONY: handoff
handoff: eco-part eco-top flow/handoff_views.tcl flow/parasitics.tcl
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)/gds $(HANDOFF_DIR)/lef $(HANDOFF_DIR)/lib $(HANDOFF_DIR)/netlist $(HANDOFF_DIR)/spef $(HANDOFF_DIR)/sdc $(HANDOFF_DIR)/logs
	cp $(TOP_DIR)/final.gds $(HANDOFF_DIR)/gds/l0tp_top_before_eco.gds
	cp $(TOP_DIR)/eco/final.gds $(HANDOFF_DIR)/gds/l0tp_top.gds
	cp $(PART_DIR)/eco/final.gds $(HANDOFF_DIR)/gds/l0tp_part.gds
	cp $(PART_DIR)/eco/l0tp_part.lef $(HANDOFF_DIR)/lef/
	for corner in $(HANDOFF_CORNERS); do cp $(PART_DIR)/eco/l0tp_part_$$corner.lib $(HANDOFF_DIR)/lib/ || exit 1; done
	cp $(PART_DIR)/eco/final.v $(HANDOFF_DIR)/netlist/l0tp_part.v
	cp $(TOP_DIR)/eco/final.v $(HANDOFF_DIR)/netlist/l0tp_top.v
	$(call handoff_level,l0tp_part,$(PART_DIR)/eco/final.odb)
	$(call handoff_level,l0tp_top,$(TOP_DIR)/eco/final.odb,PART_VIEWS=$(PART_DIR)/eco/l0tp_part)
	$(MAKE) --no-print-directory check-handoff-sdc
	cd $(HANDOFF_DIR) && find . -type f ! -path './logs/*' | sort | xargs sha256sum > MANIFEST
	cat $(HANDOFF_DIR)/MANIFEST
