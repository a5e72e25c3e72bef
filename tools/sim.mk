SIM_TOP := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["bench"]["top"])' 2>/dev/null)
SIM_DIR := $(BUILD)/sim
comma := ,
SIM_SEED ?= 1
SIM_PERIOD_NS ?= 7.2727
SIM_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SIM_MODELS := $(SIM_SRAM)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  $(SIM_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(SIM_SRAM)/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
  $(SIM_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  tb/models/sg13g2_slgcp_1.v
SIM_SOURCES := $(shell python3 -c 'import json; d = json.load(open("$(DESIGN_JSON)")); print(" ".join(d["files"] + d["bench"]["files"]))' 2>/dev/null)
SIM_RUNS := $(shell python3 -c 'import json; print(" ".join(p.replace(" ", ",") for p in json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"]))' 2>/dev/null)
SIM := poppy sim -f $(SIM_DIR)/files.f -DFUNCTIONAL --timescale 1ns/1ps --top $(SIM_TOP) --seed $(SIM_SEED) \
  --threads 2 --cache $(SIM_DIR)/cache

.PHONY: sim sim-xcheck sim-pins

$(SIM_DIR)/files.f: $(DESIGN_JSON)
	mkdir -p $(@D)
	printf '%s\n' $(SIM_MODELS) $(SIM_SOURCES) > $@

# every run of the bench, named as design.json lists them
sim: $(SIM_DIR)/files.f
	@failed=0; \
	for run in $(SIM_RUNS); do \
	  log=$(SIM_DIR)/$$(echo $$run | tr -d '+' | tr '=,/' '-__').log; \
	  $(SIM) $$(echo $$run | tr ',' ' ') +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
	  echo "$$run: $${verdict:-no verdict} ($$log)"; \
	  case "$$verdict" in "BENCH PASS") ;; *) failed=1 ;; esac; \
	done; \
	exit $$failed

# a short run in four states, in which car_valid and reg_ack must be known once the resets have acted
SIM_XCHECK_RUN := $(filter +test=workload%,$(SIM_RUNS))

sim-xcheck: $(SIM_DIR)/files.f
	$(SIM) $(subst $(comma), ,$(SIM_XCHECK_RUN)) +samples=240 +period_ns=$(SIM_PERIOD_NS) > $(SIM_DIR)/xcheck.log 2>&1 \
	  || { tail -20 $(SIM_DIR)/xcheck.log; exit 1; }
	tail -1 $(SIM_DIR)/xcheck.log | grep -qx 'BENCH PASS'
	grep -E '^(FIGURE|BENCH)' $(SIM_DIR)/xcheck.log

# every run again with the macro pin checker bound into the block, which the bench itself may not do; a
# run passes on BENCH PASS with a clean exit, since the checker fails it by an error
PINS_DIR := $(SIM_DIR)/pins
SIM_PINS := poppy sim -f $(PINS_DIR)/files.f -DFUNCTIONAL --timescale 1ns/1ps --top $(SIM_TOP) --seed $(SIM_SEED) \
  --threads 2 --cache $(PINS_DIR)/cache

$(PINS_DIR)/files.f: $(SIM_DIR)/files.f tb/macro_pin_check.sv
	mkdir -p $(@D)
	cat $< > $@
	echo tb/macro_pin_check.sv >> $@

sim-pins: $(PINS_DIR)/files.f
	@failed=0; \
	for run in $(SIM_RUNS); do \
	  log=$(PINS_DIR)/$$(echo $$run | tr -d '+' | tr '=,/' '-__').log; \
	  $(SIM_PINS) $$(echo $$run | tr ',' ' ') +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; \
	  status=$$?; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
	  pins=$$(grep -m1 -E 'MACRO PINS FAIL|a pin changed' $$log); \
	  echo "$$run: $${verdict:-no verdict}, exit $$status$${pins:+, $$pins} ($$log)"; \
	  case "$$verdict:$$status" in "BENCH PASS:0") ;; *) failed=1 ;; esac; \
	done; \
	exit $$failed
