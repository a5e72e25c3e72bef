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

# Lockstep of this revision's RTL against revision 4's, which is copied with every module and package renamed
# so that both compile in one simulation. Both take one set of clocks and inputs, and every output is compared
# in every cycle of its clock. A run with one simulation thread keeps a second thread for its own work, so two
# seeds run side by side to stay within four threads.
LOCKSTEP_DIR := $(BUILD)/lockstep
# revision 4's sources in a folder of the run's own, so that no other revision's build is copied again
LOCKSTEP_REFERENCE := $(LOCKSTEP_DIR)/revision4
LOCKSTEP_PREFIX := rev4_
LOCKSTEP_SEEDS ?= 1 2 3 4
LOCKSTEP_JOBS ?= 2
LOCKSTEP_PLUSARGS ?=
LOCKSTEP_PLANT_PORT ?= car_index
LOCKSTEP_PLANT_SEED ?= 1
LOCKSTEP_PLANT_CLOCK ?= clk_core
LOCKSTEP_PLANT_RESET ?= rst_core_n
LOCKSTEP_GRADE = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
LOCKSTEP_SIM = poppy sim -f $(1) -DFUNCTIONAL --timescale 1ns/1ps --top lockstep_tb --threads 1 \
  --build-threads 1 +period_ns=$(SIM_PERIOD_NS) +case_list=$(LOCKSTEP_DIR)/cases.txt $(LOCKSTEP_PLUSARGS)

# The low-power derivative has a bench of its own, with the episodes that its load enables need and a
# compare of each changed bank in its readers' cycles, and its planted fault is a patch on its RTL.
LOWPOWER := $(filter lp lp1,$(REVISION))
LOCKSTEP_TB := $(if $(LOWPOWER),lowpower/lockstep_tb.sv,grade/lockstep_tb.sv)
LOCKSTEP_PLANT_PATCH ?= lowpower/planted_enable.patch
LOCKSTEP_VERDICTS := PASS|FAIL|STUCK$(if $(LOWPOWER),|SHORT)

.PHONY: sim-lockstep sim-lockstep-planted lockstep-reference

lockstep-reference:
	env -u BUILD -u NETLIST -u SDC $(MAKE) REVISION=absc BUILD=$(LOCKSTEP_REFERENCE) source
	python3 scripts/lockstep_copy.py prefix --design $(LOCKSTEP_REFERENCE)/design.json --prefix $(LOCKSTEP_PREFIX) \
	  --output $(LOCKSTEP_DIR)/reference
	find tests/cases -name config.hex -printf '%h\n' | sort > $(LOCKSTEP_DIR)/cases.txt

sim-lockstep: lockstep-reference $(DESIGN_JSON) $(if $(LOWPOWER),lowpower/bank_compare.svh)
	printf '%s\n' $(SIM_MODELS) > $(LOCKSTEP_DIR)/files.f
	cat $(LOCKSTEP_DIR)/reference/files.f >> $(LOCKSTEP_DIR)/files.f
	printf '%s\n' $(LOCKSTEP_GRADE) $(LOCKSTEP_TB) >> $(LOCKSTEP_DIR)/files.f
	@failed=0; \
	for seed in $(LOCKSTEP_SEEDS); do \
	  while [ $$(jobs -r | wc -l) -ge $(LOCKSTEP_JOBS) ]; do wait -n; done; \
	  { $(call LOCKSTEP_SIM,$(LOCKSTEP_DIR)/files.f) --cache $(LOCKSTEP_DIR)/cache-$$seed +seed=$$seed; echo "exit $$?"; } \
	    > $(LOCKSTEP_DIR)/seed-$$seed.log 2>&1 & \
	done; \
	wait; \
	for seed in $(LOCKSTEP_SEEDS); do \
	  log=$(LOCKSTEP_DIR)/seed-$$seed.log; \
	  verdict=$$(grep -E '^LOCKSTEP ($(LOCKSTEP_VERDICTS))' $$log | tail -1); \
	  echo "seed $$seed: $$(tail -1 $$log), $${verdict:-no verdict} ($$log)"; \
	  tail -2 $$log | head -1 | grep -q '^LOCKSTEP PASS' && tail -1 $$log | grep -qx 'exit 0' || failed=1; \
	done; \
	exit $$failed

