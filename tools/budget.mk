# Planned saving of the low-power derivative's banks: a probe bound into revision 4's RTL counts, in the
# locked bench's workload run, the cycles in which each bank would load, and the sizes come from the
# derivative's synthesized netlist.
BUDGET_DIR := build/power-budget
BUDGET_CLOCK_PIN_UW ?= 5.9

.PHONY: power-budget

power-budget: lowpower/budget_probe.sv scripts/power_budget.py scripts/gated_banks.py
	env -u BUILD -u NETLIST -u SDC $(MAKE) REVISION=absc BUILD=$(BUDGET_DIR)/revision4 source
	env -u BUILD -u NETLIST -u SDC $(MAKE) REVISION=lp synth
	python3 -c 'import json; d = json.load(open("$(BUDGET_DIR)/revision4/design.json")); \
	  print("\n".join(d["files"] + d["bench"]["files"]))' > $(BUDGET_DIR)/sources.f
	printf '%s\n' $(SIM_MODELS) | cat - $(BUDGET_DIR)/sources.f > $(BUDGET_DIR)/files.f
	echo lowpower/budget_probe.sv >> $(BUDGET_DIR)/files.f
	poppy sim -f $(BUDGET_DIR)/files.f -DFUNCTIONAL --timescale 1ns/1ps --top newent_dmx_tb --seed 1 --threads 2 \
	  --cache $(BUDGET_DIR)/cache +test=workload +cases=tests/cases/revision2 +period_ns=7.2727 \
	  > $(BUDGET_DIR)/workload.log 2>&1 || { tail -20 $(BUDGET_DIR)/workload.log; exit 1; }
	tail -1 $(BUDGET_DIR)/workload.log | grep -qx 'BENCH PASS' || grep -qx 'BENCH PASS' $(BUDGET_DIR)/workload.log
	python3 scripts/gated_banks.py --netlist build/$(DESIGN)_lp/synth/$(DESIGN).v > $(BUDGET_DIR)/banks.txt
	python3 scripts/power_budget.py --probe $(BUDGET_DIR)/workload.log --banks $(BUDGET_DIR)/banks.txt \
	  --clock-pin-uw $(BUDGET_CLOCK_PIN_UW) | tee $(BUDGET_DIR)/budget.txt
