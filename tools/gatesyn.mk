SYNTH_TOP := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["top"])' 2>/dev/null)
SYNTH_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))' 2>/dev/null)
SYNTH_SDC ?= constraints/$(SYNTH_TOP).func.sdc
SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(SYNTH_TOP).v
SYNTH_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
SYNTH_SRAMS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SYNTH_LIBS := $(SYNTH_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(SYNTH_SRAMS)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
  $(SYNTH_PLATFORM)/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib

.PHONY: synth equivalence

synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): tools/synth.tcl $(DESIGN_JSON) $(SYNTH_RTL) $(SYNTH_SDC) constraints/$(SYNTH_TOP).sdc
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	gatesyn tools/synth.tcl $(SYNTH_TOP) $@ $(SYNTH_SDC) $(SYNTH_RTL) > $(SYNTH_DIR)/$(SYNTH_TOP).log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/$(SYNTH_TOP).log; exit 1; }
	grep -E '^(Warning|Note: \[FLOW-04[0-2]\])' $(SYNTH_DIR)/$(SYNTH_TOP).log || true
	cat $(SYNTH_DIR)/$(SYNTH_TOP).counts.txt

$(SYNTH_DIR)/$(SYNTH_TOP).sdc: $(SYNTH_NETLIST)

# eqcheck refuses symbolic links and inputs in its own folder, so it runs in
# the real path with its inputs one folder below. Chains are stitched in
# layout and checked by the shift simulation, so scan_out is taken off both
# sides and the scan controls are held low.
EQUIVALENCE_NETLIST ?= $(SYNTH_NETLIST)
EQCHECK_DIR := $(BUILD)/eqcheck

equivalence: $(EQUIVALENCE_NETLIST)
	rm -rf $(EQCHECK_DIR)
	mkdir -p $(EQCHECK_DIR)/in $(EQCHECK_DIR)/out
	gatesyn ref --top $(SYNTH_TOP) $(addprefix --lib ,$(SYNTH_LIBS)) --remove-port scan_out \
	  --findings $(EQCHECK_DIR)/in/ref.found -o $(EQCHECK_DIR)/in/ref.v $(SYNTH_RTL) > $(EQCHECK_DIR)/out/ref.log 2>&1 \
	  || { tail -20 $(EQCHECK_DIR)/out/ref.log; exit 1; }
	perl -0pe 's/,\s*scan_out\s*\)/)/; s/\bscan_out\s*,\s*//; s/^\s*output\s*\[7:0\]\s*scan_out\s*;\n//m; s/\(\s*scan_out\[\d+\]\s*\)/()/g; s/^\s*assign\s+scan_out\b[^;]*;\n//mg' \
	  $(EQUIVALENCE_NETLIST) > $(EQCHECK_DIR)/in/net.v
	cp -r $(SYNTH_DIR)/stages $(EQCHECK_DIR)/in/stages
	sed -e 's|@PLATFORM@|$(SYNTH_PLATFORM)|g' -e 's|@SRAMS@|$(SYNTH_SRAMS)|g' tools/eqcheck.yaml > $(EQCHECK_DIR)/in/job.yaml
	cd $$(realpath $(EQCHECK_DIR)) && eqcheck --config in/job.yaml > out/eqcheck.txt 2>&1; \
	  status=$$?; grep -E 'Verdict|diagnosis' out/eqcheck.txt; exit $$status

# maps an ECO's new logic onto the masters of the spare gates, output path last
ECO_REMAP := gatesyn --top eco_residual --lib $(SYNTH_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib --sdc @SDC@ -o
