# EQUIVALENCE
# Each level's last netlist from the flow is proved against its RTL. The
# stage is the final layout of each level.
EQUIV := eqcheck
EQUIV_STAGE ?= final
EQUIV_DIR := build/equiv
EQUIV_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib

# eqcheck refuses a path through a symbolic link and inputs in its working
# folder, and build/ is a link. Each proof runs in the real folder of its
# level with its inputs one folder below. Only exit 0 passes, so exit 2 (no
# answer within budget_wall_s) fails like a difference.
# $(1) design, $(2) level folder, $(3) options of the reference, $(4) RTL, $(5) job
define equiv_level
	rm -rf $(EQUIV_DIR)/$(1)
	mkdir -p $(EQUIV_DIR)/$(1)/in
	$(SYNTH) ref --top $(1) $(3) $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	  --findings $(EQUIV_DIR)/$(1)/in/ref.findings -o $(EQUIV_DIR)/$(1)/in/ref.v $(4) \
	  > $(EQUIV_DIR)/$(1)/ref.log 2>&1 || { tail -20 $(EQUIV_DIR)/$(1)/ref.log; exit 1; }
	ODB_IN=$(2)/$(EQUIV_STAGE).odb NETLIST_OUT=$(EQUIV_DIR)/$(1)/$(EQUIV_STAGE).v EQUIV_OUT=$(EQUIV_DIR)/$(1)/in/net.v \
	  $(PNR) -exit tools/equiv_netlist.tcl > $(EQUIV_DIR)/$(1)/netlist.log 2>&1 || { tail -20 $(EQUIV_DIR)/$(1)/netlist.log; exit 1; }
	sed 's|@PLATFORM_DIR@|$(realpath $(PLATFORM_DIR))|g' $(5) > $(EQUIV_DIR)/$(1)/job.yaml
	folder=$$(realpath $(EQUIV_DIR)/$(1)) && cd "$$folder" && { $(EQUIV) --config job.yaml > eqcheck.out 2>&1; echo $$? > eqcheck.exit; }
	grep 'Verdict:' $(EQUIV_DIR)/$(1)/eqcheck.out || tail -20 $(EQUIV_DIR)/$(1)/eqcheck.out
	test "$$(cat $(EQUIV_DIR)/$(1)/eqcheck.exit)" = 0 && grep -q 'Verdict: EQUIVALENT (exit 0)' $(EQUIV_DIR)/$(1)/eqcheck.out
endef

# The partition's reference takes the parameters that its layout was built with.
.PHONY: equiv-part equiv-top
equiv-part: $(PART_DIR)/$(EQUIV_STAGE).def tools/equiv_part.yaml
	$(call equiv_level,l0tp_part,$(PART_DIR),$(addprefix -G ,$(PART_PARAMETERS)),$(PART_RTL),tools/equiv_part.yaml)

# The top's reference takes the partition as a black box, compared at its
# pins, which the partition's own proof covers.
equiv-top: $(TOP_DIR)/$(EQUIV_STAGE).def tools/equiv_top.yaml
	$(call equiv_level,l0tp_top,$(TOP_DIR),--blackbox l0tp_part,$(TOP_RTL),tools/equiv_top.yaml)
