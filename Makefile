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

.PHONY: floorplan place cts route eco final gds views check-views committed-views signoff early picture check-floorplan ci clean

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

# hand-off views of the layout in BUILD, which may be a revision's build folder
VIEWS := $(BUILD)/views
VIEW_CORNERS := slow typ fast
VIEW_MODES := func shift
VIEW_FILES := $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).v \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).spef $(VIEWS)/$(DESIGN)_$(corner).lib) \
  $(foreach mode,$(VIEW_MODES),$(VIEWS)/$(DESIGN).$(mode).sdc)
VIEW_SCRIPTS := flow/view_libs.tcl flow/view_stamp.tcl
VIEW_SDC := constraints/$(DESIGN).sdc $(foreach mode,$(VIEW_MODES),constraints/$(DESIGN).$(mode).sdc)
FINAL_DB := $(BUILD)/final/$(DESIGN).odb

views: $(VIEW_FILES)

# each corner's parasitics and timing model are written in sessions of their own, because with several
# corners loaded a model can take the delays of another corner
$(VIEWS)/$(DESIGN)_%.spef $(VIEWS)/logs/$(DESIGN)_%.slack: $(FINAL_DB) flow/views_spef.tcl $(VIEW_SCRIPTS) $(VIEW_SDC)
	mkdir -p $(VIEWS)/logs
	VIEW_CORNER=$* $(PNR) flow/views_spef.tcl 2>&1 | tee $(VIEWS)/logs/spef_$*.log

$(VIEWS)/$(DESIGN)_%.lib: $(VIEWS)/$(DESIGN)_%.spef $(FINAL_DB) flow/views_lib.tcl $(VIEW_SCRIPTS) $(VIEW_SDC)
	VIEW_CORNER=$* $(PNR) flow/views_lib.tcl 2>&1 | tee $(VIEWS)/logs/lib_$*.log

$(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).v &: $(FINAL_DB) flow/views_abstract.tcl flow/view_stamp.tcl
	mkdir -p $(VIEWS)/logs
	$(PNR) flow/views_abstract.tcl 2>&1 | tee $(VIEWS)/logs/abstract.log

$(VIEWS)/$(DESIGN).%.sdc: $(VIEWS)/$(DESIGN)_slow.spef $(FINAL_DB) flow/views_sdc.tcl $(VIEW_SCRIPTS) $(VIEW_SDC)
	VIEW_MODE=$* $(PNR) flow/views_sdc.tcl 2>&1 | tee $(VIEWS)/logs/sdc_$*.log

# read-back of the views
# The netlist is compared with the one that sign-off writes of the same layout, or else with the layout
# tool's own. The record of the base's sign-off run serves only the base's build folder.
VIEW_SIGNOFF_RUN ?= build/signoff/full
VIEW_REFERENCE = $(firstword $(wildcard $(VIEW_SIGNOFF_RUN)/layout/final.v) $(BUILD)/final/$(DESIGN).v)
VIEW_SIGNOFF_RECORD ?= $(if $(filter build/$(DESIGN),$(BUILD)),runs/signoff-route-6.txt)
export VIEW_SIGNOFF_RECORD

check-views: $(VIEW_FILES)
	python3 scripts/check_lef.py --lef $(VIEWS)/$(DESIGN).lef --def $(BUILD)/final/$(DESIGN).def
	python3 scripts/check_netlist.py --view $(VIEWS)/$(DESIGN).v --reference $(VIEW_REFERENCE)
	@for corner in $(VIEW_CORNERS); do \
	  log=$(VIEWS)/logs/check_spef_$$corner.log; \
	  VIEW_CORNER=$$corner $(PNR) scripts/check_spef.tcl > $$log 2>&1; \
	  status=$$?; grep -E '^(spef|SPEF|Error)' $$log; \
	  [ $$status -eq 0 ] && grep -qx "SPEF $$corner PASS" $$log || exit 1; \
	done
	@log=$(VIEWS)/logs/check_sdc_slow.log; \
	VIEW_SDC=$(VIEWS)/$(DESIGN).func.sdc VIEW_CORNER=slow $(PNR) scripts/check_spef.tcl > $$log 2>&1; \
	status=$$?; grep -E '^(spef|SPEF|Error)' $$log; \
	[ $$status -eq 0 ] && grep -qx "SPEF slow PASS" $$log
	@for corner in $(VIEW_CORNERS); do \
	  log=$(VIEWS)/logs/check_liberty_$$corner.log; \
	  VIEW_SIDE=block VIEW_CORNER=$$corner $(PNR) scripts/check_liberty.tcl > $$log 2>&1 \
	    && VIEW_SIDE=model VIEW_CORNER=$$corner $(PNR) scripts/check_liberty.tcl >> $$log 2>&1; \
	  status=$$?; grep -E '^(liberty|LIBERTY|Error)' $$log; \
	  [ $$status -eq 0 ] && grep -qx "LIBERTY $$corner PASS" $$log || exit 1; \
	done

# the small views of a revision, committed beside the project and compared with a fresh build by
# sign-off's rebuilt check (VIEW_RELEASE=revision2 with that revision's BUILD)
VIEW_RELEASE ?= base
VIEW_COMMITTED := $(VIEWS)/$(DESIGN).lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).lib) \
  $(foreach mode,$(VIEW_MODES),$(VIEWS)/$(DESIGN).$(mode).sdc)

committed-views: $(VIEW_COMMITTED)
	mkdir -p views/$(VIEW_RELEASE)
	cp $(VIEW_COMMITTED) views/$(VIEW_RELEASE)/

# A build folder may hold only the synthesis products and the final layout, as a revision's does, so the
# stages between them are not made again when they are missing.
.SECONDARY: $(foreach stage,floorplan place cts route eco,$(BUILD)/$(stage)/$(DESIGN).odb)

$(BUILD)/%/$(DESIGN).png: $(BUILD)/%/$(DESIGN).def flow/picture.tcl
	DEF=$< PNG=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/picture.tcl

# the whole sign-off, both modes at every corner, then the checks that it
# does not make: the read-back of the views, floorplan and scan targets, the
# shift through every chain of the final netlist, the four-state run of the
# testbench, and the macro pins
signoff: $(BUILD)/final/$(DESIGN).gds views
	signoff run signoff/$(DESIGN).toml -j 8 --out build/signoff/full
	$(MAKE) check-views
	$(MAKE) check-floorplan
	$(MAKE) scan-shift SCAN_NETLIST=$(BUILD)/final/$(DESIGN).v
	$(MAKE) sim-xcheck
	$(MAKE) sim-pins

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
