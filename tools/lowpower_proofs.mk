# low-power derivative: step two (lp, clock gates) against step one (lp1, load conditions) unit by unit and
# for the whole block, and step one against revision 4 by each unit's outputs under their readers' strobes
# eqcheck takes no RTL as its second design, so each unit goes through a netlist of the later step, which the
# RTL of both sides must match. The engine proofs against revision 4 are kept apart because none was
# decided in its budget.
LOWPOWER_PROOF_FOLDER := build/proofs-lowpower
LOWPOWER_REVISION4 := $(LOWPOWER_PROOF_FOLDER)/absc
LOWPOWER_LOADS := $(LOWPOWER_PROOF_FOLDER)/lp1
LOWPOWER_GATES := $(LOWPOWER_PROOF_FOLDER)/lp
LOWPOWER_GATES_PROOFS ?= gates_capture gates_bist gates_e1_seq gates_e1 gates_e2 gates_e3 gates_regs gates_regport \
  gates_top
LOWPOWER_LOADS_PROOFS ?= loads_capture loads_bist loads_e2_front loads_e3_front
LOWPOWER_ENGINE_PROOFS ?= loads_e1_capture loads_e1_front loads_e1 loads_e2 loads_e3
LOWPOWER_PROOFS_RUN = tools/lowpower_proofs.sh $(1) $(LOWPOWER_REVISION4)/source/rtl $(2) $(3)

.PHONY: lowpower-proofs lowpower-proofs-source lowpower-proofs-gates lowpower-proofs-loads lowpower-proofs-engines \
  lowpower-proofs-planted

# each step patched into a folder of its own, so that other runs of the derivative's build cannot change it
lowpower-proofs-source:
	env -u BUILD -u NETLIST -u SDC $(MAKE) REVISION=absc BUILD=$(LOWPOWER_REVISION4) source
	env -u BUILD -u NETLIST -u SDC $(MAKE) REVISION=lp1 BUILD=$(LOWPOWER_LOADS) source
	env -u BUILD -u NETLIST -u SDC $(MAKE) REVISION=lp BUILD=$(LOWPOWER_GATES) source
	sha1sum lowpower/load_conditions.patch lowpower/clock_gates.patch | tee $(LOWPOWER_PROOF_FOLDER)/patches.sha1

lowpower-proofs-gates: lowpower-proofs-source
	rm -f $(LOWPOWER_PROOF_FOLDER)/gates/summary.txt
	mkdir -p $(LOWPOWER_PROOF_FOLDER)/gates
	$(call LOWPOWER_PROOFS_RUN,$(LOWPOWER_PROOF_FOLDER)/gates,$(LOWPOWER_LOADS)/source/rtl,$(LOWPOWER_GATES)/source/rtl) \
	  $(LOWPOWER_GATES_PROOFS)

lowpower-proofs-loads: lowpower-proofs-source
	rm -f $(LOWPOWER_PROOF_FOLDER)/loads/summary.txt
	mkdir -p $(LOWPOWER_PROOF_FOLDER)/loads
	$(call LOWPOWER_PROOFS_RUN,$(LOWPOWER_PROOF_FOLDER)/loads,$(LOWPOWER_LOADS)/source/rtl,$(LOWPOWER_GATES)/source/rtl) \
	  $(LOWPOWER_LOADS_PROOFS)

lowpower-proofs-engines: lowpower-proofs-source
	rm -f $(LOWPOWER_PROOF_FOLDER)/engines/summary.txt
	mkdir -p $(LOWPOWER_PROOF_FOLDER)/engines
	$(call LOWPOWER_PROOFS_RUN,$(LOWPOWER_PROOF_FOLDER)/engines,$(LOWPOWER_LOADS)/source/rtl,$(LOWPOWER_GATES)/source/rtl) \
	  $(LOWPOWER_ENGINE_PROOFS)

# One enable is changed in a copy of each step: E2's serializer gate without step[17] in step two, and the
# BIST's read return held to func_hold in step one, which loses a read in the last cycles of BIST mode.
# Each copy still matches its own netlist, and the proof across the steps must find the difference (exit 1).
LOWPOWER_PLANTED := $(LOWPOWER_PROOF_FOLDER)/planted

lowpower-proofs-planted: lowpower-proofs-source
	rm -rf $(LOWPOWER_PLANTED)
	mkdir -p $(LOWPOWER_PLANTED)/proofs
	cp -r $(LOWPOWER_GATES)/source/rtl $(LOWPOWER_PLANTED)/gates
	cp -r $(LOWPOWER_LOADS)/source/rtl $(LOWPOWER_PLANTED)/loads
	sed -i 's/\.enable(datapath_on & (step\[14\] | step\[17\])),/.enable(datapath_on \& step[14]),/' \
	  $(LOWPOWER_PLANTED)/gates/dmx_e4.sv
	sed -i 's/assign return_load = read_pipe\[2\] | read_pipe\[3\];/assign return_load = (read_pipe[2] | read_pipe[3]) \& func_hold;/' \
	  $(LOWPOWER_PLANTED)/loads/dmx_bist.sv
	test "$$(diff -r $(LOWPOWER_GATES)/source/rtl $(LOWPOWER_PLANTED)/gates | grep -c '^>')" = 1
	test "$$(diff -r $(LOWPOWER_LOADS)/source/rtl $(LOWPOWER_PLANTED)/loads | grep -c '^>')" = 1
	$(call LOWPOWER_PROOFS_RUN,$(LOWPOWER_PLANTED)/proofs,$(LOWPOWER_LOADS)/source/rtl,$(LOWPOWER_PLANTED)/gates) gates_e2; \
	$(call LOWPOWER_PROOFS_RUN,$(LOWPOWER_PLANTED)/proofs,$(LOWPOWER_PLANTED)/loads,$(LOWPOWER_GATES)/source/rtl) loads_bist; \
	  grep -qx 'gates_e2 gates: exit 0, EQUIVALENT, .*' $(LOWPOWER_PLANTED)/proofs/summary.txt && \
	  grep -qx 'gates_e2 loads: exit 1, NOT-EQUIVALENT, .*' $(LOWPOWER_PLANTED)/proofs/summary.txt && \
	  grep -qx 'loads_bist loads: exit 0, EQUIVALENT, .*' $(LOWPOWER_PLANTED)/proofs/summary.txt && \
	  grep -qx 'loads_bist revision4: exit 1, NOT-EQUIVALENT, .*' $(LOWPOWER_PLANTED)/proofs/summary.txt

# one step at a time, to stay within four threads
.NOTPARALLEL: lowpower-proofs

lowpower-proofs: lowpower-proofs-gates lowpower-proofs-loads lowpower-proofs-planted
	cat $(LOWPOWER_PROOF_FOLDER)/gates/summary.txt $(LOWPOWER_PROOF_FOLDER)/loads/summary.txt
