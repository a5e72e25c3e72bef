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

.PHONY: floorplan place cts route eco final gds views signoff early picture check-floorplan ci clean

floorplan: $(BUILD)/floorplan/$(DESIGN).odb
place: $(BUILD)/place/$(DESIGN).odb
cts: $(BUILD)/cts/$(DESIGN).odb
route: $(BUILD)/route/$(DESIGN).odb
eco: $(BUILD)/eco/$(DESIGN).odb
final: $(BUILD)/final/$(DESIGN).odb
gds: $(BUILD)/final/$(DESIGN).gds
PICTURE_STAGE ?= place
picture: $(BUILD)/$(PICTURE_STAGE)/$(DESIGN).png

$(BUILD)/floorplan/$(DESIGN).odb: $(NETLIST) $(SDC) flow/setup.tcl flow/floorplan.tcl flow/scan.tcl flow/pdn.tcl
	mkdir -p $(@D)
	$(PNR) flow/floorplan.tcl 2>&1 | tee $(@D)/floorplan.log

$(BUILD)/place/$(DESIGN).odb: $(BUILD)/floorplan/$(DESIGN).odb flow/setup.tcl flow/place.tcl flow/scan.tcl
	mkdir -p $(@D)
	$(PNR) flow/place.tcl 2>&1 | tee $(@D)/place.log

$(BUILD)/place/$(DESIGN).def: $(BUILD)/place/$(DESIGN).odb

$(BUILD)/cts/$(DESIGN).odb: $(BUILD)/place/$(DESIGN).odb flow/setup.tcl flow/cts.tcl scripts/leaf_slots.tcl
	mkdir -p $(@D)
	$(PNR) flow/cts.tcl 2>&1 | tee $(@D)/cts.log

$(BUILD)/route/$(DESIGN).odb: $(BUILD)/cts/$(DESIGN).odb flow/setup.tcl flow/route.tcl
	mkdir -p $(@D)
	$(PNR) flow/route.tcl 2>&1 | tee $(@D)/route.log

$(BUILD)/eco/$(DESIGN).odb: $(BUILD)/route/$(DESIGN).odb flow/setup.tcl flow/eco.tcl
	mkdir -p $(@D)
	$(PNR) flow/eco.tcl 2>&1 | tee $(@D)/eco.log

$(BUILD)/final/$(DESIGN).odb: $(BUILD)/eco/$(DESIGN).odb flow/setup.tcl flow/final.tcl scripts/leaf_slots.tcl
	mkdir -p $(@D)
	$(PNR) flow/final.tcl 2>&1 | tee $(@D)/final.log

$(BUILD)/final/$(DESIGN).def $(BUILD)/final/$(DESIGN).v: $(BUILD)/final/$(DESIGN).odb

# the GDS is streamed from the final DEF, so it follows the last edit of the database
$(BUILD)/final/$(DESIGN).gds: $(BUILD)/final/$(DESIGN).odb flow/gds.py
	DEF=$(@D)/$(DESIGN).def GDS=$@ klayout -zz -r flow/gds.py 2>&1 | tee $(@D)/gds.log

# hand-off views: a timing model for each corner, each in a session of its own,
# and with the slow corner the abstract LEF, the netlist, the SPEF and the SDC
VIEW_CORNERS := slow typ fast
views: $(foreach corner,$(VIEW_CORNERS),$(BUILD)/views/$(DESIGN)_$(corner).lib)

$(BUILD)/views/$(DESIGN)_%.lib: $(BUILD)/final/$(DESIGN).odb flow/views.tcl
	mkdir -p $(@D)
	VIEW_CORNER=$* $(PNR) flow/views.tcl 2>&1 | tee $(@D)/views_$*.log

$(BUILD)/%/$(DESIGN).png: $(BUILD)/%/$(DESIGN).def flow/picture.tcl
	DEF=$< PNG=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/picture.tcl

# the whole sign-off, both modes at every corner, then the checks that it
# does not make: floorplan and scan targets, the shift through every chain of
# the final netlist, the four-state run of the testbench, the macro pins, and
# the latency of every channel in the final netlist with its layout's delays
signoff: $(BUILD)/final/$(DESIGN).gds views
	signoff run signoff/$(DESIGN).toml -j 8 --out build/signoff/full
	$(MAKE) check-floorplan
	$(MAKE) scan-shift SCAN_NETLIST=$(BUILD)/final/$(DESIGN).v
	$(MAKE) sim-xcheck
	$(MAKE) sim-pins
	$(MAKE) sim-latency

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
