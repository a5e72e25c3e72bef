LATENCY_NETLIST ?= $(BUILD)/final/$(DESIGN).v
LATENCY_DIR ?= $(dir $(LATENCY_NETLIST))latency
LATENCY_CORNER ?= slow
LATENCY_RUNS ?= $(shell python3 -c 'import json; print(" ".join(p.replace(" ", ",") for p in json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"] if p.split()[0] in ("+test=tones", "+test=workload")))' 2>/dev/null)
LATENCY_SPEC ?= doc/interface.rst
LATENCY_BENCH = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["bench"]["files"]))')
LATENCY_SDF = $(LATENCY_DIR)/$(DESIGN)_$(LATENCY_CORNER).sdf
LATENCY_CLOCK = $(LATENCY_DIR)/$(DESIGN)_$(LATENCY_CORNER).clock
LATENCY_SIM = poppy sim -f $(LATENCY_DIR)/files.f -DFUNCTIONAL --timescale 1ns/1ps --top $(SIM_TOP) --seed $(SIM_SEED) \
  --threads 2

# The timing checks only report, because a flop that samples another clock domain would otherwise turn
# unknown. The report of each run is checked instead.
LATENCY_DELAYS = $(if $(LATENCY_CORNER), \
  -sdf max:$(SIM_TOP).dut=$(LATENCY_SDF) -sdf_macro $(shell python3 -c 'import json; print(",".join(json.load(open("$(DESIGN_JSON)"))["macros"]))') \
  +no_notifier -tchk_report $(LATENCY_DIR)/runs/$$name.tchk.txt +clock_arrival_ns=$$(cat $(LATENCY_CLOCK)), -nospecify)

.PHONY: sim-latency

# The layout files are not prerequisites, so that a revision built elsewhere is simulated as it stands
# and never rebuilt here.
sim-latency:
	test -f $(LATENCY_NETLIST)
	rm -rf $(LATENCY_DIR)/runs
	mkdir -p $(LATENCY_DIR)/runs
	printf '%s\n' $(SCAN_MODELS) $(LATENCY_NETLIST) $(LATENCY_BENCH) > $(LATENCY_DIR)/files.f
	$(if $(LATENCY_CORNER),DB=$(basename $(LATENCY_NETLIST)).odb SDF_CORNER=$(LATENCY_CORNER) SDF=$(LATENCY_SDF) \
	  $(PNR) flow/sdf.tcl > $(LATENCY_DIR)/sdf.log 2>&1 || { tail -20 $(LATENCY_DIR)/sdf.log; exit 1; })
	$(if $(LATENCY_CORNER),test -s $(LATENCY_CLOCK) && grep '^clock arrival' $(LATENCY_DIR)/sdf.log)
	@for run in $(LATENCY_RUNS); do \
	  name=$$(echo $$run | tr -d '+' | tr '=,/' '-__'); \
	  while [ $$(jobs -r | wc -l) -ge 2 ]; do wait -n; done; \
	  echo "$$run: $(LATENCY_NETLIST)$(if $(LATENCY_CORNER), with delays of the $(LATENCY_CORNER) corner)"; \
	  { $(LATENCY_SIM) --cache $(LATENCY_DIR)/cache-$$name $(LATENCY_DELAYS) $$(echo $$run | tr ',' ' ') \
	      +period_ns=$(SIM_PERIOD_NS); echo "exit $$?"; } > $(LATENCY_DIR)/runs/$$name.log 2>&1 & \
	done; \
	wait
	python3 scripts/check_latency.py --spec $(LATENCY_SPEC) $(if $(LATENCY_CORNER),--timing-checks) $(LATENCY_DIR)/runs/*.log
