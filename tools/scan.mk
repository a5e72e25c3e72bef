SCAN_DIR := $(BUILD)/scan
SCAN_NETLIST ?= $(BUILD)/place/$(DESIGN).v
SCAN_CHAINS ?= $(BUILD)/place/$(DESIGN).chains
SCAN_SEED ?= 1
SCAN_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SCAN_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SCAN_MODELS := $(SCAN_CELLS)/sg13g2_udp.v $(SCAN_CELLS)/sg13g2_stdcell.v \
  $(SCAN_SRAM)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  $(SCAN_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(SCAN_SRAM)/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
  $(SCAN_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v

.PHONY: scan-shift

$(BUILD)/place/$(DESIGN).v $(BUILD)/place/$(DESIGN).chains: $(BUILD)/place/$(DESIGN).odb

# The chain lists become references to each flop's output in shift order. They
# are written on every run, because SCAN_CHAINS may name another list.
scan-shift: $(SCAN_NETLIST) $(SCAN_CHAINS) tb/scan_shift_tb.sv
	mkdir -p $(SCAN_DIR)
	awk '/^chain / { chain = $$2; stated[chain] = $$4; listed[chain] = 0; next } \
	  NF { printf "assign chain_q[%d][%d] = dut.\\%s .Q;\n", chain, listed[chain]++, $$1 } \
	  END { line = "localparam int CHAIN_LENGTH [CHAINS] = \047{"; \
	    for (chain = 0; chain < 8; chain++) { \
	      if (!(chain in listed) || listed[chain] != stated[chain]) { print "chain " chain ": list and count differ"; exit 1 } \
	      line = line (chain ? ", " : "") listed[chain] } \
	    print line "};" }' $(SCAN_CHAINS) > $(SCAN_DIR)/scan_chains.svh \
	  || { tail -1 $(SCAN_DIR)/scan_chains.svh; exit 1; }
	poppy sim -nospecify --timescale 1ns/1ps --top scan_shift_tb -I $(SCAN_DIR) --threads 4 \
	  --cache $(SCAN_DIR)/cache $(SCAN_MODELS) $(SCAN_NETLIST) tb/scan_shift_tb.sv +seed=$(SCAN_SEED) \
	  > $(SCAN_DIR)/scan_shift.log 2>&1 || { tail -20 $(SCAN_DIR)/scan_shift.log; exit 1; }
	grep -E '^(chain|ERROR|SCAN)' $(SCAN_DIR)/scan_shift.log
	tail -1 $(SCAN_DIR)/scan_shift.log | grep -qx 'SCAN PASS'
