DESIGN := newent_dmx
BUILD ?= build/$(DESIGN)
NETLIST ?= $(BUILD)/synth/$(DESIGN).v
SDC ?= $(BUILD)/synth/$(DESIGN).sdc
export BUILD NETLIST SDC

SHELL := bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := place

include tools/*.mk

OPENROAD ?= openroad -no_init -no_splash -exit

.PHONY: floorplan place early picture check-floorplan ci clean

floorplan: $(BUILD)/floorplan/$(DESIGN).odb
place: $(BUILD)/place/$(DESIGN).odb
picture: $(BUILD)/place/$(DESIGN).png

$(BUILD)/floorplan/$(DESIGN).odb: $(NETLIST) $(SDC) flow/setup.tcl flow/floorplan.tcl flow/scan.tcl flow/pdn.tcl
	mkdir -p $(@D)
	$(PNR) flow/floorplan.tcl 2>&1 | tee $(@D)/floorplan.log

$(BUILD)/place/$(DESIGN).odb: $(BUILD)/floorplan/$(DESIGN).odb flow/setup.tcl flow/place.tcl flow/scan.tcl
	mkdir -p $(@D)
	$(PNR) flow/place.tcl 2>&1 | tee $(@D)/place.log

$(BUILD)/place/$(DESIGN).def: $(BUILD)/place/$(DESIGN).odb

$(BUILD)/place/$(DESIGN).png: $(BUILD)/place/$(DESIGN).def flow/picture.tcl
	DEF=$< PNG=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/picture.tcl

early: $(BUILD)/place/$(DESIGN).def
	signoff run signoff/$(DESIGN).toml -j 4 --early $< --out build/signoff/early

check-floorplan: $(BUILD)/place/$(DESIGN).def
	python3 scripts/check_floorplan.py --floorplan $(BUILD)/floorplan/$(DESIGN).def --placed $< \
	  --chains $(BUILD)/place/$(DESIGN).chains

# every check that CI runs, in order
ci:
	scripts/ci.sh

clean:
	rm -rf $(BUILD) build/signoff
