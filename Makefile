DESIGN := newent_dmx

SHELL := bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := place

# revisions
# The base is the frozen design. A later revision is a copy of the base's RTL,
# testbench and design description with its ECO patches applied in order, and
# its layout is the previous revision's, changed by the last ECO's stage.
REVISION ?= base
ECOS_a := a_rounding
ECOS_ab := a_rounding b_saturation_flags
PREVIOUS_a := base
PREVIOUS_ab := a
ifeq ($(REVISION),base)
BUILD ?= build/$(DESIGN)
DESIGN_JSON := design.json
else ifneq ($(ECOS_$(REVISION)),)
BUILD ?= build/$(DESIGN)_$(REVISION)
DESIGN_JSON := $(BUILD)/design.json
else
$(error REVISION is base, a or ab, not $(REVISION))
endif
NETLIST ?= $(BUILD)/synth/$(DESIGN).v
SDC ?= $(BUILD)/synth/$(DESIGN).sdc
export BUILD NETLIST SDC

.PHONY: source FORCE
source: $(DESIGN_JSON)

ifneq ($(REVISION),base)
ECO_PATCHES := $(foreach eco,$(ECOS_$(REVISION)),eco/$(eco).patch)

# make reads the revision's design description only once this is made
include $(BUILD)/source.mk

$(BUILD)/source.mk: design.json $(wildcard rtl/*.sv tb/*.sv) $(ECO_PATCHES)
	rm -rf $(BUILD)/source
	mkdir -p $(BUILD)/source
	cp -r rtl tb design.json $(BUILD)/source/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(BUILD)/source < $$patch || exit 1; done
	python3 -c 'import json, sys; \
	  root = sys.argv[1] + "/"; design = json.load(open(root + "design.json")); bench = design["bench"]; \
	  design["files"] = [root + f for f in design["files"]]; design["inc"] = [root + f for f in design["inc"]]; \
	  bench["files"] = [root + f for f in bench["files"]]; bench["inc"] = [root + f for f in bench["inc"]]; \
	  json.dump(design, sys.stdout, indent=2)' $(BUILD)/source > $(DESIGN_JSON)
	echo "# revision $(REVISION): $(ECO_PATCHES) applied in $(BUILD)/source" > $@
endif

include tools/*.mk

OPENROAD ?= openroad -no_init -no_splash -exit

.PHONY: floorplan place cts route eco final gds views readiness signoff early picture check-floorplan ci clean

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

ifeq ($(REVISION),base)
$(BUILD)/eco/$(DESIGN).odb: $(BUILD)/route/$(DESIGN).odb flow/setup.tcl flow/eco.tcl
	mkdir -p $(@D)
	$(PNR) flow/eco.tcl 2>&1 | tee $(@D)/eco.log
else
# An ECO stage changes the previous revision's final database: the changed
# registers' cones are taken from this revision's netlist, placed beside their
# logic and routed, and hold is repaired as in the base.
PREVIOUS := $(PREVIOUS_$(REVISION))
PREVIOUS_BUILD := build/$(DESIGN)$(if $(filter base,$(PREVIOUS)),,_$(PREVIOUS))
ECO := $(lastword $(ECOS_$(REVISION)))
ECO_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
ECO_LEFS := $(ECO_PLATFORM)/lef/sg13g2_stdcell.lef $(ECO_PLATFORM)/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef

$(PREVIOUS_BUILD)/final/$(DESIGN).odb $(PREVIOUS_BUILD)/final/$(DESIGN).v: FORCE
	env -u BUILD -u NETLIST -u SDC $(MAKE) REVISION=$(PREVIOUS) final

$(BUILD)/eco/$(DESIGN).odb: $(PREVIOUS_BUILD)/final/$(DESIGN).odb $(PREVIOUS_BUILD)/final/$(DESIGN).v $(NETLIST) \
    eco/$(ECO).registers scripts/eco_cones.py flow/setup.tcl flow/scan.tcl flow/eco_change.tcl
	mkdir -p $(BUILD)/start $(@D)
	cp $(PREVIOUS_BUILD)/final/$(DESIGN).odb $(BUILD)/start/
	python3 scripts/eco_cones.py --netlist $(NETLIST) --start $(PREVIOUS_BUILD)/final/$(DESIGN).v \
	  --liberty $(ECO_PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(addprefix --lef ,$(ECO_LEFS)) \
	  --registers eco/$(ECO).registers --prefix eco_$(firstword $(subst _, ,$(ECO))) --output $(@D)/patch.tcl
	$(PNR) flow/eco_change.tcl 2>&1 | tee $(@D)/eco.log
endif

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

# ECO readiness at the rescale units
# READINESS_BUILD names the build folder whose final database and constraints
# are read, by default this one. The reports go to this build's readiness folder.
READINESS_BUILD ?= $(BUILD)
readiness: $(READINESS_BUILD)/final/$(DESIGN).odb scripts/eco_readiness.tcl scripts/leaf_slots.tcl
	mkdir -p $(BUILD)/readiness
	BUILD=$(READINESS_BUILD) SDC=$(READINESS_BUILD)/synth/$(DESIGN).sdc READINESS_DIR=$(BUILD)/readiness \
	  $(PNR) scripts/eco_readiness.tcl 2>&1 | tee $(BUILD)/readiness/readiness.log

$(BUILD)/%/$(DESIGN).png: $(BUILD)/%/$(DESIGN).def flow/picture.tcl
	DEF=$< PNG=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/picture.tcl

# the whole sign-off, both modes at every corner, then the checks that it
# does not make: floorplan and scan targets, the shift through every chain of
# the final netlist, the four-state run of the testbench, and the macro pins
signoff: $(BUILD)/final/$(DESIGN).gds views
	signoff run signoff/$(DESIGN).toml -j 8 --out build/signoff/full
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
