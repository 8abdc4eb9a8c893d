# TOOLS
SYNTH := gatesyn
PNR := /usr/local/bin/laypnr
PICTURE := openroad
PYTHON := $(or $(PYTHON_EXE),python3)
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
export PLATFORM_DIR

# One level alone takes all eight threads, two levels side by side four each.
THREADS ?= 8

FLOW_DIR := build/flow
PART_DIR := $(FLOW_DIR)/l0tp_part
TOP_DIR := $(FLOW_DIR)/l0tp_top

# SOURCES
COMMON_RTL := rtl/common/l0tp_pkg.sv $(filter-out rtl/common/l0tp_pkg.sv,$(sort $(wildcard rtl/common/*.sv)))
PART_RTL := $(COMMON_RTL) $(sort $(wildcard rtl/part/*.sv))
TOP_RTL := $(COMMON_RTL) $(sort $(wildcard rtl/top/*.sv)) rtl/part/l0tp_part.sv
PART_SDC ?= constraints/l0tp_part.sdc
# The partition builds at the RTL's own TRACK_SLOTS. A value given to make
# overrides it for a trial.
TRACK_SLOTS ?=
PART_PARAMETERS := $(if $(TRACK_SLOTS),TRACK_SLOTS=$(TRACK_SLOTS))
TOP_SDC ?= constraints/l0tp_top.sdc

# CONTENT STAMPS
# A stamp holds the hash of a stage's inputs and settings and is rewritten
# only when that hash changes, so that make redoes a stage on new content
# and never on a new date alone.
define content_stamp
$(1): FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.files
	@{ cat $$@.files; echo '$(3)'; } | sha256sum > $$@.new
	@rm -f $$@.files
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

.PHONY: FORCE
FORCE:

PART_FLOW := flow/l0tp_part/config.mk flow/tracks.tcl flow/route_layers.tcl flow/cell_report.py flow/place_repair.tcl
TOP_FLOW := flow/l0tp_top/config.mk flow/layer_rc.tcl flow/tracks.tcl flow/route_layers.tcl flow/top_route_layers.tcl flow/cell_report.py flow/place_repair.tcl

$(eval $(call content_stamp,$(PART_DIR)/synth.stamp,tools/synth.tcl $(PART_RTL) $(PART_SDC),$(SYNTH) $(PART_PARAMETERS)))
$(eval $(call content_stamp,$(PART_DIR)/floorplan.stamp,$(PART_FLOW) flow/outline.py flow/part_floorplan.tcl flow/part_pdn.tcl flow/scan_insert.tcl $(PART_SDC),floorplan))
$(eval $(call content_stamp,$(PART_DIR)/place.stamp,$(PART_FLOW) flow/scan_stitch.tcl,place))
$(eval $(call content_stamp,$(PART_DIR)/cts.stamp,$(PART_FLOW) flow/sram_clock_detach.tcl flow/sram_clock_attach.tcl flow/cts_report.tcl $(PART_SDC),cts))
$(eval $(call content_stamp,$(PART_DIR)/grt.stamp,$(PART_FLOW) flow/port_diodes.tcl flow/grt_timing.tcl,grt))
$(eval $(call content_stamp,$(PART_DIR)/route.stamp,$(PART_FLOW) flow/routed_timing.tcl flow/parasitics.tcl,route))
$(eval $(call content_stamp,$(PART_DIR)/hold.stamp,$(PART_FLOW) flow/route_hold.tcl flow/routed_timing.tcl flow/parasitics.tcl $(PART_SDC),hold))
$(eval $(call content_stamp,$(PART_DIR)/final.stamp,$(PART_FLOW),final))
$(eval $(call content_stamp,$(TOP_DIR)/synth.stamp,tools/synth.tcl $(TOP_RTL) $(TOP_SDC) $(wildcard $(PART_DIR)/l0tp_part_slow.lib),$(SYNTH)))
$(eval $(call content_stamp,$(TOP_DIR)/floorplan.stamp,$(TOP_FLOW) flow/outline.py flow/top_floorplan.tcl flow/top_pdn.tcl flow/scan_insert.tcl $(TOP_SDC) $(PART_DIR)/l0tp_part.lef,floorplan))
$(eval $(call content_stamp,$(TOP_DIR)/place.stamp,$(TOP_FLOW) flow/scan_stitch.tcl flow/top_place.tcl,place))
$(eval $(call content_stamp,$(TOP_DIR)/cts.stamp,$(TOP_FLOW) flow/sram_clock_detach.tcl flow/sram_clock_attach.tcl flow/cts_report.tcl $(TOP_SDC),cts))
$(eval $(call content_stamp,$(TOP_DIR)/grt.stamp,$(TOP_FLOW) flow/top_pre_grt.tcl flow/partition_diodes.tcl flow/top_grt.tcl flow/grt_timing.tcl,grt))
$(eval $(call content_stamp,$(TOP_DIR)/route.stamp,$(TOP_FLOW) flow/top_routed_timing.tcl flow/parasitics.tcl,route))
$(eval $(call content_stamp,$(TOP_DIR)/hold.stamp,$(TOP_FLOW) flow/route_hold.tcl flow/top_routed_timing.tcl flow/parasitics.tcl $(TOP_SDC),hold))
$(eval $(call content_stamp,$(TOP_DIR)/final.stamp,$(TOP_FLOW) flow/top_final.tcl flow/top_routed_timing.tcl flow/parasitics.tcl $(wildcard $(PART_DIR)/final.gds),final))

# SYNTHESIS
# The top takes the partition as a black box, timed by the partition's own
# view once one has been written from its layout.
$(PART_DIR)/synth.v: $(PART_DIR)/synth.stamp
	SYNTH_PARAMETERS="$(PART_PARAMETERS)" SYNTH_MACRO_LIBS= $(SYNTH) tools/synth.tcl l0tp_part $(@D) $(THREADS) $(PART_SDC) - $(PART_RTL) > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }
	grep -E 'FLOW-04[0-2]' $(@D)/synth.log | tee $(@D)/synth.summary.rpt
	$(PYTHON) flow/cell_report.py $@ | tee $(@D)/synth.cell_report.rpt

$(TOP_DIR)/synth.v: $(TOP_DIR)/synth.stamp
	SYNTH_PARAMETERS= SYNTH_MACRO_LIBS="$(wildcard $(PART_DIR)/l0tp_part_slow.lib)" $(SYNTH) tools/synth.tcl l0tp_top $(@D) $(THREADS) $(TOP_SDC) l0tp_part $(TOP_RTL) > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }
	grep -E 'FLOW-04[0-2]' $(@D)/synth.log | tee $(@D)/synth.summary.rpt
	$(PYTHON) flow/cell_report.py $@ | tee $(@D)/synth.cell_report.rpt

# LAYOUT
# The flow reads our netlist as its synthesis result. Naming both results
# with -o keeps make from redoing synthesis on their dates. The flow's own
# make runs one job at a time, since its floorplan steps race under -j.
orfs_results = $(CURDIR)/$(1)/orfs/results/ihp-sg13g2/$(2)/base
orfs_reports = $(CURDIR)/$(1)/orfs/reports/ihp-sg13g2/$(2)/base
orfs_make = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(2)/config.mk WORK_HOME=$(CURDIR)/$(1)/orfs \
  OPENROAD_EXE=$(PNR) NUM_CORES=$(THREADS) \
  -o $(call orfs_results,$(1),$(2))/1_2_yosys.v -o $(call orfs_results,$(1),$(2))/1_2_yosys.sdc

# $(1) level folder, $(2) design, $(3) odb, $(4) view stem
define save_views
	cp $(call orfs_results,$(1),$(2))/$(3) $(1)/$(4).odb
	ODB_IN=$(1)/$(4).odb DEF_OUT=$(1)/$(4).def $(PNR) -exit flow/write_def.tcl > $(1)/$(4).def.log 2>&1 || { tail -20 $(1)/$(4).def.log; exit 1; }
	$(PYTHON) flow/cell_report.py $(1)/$(4).def | tee $(1)/$(4).cell_report.rpt
endef

# $(1) level folder, $(2) design, $(3) SDC
define start_layout
	mkdir -p $(call orfs_results,$(1),$(2))
	rm -f $(call orfs_results,$(1),$(2))/[1-6]_*
	cp $(1)/synth.v $(call orfs_results,$(1),$(2))/1_2_yosys.v
	echo 'source $(CURDIR)/$(3)' > $(call orfs_results,$(1),$(2))/1_2_yosys.sdc
endef

LEFS := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef

$(PART_DIR)/floorplan.def: $(PART_DIR)/synth.v $(PART_DIR)/floorplan.stamp
	$(PYTHON) flow/outline.py l0tp_part $(PART_DIR)/synth.v $(PART_DIR)/outline.mk $(LEFS)
	$(call start_layout,$(PART_DIR),l0tp_part,$(PART_SDC))
	SDC_FILE=$(CURDIR)/$(PART_SDC) $(call orfs_make,$(PART_DIR),l0tp_part) floorplan > $(PART_DIR)/floorplan.log 2>&1 || { tail -40 $(PART_DIR)/floorplan.log; exit 1; }
	$(call save_views,$(PART_DIR),l0tp_part,2_floorplan.odb,floorplan)

$(PART_DIR)/placed.def: $(PART_DIR)/floorplan.def $(PART_DIR)/place.stamp
	rm -f $(call orfs_results,$(PART_DIR),l0tp_part)/3_*
	SDC_FILE=$(CURDIR)/$(PART_SDC) $(call orfs_make,$(PART_DIR),l0tp_part) place > $(PART_DIR)/place.log 2>&1 || { tail -40 $(PART_DIR)/place.log; exit 1; }
	$(call save_views,$(PART_DIR),l0tp_part,3_place.odb,placed)

# The partition's views come from its final layout, so that they carry the
# routed tree's insertion delay and the top's tree can balance it.
$(PART_DIR)/l0tp_part.lef: $(PART_DIR)/final.def flow/part_abstract.tcl flow/parasitics.tcl
	for corner in slow typ fast; do \
	  CORNER=$$corner ODB_IN=$(PART_DIR)/final.odb SDC_IN=$(PART_SDC) OUT_DIR=$(PART_DIR) \
	    $(PNR) -exit flow/part_abstract.tcl > $(PART_DIR)/abstract_$$corner.log 2>&1 || { tail -20 $(PART_DIR)/abstract_$$corner.log; exit 1; }; \
	done

$(TOP_DIR)/floorplan.def: $(TOP_DIR)/synth.v $(TOP_DIR)/floorplan.stamp $(PART_DIR)/l0tp_part.lef
	$(PYTHON) flow/outline.py l0tp_top $(TOP_DIR)/synth.v $(TOP_DIR)/outline.mk $(LEFS) $(PART_DIR)/l0tp_part.lef
	$(call start_layout,$(TOP_DIR),l0tp_top,$(TOP_SDC))
	SDC_FILE=$(CURDIR)/$(TOP_SDC) $(call orfs_make,$(TOP_DIR),l0tp_top) floorplan > $(TOP_DIR)/floorplan.log 2>&1 || { tail -40 $(TOP_DIR)/floorplan.log; exit 1; }
	$(call save_views,$(TOP_DIR),l0tp_top,2_floorplan.odb,floorplan)

$(TOP_DIR)/placed.def: $(TOP_DIR)/floorplan.def $(TOP_DIR)/place.stamp
	rm -f $(call orfs_results,$(TOP_DIR),l0tp_top)/3_*
	SDC_FILE=$(CURDIR)/$(TOP_SDC) $(call orfs_make,$(TOP_DIR),l0tp_top) place > $(TOP_DIR)/place.log 2>&1 || { tail -40 $(TOP_DIR)/place.log; exit 1; }
	$(call save_views,$(TOP_DIR),l0tp_top,3_place.odb,placed)

# CLOCK TREE, GLOBAL AND DETAILED ROUTE
# Each stage starts from the saved result of the one before, with the flow's
# do- targets, which check no dates: the stamps above decide when it reruns.
# $(1) level folder, $(2) design, $(3) SDC, $(4) results removed, $(5) flow targets, $(6) log
define layout_stage
	rm -f $(addprefix $(call orfs_results,$(1),$(2))/,$(4))
	SDC_FILE=$(CURDIR)/$(3) $(call orfs_make,$(1),$(2)) $(5) > $(1)/$(6).log 2>&1 || { tail -40 $(1)/$(6).log; exit 1; }
endef

# $(1) level folder, $(2) design, $(3) SDC, $(4) extra LEFs, $(5) stem of extra timing views
define cts_report
	for corner in slow fast; do \
	  CORNER=$$corner ODB_IN=$(1)/cts.odb SDC_IN=$(3) EXTRA_LEFS="$(4)" EXTRA_VIEWS="$(5)" \
	    $(PNR) -exit flow/cts_report.tcl > $(1)/cts_$$corner.rpt 2>&1 || { tail -20 $(1)/cts_$$corner.rpt; exit 1; }; \
	  grep -E '^(corner|wns|tns|worst hold|clock|sram|partition|cells|utilization)' $(1)/cts_$$corner.rpt || exit 1; \
	done
endef

$(PART_DIR)/cts.def: $(PART_DIR)/placed.def $(PART_DIR)/cts.stamp
	$(call layout_stage,$(PART_DIR),l0tp_part,$(PART_SDC),4_* 5_* 6_*,do-cts,cts)
	$(call save_views,$(PART_DIR),l0tp_part,4_cts.odb,cts)
	$(call cts_report,$(PART_DIR),l0tp_part,$(PART_SDC))

$(TOP_DIR)/cts.def: $(TOP_DIR)/placed.def $(TOP_DIR)/cts.stamp
	$(call layout_stage,$(TOP_DIR),l0tp_top,$(TOP_SDC),4_* 5_* 6_*,do-cts,cts)
	$(call save_views,$(TOP_DIR),l0tp_top,4_cts.odb,cts)
	$(call cts_report,$(TOP_DIR),l0tp_top,$(TOP_SDC),$(PART_DIR)/l0tp_part.lef,$(PART_DIR)/l0tp_part)

# $(1) level folder, $(2) design, $(3) last congestion report, if not the
# flow's own
# The flow writes a congestion report after its last incremental route
# where edges still overflow, so a missing report counts none.
define grt_report
	sed -n '/Final congestion report/,/Total wirelength/p' $(1)/grt.log > $(1)/grt_overflow.rpt
	grep -E 'GRT-0752|GRT-9011' $(1)/grt.log >> $(1)/grt_overflow.rpt || true
	last=$(call orfs_reports,$(1),$(2))/$(or $(3),congestion_post_recover_power.rpt); \
	  edges=$$(if [ -f $$last ]; then grep -c 'violation type' $$last; else echo 0; fi); \
	  echo "overflowing gcell edges after repair: $$edges" >> $(1)/grt_overflow.rpt
	grep -q '^Total' $(1)/grt_overflow.rpt
	grep -E '^grt ' $(1)/grt.log >> $(1)/grt_overflow.rpt
	grep -E '^(grt |Total|overflowing|\[INFO GRT-9011)' $(1)/grt_overflow.rpt
endef

$(PART_DIR)/grt.def: $(PART_DIR)/cts.def $(PART_DIR)/grt.stamp
	rm -f $(call orfs_reports,$(PART_DIR),l0tp_part)/congestion*.rpt
	$(call layout_stage,$(PART_DIR),l0tp_part,$(PART_SDC),5_* 6_*,do-5_1_grt,grt)
	$(call save_views,$(PART_DIR),l0tp_part,5_1_grt.odb,grt)
	$(call grt_report,$(PART_DIR),l0tp_part)

$(TOP_DIR)/grt.def: $(TOP_DIR)/cts.def $(TOP_DIR)/grt.stamp
	rm -f $(call orfs_reports,$(TOP_DIR),l0tp_top)/congestion*.rpt
	$(call layout_stage,$(TOP_DIR),l0tp_top,$(TOP_SDC),5_* 6_*,do-5_1_grt,grt)
	$(call save_views,$(TOP_DIR),l0tp_top,5_1_grt.odb,grt)
	$(call grt_report,$(TOP_DIR),l0tp_top,congestion_post_reroute.rpt)

$(PART_DIR)/routed.def: $(PART_DIR)/grt.def $(PART_DIR)/route.stamp
	$(call layout_stage,$(PART_DIR),l0tp_part,$(PART_SDC),5_2_* 5_3_* 5_route* 6_*,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,route)
	$(call save_views,$(PART_DIR),l0tp_part,5_route.odb,routed)
	grep -E 'Number of violations' $(PART_DIR)/route.log > $(PART_DIR)/route_violations.rpt
	tail -3 $(PART_DIR)/route_violations.rpt
	for corner in slow fast; do \
	  CORNER=$$corner ODB_IN=$(PART_DIR)/routed.odb SDC_IN=$(PART_SDC) \
	    $(PNR) -exit flow/routed_timing.tcl > $(PART_DIR)/routed_$$corner.rpt 2>&1 || { tail -20 $(PART_DIR)/routed_$$corner.rpt; exit 1; }; \
	  grep -E '^(corner|wns|tns|worst hold)' $(PART_DIR)/routed_$$corner.rpt || exit 1; \
	done

# HOLD REPAIR ON THE ROUTED WIRES
# Our repair (flow/route_hold.tcl) takes the place of the flow's fill step
# and writes 6_1_fill.odb, with the fill cells placed again. The flow's run
# target pipes its log, so the result file tells whether the step passed.
$(PART_DIR)/hold.def: $(PART_DIR)/routed.def $(PART_DIR)/hold.stamp
	rm -f $(call orfs_results,$(PART_DIR),l0tp_part)/6_*
	SDC_FILE=$(CURDIR)/$(PART_SDC) $(call orfs_make,$(PART_DIR),l0tp_part) RUN_SCRIPT=$(CURDIR)/flow/route_hold.tcl RUN_LOG_NAME_STEM=6_0_hold run > $(PART_DIR)/hold.log 2>&1; \
	  test -f $(call orfs_results,$(PART_DIR),l0tp_part)/6_1_fill.odb || { tail -40 $(PART_DIR)/hold.log; exit 1; }
	grep -E '^(routed|repaired) |FLW-096[0-2]|ANT-0002|Number of violations' $(PART_DIR)/hold.log > $(PART_DIR)/hold_summary.rpt
	cat $(PART_DIR)/hold_summary.rpt
	$(call save_views,$(PART_DIR),l0tp_part,6_1_fill.odb,hold)
	for corner in slow fast; do \
	  CORNER=$$corner ODB_IN=$(PART_DIR)/hold.odb SDC_IN=$(PART_SDC) \
	    $(PNR) -exit flow/routed_timing.tcl > $(PART_DIR)/hold_$$corner.rpt 2>&1 || { tail -20 $(PART_DIR)/hold_$$corner.rpt; exit 1; }; \
	  grep -E '^(corner|wns|tns|worst hold)' $(PART_DIR)/hold_$$corner.rpt || exit 1; \
	done

# FINAL STAGE
# The flow's report step writes the final database, DEF, netlist and SPEF
# and runs its IR analysis. The GDS is streamed from that DEF with the
# SRAM's layout merged in, so the sign-off reads that DEF beside it.
$(PART_DIR)/final.def: $(PART_DIR)/hold.def $(PART_DIR)/final.stamp
	$(call layout_stage,$(PART_DIR),l0tp_part,$(PART_SDC),6_1_fill.sdc 6_final.* 6_1_merged.*,do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds,final)
	cp $(call orfs_results,$(PART_DIR),l0tp_part)/6_final.odb $(PART_DIR)/final.odb
	cp $(call orfs_results,$(PART_DIR),l0tp_part)/6_final.v $(PART_DIR)/final.v
	cp $(call orfs_results,$(PART_DIR),l0tp_part)/6_final.gds $(PART_DIR)/final.gds
	cp $(call orfs_results,$(PART_DIR),l0tp_part)/6_final.def $(PART_DIR)/final.def
	$(PYTHON) flow/cell_report.py $(PART_DIR)/final.def | tee $(PART_DIR)/final.cell_report.rpt

# TOP ROUTE, HOLD REPAIR AND FINAL STAGE
# As in the partition, with the partitions timed by their views and their
# final GDS merged into the top's.
# $(1) layout stem
define top_timing
	for corner in slow fast; do \
	  CORNER=$$corner ODB_IN=$(TOP_DIR)/$(1).odb SDC_IN=$(TOP_SDC) PART_VIEWS=$(PART_DIR)/l0tp_part \
	    $(PNR) -exit flow/top_routed_timing.tcl > $(TOP_DIR)/$(1)_$$corner.rpt 2>&1 || { tail -20 $(TOP_DIR)/$(1)_$$corner.rpt; exit 1; }; \
	  grep -E '^(corner|wns|tns|worst hold)' $(TOP_DIR)/$(1)_$$corner.rpt || exit 1; \
	done
endef

$(TOP_DIR)/routed.def: $(TOP_DIR)/grt.def $(TOP_DIR)/route.stamp
	$(call layout_stage,$(TOP_DIR),l0tp_top,$(TOP_SDC),5_2_* 5_3_* 5_route* 6_*,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,route)
	$(call save_views,$(TOP_DIR),l0tp_top,5_route.odb,routed)
	grep -E 'Number of violations' $(TOP_DIR)/route.log > $(TOP_DIR)/route_violations.rpt
	tail -3 $(TOP_DIR)/route_violations.rpt
	$(call top_timing,routed)

$(TOP_DIR)/hold.def: $(TOP_DIR)/routed.def $(TOP_DIR)/hold.stamp
	rm -f $(call orfs_results,$(TOP_DIR),l0tp_top)/6_*
	SDC_FILE=$(CURDIR)/$(TOP_SDC) $(call orfs_make,$(TOP_DIR),l0tp_top) RUN_SCRIPT=$(CURDIR)/flow/route_hold.tcl RUN_LOG_NAME_STEM=6_0_hold run > $(TOP_DIR)/hold.log 2>&1; \
	  test -f $(call orfs_results,$(TOP_DIR),l0tp_top)/6_1_fill.odb || { tail -40 $(TOP_DIR)/hold.log; exit 1; }
	grep -E '^(routed|repaired) |FLW-096[0-2]|ANT-0002|Number of violations' $(TOP_DIR)/hold.log > $(TOP_DIR)/hold_summary.rpt
	cat $(TOP_DIR)/hold_summary.rpt
	$(call save_views,$(TOP_DIR),l0tp_top,6_1_fill.odb,hold)
	$(call top_timing,hold)

$(TOP_DIR)/final.def: $(TOP_DIR)/hold.def $(TOP_DIR)/final.stamp $(PART_DIR)/final.gds
	$(call layout_stage,$(TOP_DIR),l0tp_top,$(TOP_SDC),6_1_fill.sdc 6_final.* 6_1_merged.*,do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds,final)
	cp $(call orfs_results,$(TOP_DIR),l0tp_top)/6_final.odb $(TOP_DIR)/final.odb
	cp $(call orfs_results,$(TOP_DIR),l0tp_top)/6_final.v $(TOP_DIR)/final.v
	cp $(call orfs_results,$(TOP_DIR),l0tp_top)/6_final.gds $(TOP_DIR)/final.gds
	cp $(call orfs_results,$(TOP_DIR),l0tp_top)/6_final.def $(TOP_DIR)/final.def
	$(PYTHON) flow/cell_report.py $(TOP_DIR)/final.def | tee $(TOP_DIR)/final.cell_report.rpt
	$(call top_timing,final)

# RESET ASSERTION PATH
# core_rst_n to trig_valid through the clears, on the final top at each corner.
.PHONY: reset-path-top
reset-path-top: $(TOP_DIR)/reset_path.rpt

$(TOP_DIR)/reset_path.rpt: $(TOP_DIR)/final.def flow/reset_path_timing.tcl flow/parasitics.tcl
	for corner in slow fast; do \
	  CORNER=$$corner ODB_IN=$(TOP_DIR)/final.odb SDC_IN=constraints/l0tp_top.func.sdc PART_VIEWS=$(PART_DIR)/l0tp_part \
	    OUT_DIR=$(TOP_DIR)/reset_path_$$corner $(PNR) -exit flow/reset_path_timing.tcl > $(TOP_DIR)/reset_path_$$corner.rpt 2>&1 || { tail -20 $(TOP_DIR)/reset_path_$$corner.rpt; exit 1; }; \
	done
	grep -h -E '^(corner|reset path)' $(TOP_DIR)/reset_path_slow.rpt $(TOP_DIR)/reset_path_fast.rpt | tee $@

# FLOORPLAN CHECK
# $(1) level folder, $(2) design
define check_floorplan
	LEVEL=$(2) DEF_IN=$(1)/placed.def $(PNR) -exit flow/check_floorplan.tcl > $(1)/check_floorplan.rpt.new 2>&1; \
	  status=$$?; cat $(1)/check_floorplan.rpt.new; \
	  if [ $$status -eq 0 ] && grep -q '^floorplan check: PASS' $(1)/check_floorplan.rpt.new; then mv $(1)/check_floorplan.rpt.new $(1)/check_floorplan.rpt; else exit 1; fi
endef

$(PART_DIR)/check_floorplan.rpt: $(PART_DIR)/placed.def flow/check_floorplan.tcl
	$(call check_floorplan,$(PART_DIR),l0tp_part)

$(TOP_DIR)/check_floorplan.rpt: $(TOP_DIR)/placed.def flow/check_floorplan.tcl
	$(call check_floorplan,$(TOP_DIR),l0tp_top)

# TIMING AT PLACEMENT
# $(1) level folder, $(2) design, $(3) SDC
define placed_timing
	ODB_IN=$(1)/placed.odb SDC_IN=$(3) EXTRA_LIBS="$(4)" $(PNR) -exit flow/placed_timing.tcl > $(1)/placed_timing.rpt 2>&1 || { tail -20 $(1)/placed_timing.rpt; exit 1; }
	grep -E '^(wns|tns|worst hold)' $(1)/placed_timing.rpt
endef

$(PART_DIR)/placed_timing.rpt: $(PART_DIR)/placed.def flow/placed_timing.tcl
	$(call placed_timing,$(PART_DIR),l0tp_part,$(PART_SDC))

$(TOP_DIR)/placed_timing.rpt: $(TOP_DIR)/placed.def flow/placed_timing.tcl
	$(call placed_timing,$(TOP_DIR),l0tp_top,$(TOP_SDC),$(PART_DIR)/l0tp_part_slow.lib)

# PICTURES
doc/images/l0tp_part_final.png: $(PART_DIR)/final.def flow/picture.tcl
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen DEF_IN=$< PNG_OUT=$@ $(PICTURE) -no_splash -exit flow/picture.tcl > $(PART_DIR)/picture_final.log 2>&1 || { tail -20 $(PART_DIR)/picture_final.log; exit 1; }

doc/images/l0tp_top_final.png: $(TOP_DIR)/final.def flow/picture.tcl
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen DEF_IN=$< PNG_OUT=$@ EXTRA_LEFS=$(PART_DIR)/l0tp_part.lef $(PICTURE) -no_splash -exit flow/picture.tcl > $(TOP_DIR)/picture_final.log 2>&1 || { tail -20 $(TOP_DIR)/picture_final.log; exit 1; }

doc/images/l0tp_top_eco.png: $(TOP_DIR)/eco/final.def flow/picture.tcl
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen DEF_IN=$< PNG_OUT=$@ EXTRA_LEFS=$(PART_DIR)/eco/l0tp_part.lef $(PICTURE) -no_splash -exit flow/picture.tcl > $(TOP_DIR)/eco/picture.log 2>&1 || { tail -20 $(TOP_DIR)/eco/picture.log; exit 1; }

doc/images/%_placed.png: $(FLOW_DIR)/%/placed.def flow/picture.tcl
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen DEF_IN=$< PNG_OUT=$@ EXTRA_LEFS="$(if $(findstring l0tp_top,$@),$(PART_DIR)/l0tp_part.lef)" $(PICTURE) -no_splash -exit flow/picture.tcl > $(<D)/picture.log 2>&1 || { tail -20 $(<D)/picture.log; exit 1; }
