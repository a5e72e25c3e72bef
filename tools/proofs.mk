# speed grade units against revision 4's
# eqcheck takes no RTL as its second design, so each unit goes through the grade's netlist of it, which
# both revisions' RTL must match. The engine runs are kept apart because none was decided in its budget.
PROOF_FOLDER := build/proofs-f160
PROOF_REFERENCE := $(PROOF_FOLDER)/absc
PROOF_GRADE := $(PROOF_FOLDER)/f160
GRADE_PROOFS ?= rescale_e1 rescale_e4 shift idft6 idft4 lane_e1 lane_e4
GRADE_ENGINE_PROOFS ?= e1 e1_front e2 e3 e2_hybrid
PROOF_BUDGET_S ?= 600
export PROOF_BUDGET_S

.PHONY: grade-proofs grade-proofs-source grade-proofs-units grade-proofs-engines grade-lane-exhaustive grade-proofs-planted

grade-proofs-source:
	test "$(REVISION)" = f160 || { echo "grade-proofs compares the grade, REVISION=f160"; exit 1; }
	env -u BUILD -u NETLIST -u SDC $(MAKE) REVISION=absc BUILD=$(PROOF_REFERENCE) source
	env -u BUILD -u NETLIST -u SDC $(MAKE) REVISION=f160 BUILD=$(PROOF_GRADE) source

grade-proofs-units: grade-proofs-source
	rm -f $(PROOF_FOLDER)/units/summary.txt
	mkdir -p $(PROOF_FOLDER)/units
	tools/grade_proofs.sh $(PROOF_FOLDER)/units $(PROOF_REFERENCE)/source/rtl $(PROOF_GRADE)/source/rtl $(GRADE_PROOFS)

grade-proofs-engines: grade-proofs-source
	rm -f $(PROOF_FOLDER)/engines/summary.txt
	mkdir -p $(PROOF_FOLDER)/engines
	tools/grade_proofs.sh $(PROOF_FOLDER)/engines $(PROOF_REFERENCE)/source/rtl $(PROOF_GRADE)/source/rtl $(GRADE_ENGINE_PROOFS)

# every sample against every coefficient, revision 4's lane beside the grade's
LANE_DIR := $(PROOF_FOLDER)/lane
LANE_SIM = poppy sim -f $(1)/files.f --timescale 1ns/1ps --top lane_exhaustive_tb --seed 1 --threads 1 --cache $(1)/cache

grade-lane-exhaustive: grade-proofs-source
	mkdir -p $(LANE_DIR)
	sed 's/^module dmx_lane\b/module rev4_dmx_lane/' $(PROOF_REFERENCE)/source/rtl/dmx_lane.sv > $(LANE_DIR)/rev4_dmx_lane.sv
	printf '%s\n' $(LANE_DIR)/rev4_dmx_lane.sv $(PROOF_GRADE)/source/rtl/dmx_lane.sv grade/proofs/lane_exhaustive_tb.sv \
	  > $(LANE_DIR)/files.f
	$(call LANE_SIM,$(LANE_DIR)) > $(LANE_DIR)/run.log 2>&1 || { tail -5 $(LANE_DIR)/run.log; exit 1; }
	grep -x 'LANE PASS .*' $(LANE_DIR)/run.log

# One bit is changed in a copy of the grade's shift and lane. The proofs of both must find the difference
# (exit 1), and the lane simulation must fail.
PLANTED_DIR := $(PROOF_FOLDER)/planted

grade-proofs-planted: grade-proofs-source
	rm -rf $(PLANTED_DIR)
	mkdir -p $(PLANTED_DIR)/proofs $(PLANTED_DIR)/lane
	cp -r $(PROOF_GRADE)/source/rtl $(PLANTED_DIR)/rtl
	sed -i 's/rotated_i > 10'"'"'sd180 : /rotated_i > 10'"'"'sd181 : /' $(PLANTED_DIR)/rtl/dmx_shift.sv
	sed -i "s/SIGN_CONSTANT = 20'hAAB00/SIGN_CONSTANT = 20'hAAB01/" $(PLANTED_DIR)/rtl/dmx_lane.sv
	test "$$(diff -r $(PROOF_GRADE)/source/rtl $(PLANTED_DIR)/rtl | grep -c '^>')" = 2
	tools/grade_proofs.sh $(PLANTED_DIR)/proofs $(PROOF_REFERENCE)/source/rtl $(PLANTED_DIR)/rtl shift lane_e1; \
	  grep -qx 'shift reference: exit 1, NOT-EQUIVALENT, .*' $(PLANTED_DIR)/proofs/summary.txt && \
	  grep -qx 'lane_e1 reference: exit 1, NOT-EQUIVALENT, .*' $(PLANTED_DIR)/proofs/summary.txt
	sed 's/^module dmx_lane\b/module rev4_dmx_lane/' $(PROOF_REFERENCE)/source/rtl/dmx_lane.sv > $(PLANTED_DIR)/lane/rev4_dmx_lane.sv
	printf '%s\n' $(PLANTED_DIR)/lane/rev4_dmx_lane.sv $(PLANTED_DIR)/rtl/dmx_lane.sv grade/proofs/lane_exhaustive_tb.sv \
	  > $(PLANTED_DIR)/lane/files.f
	$(call LANE_SIM,$(PLANTED_DIR)/lane) > $(PLANTED_DIR)/lane/run.log 2>&1; \
	  status=$$?; grep -m1 -E '^LANE (PASS|FAIL)' $(PLANTED_DIR)/lane/run.log; \
	  [ $$status -ne 0 ] && grep -q '^LANE FAIL' $(PLANTED_DIR)/lane/run.log

# one step at a time, to stay within four threads
.NOTPARALLEL: grade-proofs

grade-proofs: grade-proofs-units grade-lane-exhaustive grade-proofs-planted
	cat $(PROOF_FOLDER)/units/summary.txt
