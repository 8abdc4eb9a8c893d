# FOUR-STATE SIMULATION
# Every run of the bench under Poppy, with the kit's SRAM model where it
# lies and the bench's own model of the clock gate cell.
POPPY := poppy
SIM_DIR := build/sim
SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
               $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
SIM_RTL := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('designs/l0tp_top.json'))['files']))")

.PHONY: sim
sim:
	mkdir -p $(SIM_DIR)
	status=0; n=0; \
	while read -r plusargs; do \
	  n=$$((n + 1)); \
	  log=$(SIM_DIR)/run$$n.log; \
	  seed=$$(echo "$$plusargs" | sed -n 's/.*+seed=\([0-9]*\).*/\1/p'); \
	  $(POPPY) sim +define+FUNCTIONAL $(SIM_RTL) $(SRAM_MODELS) -f tb/l0tp_tb.f --top l0tp_tb --seed $${seed:-1} $$plusargs +period_ns=8 > $$log 2>&1; \
	  rc=$$?; last=$$(grep -E 'BENCH (PASS|FAIL)' $$log | tail -n 1); \
	  echo "$$plusargs: exit $$rc, $${last:-no verdict}"; \
	  if [ $$rc -ne 0 ] || [ "$$last" != "BENCH PASS" ]; then status=1; fi; \
	done < tb/runs.txt; \
	exit $$status