ifneq ($(LOWPOWER),)
# The derivative's RTL is copied with one enable fault planted by a patch, and the lockstep must fail on a
# port or a bank.
sim-lockstep-planted: lockstep-reference $(DESIGN_JSON) $(LOCKSTEP_PLANT_PATCH) lowpower/bank_compare.svh
	python3 scripts/lockstep_copy.py patch --design $(DESIGN_JSON) --root $(BUILD)/source \
	  --patch $(LOCKSTEP_PLANT_PATCH) --output $(LOCKSTEP_DIR)/planted
	printf '%s\n' $(SIM_MODELS) > $(LOCKSTEP_DIR)/planted.f
	cat $(LOCKSTEP_DIR)/reference/files.f $(LOCKSTEP_DIR)/planted/files.f >> $(LOCKSTEP_DIR)/planted.f
	echo $(LOCKSTEP_TB) >> $(LOCKSTEP_DIR)/planted.f
	@log=$(LOCKSTEP_DIR)/planted/seed-$(LOCKSTEP_PLANT_SEED).log; \
	$(call LOCKSTEP_SIM,$(LOCKSTEP_DIR)/planted.f) --cache $(LOCKSTEP_DIR)/planted/cache \
	  +seed=$(LOCKSTEP_PLANT_SEED) > $$log 2>&1; \
	status=$$?; \
	verdict=$$(grep -m1 -E '^LOCKSTEP ($(LOCKSTEP_VERDICTS))' $$log); \
	echo "planted $(LOCKSTEP_PLANT_PATCH): exit $$status, $${verdict:-no verdict} ($$log)"; \
	[ $$status -ne 0 ] && echo "$$verdict" | grep -qE '^LOCKSTEP FAIL [^ ]+ differs '
else
# The grade's RTL is copied with one output delayed by a cycle, and the lockstep must fail on that port.
sim-lockstep-planted: lockstep-reference $(DESIGN_JSON)
	python3 scripts/lockstep_copy.py plant --design $(DESIGN_JSON) --port $(LOCKSTEP_PLANT_PORT) \
	  --clock $(LOCKSTEP_PLANT_CLOCK) --reset $(LOCKSTEP_PLANT_RESET) --output $(LOCKSTEP_DIR)/planted
	printf '%s\n' $(SIM_MODELS) > $(LOCKSTEP_DIR)/planted.f
	cat $(LOCKSTEP_DIR)/reference/files.f $(LOCKSTEP_DIR)/planted/files.f >> $(LOCKSTEP_DIR)/planted.f
	echo grade/lockstep_tb.sv >> $(LOCKSTEP_DIR)/planted.f
	@log=$(LOCKSTEP_DIR)/planted/seed-$(LOCKSTEP_PLANT_SEED).log; \
	$(call LOCKSTEP_SIM,$(LOCKSTEP_DIR)/planted.f) --cache $(LOCKSTEP_DIR)/planted/cache \
	  +seed=$(LOCKSTEP_PLANT_SEED) > $$log 2>&1; \
	status=$$?; \
	verdict=$$(grep -m1 -E '^LOCKSTEP (PASS|FAIL|STUCK)' $$log); \
	echo "planted $(LOCKSTEP_PLANT_PORT): exit $$status, $${verdict:-no verdict} ($$log)"; \
	[ $$status -ne 0 ] && echo "$$verdict" | grep -q '^LOCKSTEP FAIL $(LOCKSTEP_PLANT_PORT) '
endif

# A restart followed by a frame marker in the next cycle, judged against a twin instance without that marker, and
# COEF writes around a BIST window, each cut by a core reset of one cycle. There is one run per test. A test passes
# on BENCH PASS with a clean exit, because an assertion of the RTL fails the run by an error.
RESTART_RESET_DIR := $(SIM_DIR)/restart_reset
RESTART_RESET_TESTS := marker_after_restart coef_write_reset bist_entry_running
SIM_RESTART_RESET := poppy sim -f $(RESTART_RESET_DIR)/files.f -DFUNCTIONAL --timescale 1ns/1ps --top restart_reset_tb \
  --seed $(SIM_SEED) --threads 2 --cache $(RESTART_RESET_DIR)/cache

.PHONY: sim-restart-reset

$(RESTART_RESET_DIR)/files.f: $(SIM_DIR)/files.f tb/restart_reset_tb.sv
	mkdir -p $(@D)
	cat $< > $@
	echo tb/restart_reset_tb.sv >> $@

sim-restart-reset: $(RESTART_RESET_DIR)/files.f
	@failed=0; \
	for test in $(RESTART_RESET_TESTS); do \
	  log=$(RESTART_RESET_DIR)/$$test.log; \
	  start=$$(date +%s%N); \
	  $(SIM_RESTART_RESET) +test=$$test +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; \
	  status=$$?; \
	  milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
	  assertion=$$(grep -m1 -E 'AssertFail' $$log); \
	  case "$$verdict:$$status" in "BENCH PASS:0") result=PASS ;; *) result=FAIL; failed=1 ;; esac; \
	  echo "$$test: $$result ($${verdict:-no verdict}, exit $$status$${assertion:+, $$assertion}, $$milliseconds ms, $$log)"; \
	done; \
	exit $$failed
