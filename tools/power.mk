POWER_DIR := $(BUILD)/power
POWER_NETLIST ?= $(BUILD)/final/$(DESIGN).v
POWER_RUN = $(subst $(comma), ,$(filter +test=workload%,$(SIM_RUNS)))
POWER_BENCH = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["bench"]["files"]))')
POWER_LIBERTY := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
POWER_MACRO_LIBERTY := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib
POWER_WINDOWS := whole before streaming
POWER_SPEF ?= $(wildcard $(BUILD)/views/$(DESIGN)_typ.spef)

# The simulator writes its activity under a root scope of its own, above the bench.
POWER_SAIF_SCOPE = TOP/$(SIM_TOP)/dut

# The netlist runs without delays, with the cells modelled from the typical Liberty and the clock gate
# from the bench's model, which the Liberty gives as a state table. The harness writes the whole run's
# activity and, in a second file, the activity up to the clk_core edge at which the block takes its first
# frame marker. The streaming window is the difference of the two.
POWER_VERILATE = poppy verilate --cc --exe --build -j 4 --threads 1 --timing --trace-saif --trace-underscore \
  --prefix Vbench --top-module $(SIM_TOP) -o bench -DFUNCTIONAL --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --x-initial unique --x-assign unique

.PHONY: power-phases

# The layout files are not prerequisites, so that a released layout is measured as it stands and never
# rebuilt here.
power-phases:
	test -f $(POWER_NETLIST) -a -f $(BUILD)/final/$(DESIGN).def
	rm -rf $(POWER_DIR)
	mkdir -p $(POWER_DIR)
	python3 scripts/cell_models.py --liberty $(POWER_LIBERTY) --netlist $(POWER_NETLIST) \
	  --external sg13g2_slgcp_1 --output $(POWER_DIR)/cells.sv
	$(POWER_VERILATE) --Mdir $(POWER_DIR)/obj $(POWER_DIR)/cells.sv $(SIM_MODELS) $(POWER_NETLIST) $(POWER_BENCH) \
	  scripts/power_phase.sv tools/power_saif.cpp > $(POWER_DIR)/build.log 2>&1 || { tail -20 $(POWER_DIR)/build.log; exit 1; }
	$(POWER_DIR)/obj/bench $(POWER_RUN) +period_ns=$(SIM_PERIOD_NS) +power_whole=$(POWER_DIR)/whole.saif \
	  +power_before=$(POWER_DIR)/before.saif > $(POWER_DIR)/run.log 2>&1 || { tail -20 $(POWER_DIR)/run.log; exit 1; }
	grep -qx 'BENCH PASS' $(POWER_DIR)/run.log
	{ echo "$(POWER_RUN) +period_ns=$(SIM_PERIOD_NS) on $(POWER_NETLIST)"; \
	  grep -E 'aligned in cycle|^POWER streaming' $(POWER_DIR)/run.log; } | tee $(POWER_DIR)/phases.txt
	python3 scripts/saif_window.py --whole $(POWER_DIR)/whole.saif --first $(POWER_DIR)/before.saif \
	  --output $(POWER_DIR)/streaming.saif
	BUILD=$(BUILD) POWER_DIR=$(POWER_DIR) POWER_WINDOWS="$(POWER_WINDOWS)" POWER_SAIF_SCOPE=$(POWER_SAIF_SCOPE) \
	  POWER_SPEF=$(POWER_SPEF) $(OPENROAD) -threads 2 flow/power.tcl > $(POWER_DIR)/power.log 2>&1 \
	  || { tail -20 $(POWER_DIR)/power.log; exit 1; }
	grep '^parasitics' $(POWER_DIR)/power.log | tee -a $(POWER_DIR)/phases.txt
	python3 scripts/power_breakdown.py $(foreach window,$(POWER_WINDOWS),$(window)=$(POWER_DIR)/$(window).instances.tsv) \
	  --netlist $(POWER_NETLIST) --liberty $(POWER_LIBERTY) $(addprefix --liberty ,$(POWER_MACRO_LIBERTY)) \
	  > $(POWER_DIR)/breakdown.txt
	sed '/^Power by unit and category/,$$d' $(POWER_DIR)/breakdown.txt
