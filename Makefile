DESIGN := newent_dmx

SHELL := bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := place

# revisions
# The base is the frozen design. A later revision is a copy of the base's RTL,
# testbench and design description with its ECO patches applied in order, and
# its layout is the previous revision's, changed by the last ECO's stage.
# Revision 3 (abs) adds spare cells to revision 2's layout with its RTL, and
# revision 4 (absc) makes ECO C from those spares in the metal layers alone.
# The speed grade F160 (f160) is revision 4's RTL with the grade's timing
# changes, laid out from RTL at a 6.25 ns core clock.
# The low-power derivative (lp) is revision 4's RTL with its banks' load
# conditions (lp1, a proved step without a layout) and then a clock gate on
# each bank, laid out as the compact derivative is.
# ECO D (eco/d_restart_bist.patch) is in the RTL of every part. The base, the
# grade and the derivatives take it as a change of their routed layouts as
# released in 1.4 (base-1.4, f160-1.4, compact-1.4, lp-1.4), which are made
# from their RTL with that patch taken out. Revisions 2 to 4 take it from the
# base's layout.
REVISION ?= base
RELEASED := base-1.4 f160-1.4 compact-1.4 lp-1.4
MENDED := $(RELEASED:-1.4=)
PART := $(patsubst %-1.4,%,$(REVISION))
MEND_ECO := d_restart_bist
ECOS_a := a_rounding
ECOS_ab := a_rounding b_saturation_flags
ECOS_abs := a_rounding b_saturation_flags
ECOS_absc := a_rounding b_saturation_flags c_shift_clip
ECOS_f160 := a_rounding b_saturation_flags c_shift_clip
ECOS_compact := a_rounding b_saturation_flags c_shift_clip
ECOS_lp1 := a_rounding b_saturation_flags c_shift_clip
ECOS_lp := a_rounding b_saturation_flags c_shift_clip
RTL_PATCHES_f160 ?= grade/f160_timing.patch
RTL_PATCHES_lp1 := lowpower/load_conditions.patch
RTL_PATCHES_lp := lowpower/load_conditions.patch lowpower/clock_gates.patch
PREVIOUS_a := base
PREVIOUS_ab := a
PREVIOUS_abs := ab
PREVIOUS_absc := abs
$(foreach part,$(MENDED),$(eval PREVIOUS_$(part) := $(part)-1.4))
ifeq ($(REVISION),base)
BUILD := build/$(DESIGN)
DESIGN_JSON := design.json
else ifneq ($(ECOS_$(PART))$(filter $(RELEASED),$(REVISION)),)
BUILD := build/$(DESIGN)_$(REVISION)
DESIGN_JSON := $(BUILD)/design.json
else
$(error REVISION is base, a, ab, abs, absc, f160, compact, lp1, lp or one of $(RELEASED), not $(REVISION))
endif
NETLIST := $(BUILD)/synth/$(DESIGN).v
SDC := $(BUILD)/synth/$(DESIGN).sdc
export BUILD NETLIST SDC

.PHONY: source FORCE
source: $(DESIGN_JSON)

ifneq ($(REVISION),base)
ECO_PATCHES := $(foreach eco,$(ECOS_$(PART)),eco/$(eco).patch) $(RTL_PATCHES_$(PART))
REVERSED_PATCHES := $(if $(filter $(RELEASED),$(REVISION)),eco/$(MEND_ECO).patch)

# make reads the revision's design description only once this is made
include $(BUILD)/source.mk

$(BUILD)/source.mk: design.json $(wildcard rtl/*.sv tb/*.sv) $(ECO_PATCHES) $(REVERSED_PATCHES)
	rm -rf $(BUILD)/source.new
	mkdir -p $(BUILD)/source.new $(BUILD)/source
	cp -r rtl tb design.json $(BUILD)/source.new/
	for patch in $(REVERSED_PATCHES); do patch -s -R -p1 -d $(BUILD)/source.new < $$patch || exit 1; done
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(BUILD)/source.new < $$patch || exit 1; done
	# a file whose content is unchanged keeps its date, so that only the stages it feeds are made again
	rsync -rc --delete $(BUILD)/source.new/ $(BUILD)/source/
	rm -rf $(BUILD)/source.new
	python3 -c 'import json, sys; \
	  root = sys.argv[1] + "/"; design = json.load(open(root + "design.json")); bench = design["bench"]; \
	  design["files"] = [root + f for f in design["files"]]; design["inc"] = [root + f for f in design["inc"]]; \
	  bench["files"] = [root + f for f in bench["files"]]; bench["inc"] = [root + f for f in bench["inc"]]; \
	  json.dump(design, sys.stdout, indent=2)' $(BUILD)/source > $(DESIGN_JSON).new
	cmp -s $(DESIGN_JSON).new $(DESIGN_JSON) && rm $(DESIGN_JSON).new || mv $(DESIGN_JSON).new $(DESIGN_JSON)
	echo "# revision $(REVISION): $(if $(REVERSED_PATCHES),$(REVERSED_PATCHES) taken out$(comma) )$(or $(ECO_PATCHES),no patch) applied in $(BUILD)/source" > $@
endif

# sign-off configuration and run folder of the revision, and the scan chains as
# its layout traced them
SIGNOFF_CONFIG := signoff/$(DESIGN)$(if $(filter base,$(REVISION)),,_$(REVISION)).toml
SIGNOFF_OUT := build/signoff/full$(if $(filter base,$(REVISION)),,-$(REVISION))
ifeq ($(filter $(RELEASED) lp1,$(REVISION)),)
SCAN_CHAINS ?= $(BUILD)/eco/$(DESIGN).chains
SCAN_NETLIST ?= $(BUILD)/final/$(DESIGN).v
endif

# The grade has its own functional constraints and period. Its floorplan takes
# every pin from revision 4's final layout, and its placement adds revision 3's
# spare cells before the reset buffering and the clock tree.
ifeq ($(PART),f160)
SYNTH_SDC := constraints/$(DESIGN)_f160.func.sdc
FUNC_SDC := $(SYNTH_SDC)
export FUNC_SDC
SIM_PERIOD_NS ?= 6.25
PINS_DEF := build/$(DESIGN)_absc/final/$(DESIGN).def
SPARE_CLUSTERS := 1
export PINS_DEF SPARE_CLUSTERS

# At 6.25 ns the SRAM read path needs each macro clocked well ahead of the
# flops that capture its data, which sit early on the tree beside the macro.
# The branches therefore aim 0.55 ns ahead of the mean arrival at all flops,
# and clusters of up to 150 um keep them within 0.48 to 0.62 ns, where the
# base's settings left one macro 0.05 ns ahead at the first placement.
MACRO_CLOCK_ADVANCE := 0.55
CTS_CLUSTER_DIAMETER := 150
export MACRO_CLOCK_ADVANCE CTS_CLUSTER_DIAMETER
endif

# The compact derivative is revision 4's RTL laid out from RTL in the chip's
# slot of 2400 x 1200 um. The core keeps the cell grid, 4957 sites by 312
# rows. The outer macro columns stand at the core's edges, band N keeps the
# base's height, and the pins keep revision 4's edges, layers and order.
# Band regions steer global placement so that each band keeps its own logic,
# and the channels beside the middle stack give Metal2 to the wires between
# the bands.
ifneq ($(filter compact lp,$(PART)),)
DIE_AREA := 0 0 2400 1200
CORE_AREA := 10.08 11.34 2389.44 1190.70
MACRO_COLUMNS := edges
BAND_N_HEIGHT := 486.73
PLACE_DENSITY ?= 0.55
PIN_ORDER_DEF := build/$(DESIGN)_absc/final/$(DESIGN).def
SPARE_CLUSTERS := 1
BAND_REGIONS ?= 1
STACK_CHANNEL_ADJUSTMENT ?= 0.2
COMPACT_SETTINGS := DIE_AREA CORE_AREA MACRO_COLUMNS BAND_N_HEIGHT PLACE_DENSITY PIN_ORDER_DEF SPARE_CLUSTERS \
  BAND_REGIONS STACK_CHANNEL_ADJUSTMENT
export $(COMPACT_SETTINGS)
endif

# The low-power derivative's clock gates and hold multiplexers take the band
# of the banks that they serve, and its repairs keep the netlist's logic.
ifeq ($(PART),lp)
GATED_BANKS := 1
KEEP_LOGIC := 1
COMPACT_SETTINGS += GATED_BANKS KEEP_LOGIC
export GATED_BANKS KEEP_LOGIC
endif

include tools/*.mk

OPENROAD ?= openroad -no_init -no_splash -exit

.PHONY: floorplan place cts route groute eco final gds views check-views committed-views readiness signoff signoff-revision spares early picture units-picture check-floorplan power-ir ci clean

floorplan: $(BUILD)/floorplan/$(DESIGN).odb
place: $(BUILD)/place/$(DESIGN).odb
cts: $(BUILD)/cts/$(DESIGN).odb
route: $(BUILD)/route/$(DESIGN).odb
eco: $(BUILD)/eco/$(DESIGN).odb
final: $(BUILD)/final/$(DESIGN).odb
gds: $(BUILD)/final/$(DESIGN).gds
PICTURE_STAGE ?= place
picture: $(BUILD)/$(PICTURE_STAGE)/$(DESIGN).png

# Revision 4's pins are held by the frozen checks of the parts that read them, so a newer date of its layout
# alone does not make their floorplans again.
$(BUILD)/floorplan/$(DESIGN).odb: $(NETLIST) $(SDC) flow/setup.tcl flow/floorplan.tcl flow/scan.tcl flow/pdn.tcl \
    | $(PINS_DEF) $(PIN_ORDER_DEF)
	mkdir -p $(@D)
	$(PNR) flow/floorplan.tcl 2>&1 | tee $(@D)/floorplan.log

$(BUILD)/place/$(DESIGN).odb: $(BUILD)/floorplan/$(DESIGN).odb flow/setup.tcl flow/place.tcl flow/scan.tcl \
    $(if $(SPARE_CLUSTERS),flow/spare_plan.tcl) $(if $(BAND_REGIONS),flow/band_regions.tcl)
	mkdir -p $(@D)
	$(PNR) flow/place.tcl 2>&1 | tee $(@D)/place.log

$(BUILD)/place/$(DESIGN).def: $(BUILD)/place/$(DESIGN).odb

$(BUILD)/cts/$(DESIGN).odb: $(BUILD)/place/$(DESIGN).odb flow/setup.tcl flow/cts.tcl scripts/leaf_slots.tcl
	mkdir -p $(@D)
	$(PNR) flow/cts.tcl 2>&1 | tee $(@D)/cts.log

$(BUILD)/route/$(DESIGN).odb: $(BUILD)/cts/$(DESIGN).odb flow/setup.tcl flow/route.tcl \
    $(if $(STACK_CHANNEL_ADJUSTMENT),flow/channels.tcl)
	mkdir -p $(@D)
	$(PNR) flow/route.tcl 2>&1 | tee $(@D)/route.log

# a placement judged on global routes: overflow by layer, the congestion map, the crossing of the
# middle stack, and the slow corner's failing endpoints before the route stage's repairs
groute: $(BUILD)/groute/$(DESIGN).def

$(BUILD)/groute/$(DESIGN).def: $(BUILD)/cts/$(DESIGN).odb flow/setup.tcl flow/groute.tcl \
    $(if $(STACK_CHANNEL_ADJUSTMENT),flow/channels.tcl)
	mkdir -p $(@D)
	$(PNR) flow/groute.tcl 2>&1 | tee $(@D)/groute.log | grep -E '^(Metal|Total|wns|tns|worst|clock arrival)|GRT-901[01]|channels:'
	DEF=$@ CONGESTION=$(@D)/congestion.rpt PNG=$(@D)/congestion.png $(PYTHON_EXE) flow/congestion_map.py

# views of the cells and macros that the ECO stages and the spare report read
ECO_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
ECO_LEFS := $(ECO_PLATFORM)/lef/sg13g2_stdcell.lef $(ECO_PLATFORM)/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef

ifneq ($(filter $(RELEASED),$(REVISION)),)
$(BUILD)/eco/$(DESIGN).odb: $(BUILD)/route/$(DESIGN).odb flow/setup.tcl flow/eco.tcl
	mkdir -p $(@D)
	$(PNR) flow/eco.tcl 2>&1 | tee $(@D)/eco.log

ifeq ($(PART),f160)
# revision 4's layout is built only where it is missing, because the grade reads its pins alone
$(PINS_DEF):
	env -u BUILD -u NETLIST -u SDC -u PINS_DEF -u SPARE_CLUSTERS -u MACRO_CLOCK_ADVANCE -u CTS_CLUSTER_DIAMETER \
	  $(MAKE) REVISION=absc final
endif
ifneq ($(filter compact lp,$(PART)),)
# likewise for the derivative, which reads only its pin order; none of its
# settings may reach revision 4's build
$(PIN_ORDER_DEF):
	env -u BUILD -u NETLIST -u SDC $(addprefix -u ,$(COMPACT_SETTINGS)) $(MAKE) REVISION=absc final
endif
else
# An ECO stage changes the previous revision's final database: the changed
# registers' cones are taken from this revision's netlist, placed beside their
# logic and routed, and hold is repaired as in the base.
PREVIOUS := $(PREVIOUS_$(REVISION))
PREVIOUS_BUILD := build/$(DESIGN)$(if $(filter base,$(PREVIOUS)),,_$(PREVIOUS))
ECO := $(if $(filter $(MENDED),$(REVISION)),$(MEND_ECO),$(lastword $(ECOS_$(REVISION))))

$(PREVIOUS_BUILD)/final/$(DESIGN).odb $(PREVIOUS_BUILD)/final/$(DESIGN).v $(PREVIOUS_BUILD)/final/$(DESIGN).def \
    $(PREVIOUS_BUILD)/eco/spares.txt: FORCE
	env -u BUILD -u NETLIST -u SDC $(MAKE) REVISION=$(PREVIOUS) final

ifeq ($(REVISION),abs)
# spare cells in free sites, and margin on the paths into the flags
$(BUILD)/eco/$(DESIGN).odb: $(PREVIOUS_BUILD)/final/$(DESIGN).odb $(NETLIST) $(SDC) \
    flow/setup.tcl flow/scan.tcl flow/extract.tcl flow/spares.tcl
	mkdir -p $(BUILD)/start $(@D)
	cp $(PREVIOUS_BUILD)/final/$(DESIGN).odb $(BUILD)/start/
	$(PNR) flow/spares.tcl 2>&1 | tee $(@D)/spares.log
else ifeq ($(REVISION),absc)
# the change from spare and tie cells, in the metal and via layers alone
$(BUILD)/eco/$(DESIGN).odb: $(PREVIOUS_BUILD)/final/$(DESIGN).odb $(PREVIOUS_BUILD)/final/$(DESIGN).v $(NETLIST) $(SDC) \
    $(PREVIOUS_BUILD)/final/$(DESIGN).def $(PREVIOUS_BUILD)/eco/spares.txt eco/$(ECO).registers \
    scripts/eco_cones.py scripts/eco_spares.py constraints/eco_remap.sdc flow/setup.tcl flow/extract.tcl flow/eco_metal.tcl
	mkdir -p $(BUILD)/start $(@D)
	cp $(PREVIOUS_BUILD)/final/$(DESIGN).odb $(BUILD)/start/
	cp $(PREVIOUS_BUILD)/eco/$(DESIGN).chains $(@D)/
	python3 scripts/eco_spares.py --netlist $(NETLIST) --start $(PREVIOUS_BUILD)/final/$(DESIGN).v \
	  --def $(PREVIOUS_BUILD)/final/$(DESIGN).def --spares $(PREVIOUS_BUILD)/eco/spares.txt \
	  --liberty $(ECO_PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(addprefix --lef ,$(ECO_LEFS)) \
	  --registers eco/$(ECO).registers --remap "$(ECO_REMAP)" --remap-sdc constraints/eco_remap.sdc --prefix eco_c --folder $(@D)/remap \
	  --output $(@D)/patch.tcl
	$(PNR) flow/eco_metal.tcl 2>&1 | tee $(@D)/eco.log
else
$(BUILD)/eco/$(DESIGN).odb: $(PREVIOUS_BUILD)/final/$(DESIGN).odb $(PREVIOUS_BUILD)/final/$(DESIGN).v $(NETLIST) \
    eco/$(ECO).registers scripts/eco_cones.py flow/setup.tcl flow/scan.tcl flow/eco_change.tcl
	mkdir -p $(BUILD)/start $(@D)
	cp $(PREVIOUS_BUILD)/final/$(DESIGN).odb $(BUILD)/start/
	python3 scripts/eco_cones.py --netlist $(NETLIST) --start $(PREVIOUS_BUILD)/final/$(DESIGN).v \
	  --liberty $(ECO_PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(addprefix --lef ,$(ECO_LEFS)) \
	  --registers eco/$(ECO).registers --prefix eco_$(firstword $(subst _, ,$(ECO))) --output $(@D)/patch.tcl
	$(PNR) flow/eco_change.tcl 2>&1 | tee $(@D)/eco.log
endif
endif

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
VIEW_SDC := constraints/$(DESIGN).sdc $(foreach mode,$(VIEW_MODES),constraints/$(DESIGN).$(mode).sdc) $(FUNC_SDC)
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
# tool's own. The slow corner's setup and the fast corner's hold are compared with the record of the
# revision's own sign-off run (runs/), which is set here from REVISION alone, so that no other revision's make
# and no environment variable can give it; a revision without a record fails the check.
VIEW_SIGNOFF_RUN ?= $(SIGNOFF_OUT)
VIEW_REFERENCE = $(firstword $(wildcard $(VIEW_SIGNOFF_RUN)/layout/final.v) $(BUILD)/final/$(DESIGN).v)
VIEW_SIGNOFF_RECORD_base := runs/signoff-route-6.txt
VIEW_SIGNOFF_RECORD_ab := runs/signoff-revision2-1.txt
VIEW_SIGNOFF_RECORD_abs := runs/signoff-revision3-1.txt
VIEW_SIGNOFF_RECORD_absc := runs/signoff-revision4-1.txt
VIEW_SIGNOFF_RECORD_f160 := runs/signoff-f160-1.txt
VIEW_SIGNOFF_RECORD_compact := runs/signoff-compact-2.txt
VIEW_SIGNOFF_RECORD_lp := runs/signoff-lp.txt
VIEW_SIGNOFF_RECORD := $(VIEW_SIGNOFF_RECORD_$(REVISION))
unexport VIEW_SIGNOFF_RECORD

check-views: $(VIEW_FILES)
	python3 scripts/check_lef.py --lef $(VIEWS)/$(DESIGN).lef --def $(BUILD)/final/$(DESIGN).def
	python3 scripts/check_netlist.py --view $(VIEWS)/$(DESIGN).v --reference $(VIEW_REFERENCE)
	@for corner in $(VIEW_CORNERS); do \
	  log=$(VIEWS)/logs/check_spef_$$corner.log; \
	  VIEW_SIGNOFF_RECORD=$(VIEW_SIGNOFF_RECORD) VIEW_CORNER=$$corner $(PNR) scripts/check_spef.tcl > $$log 2>&1; \
	  status=$$?; grep -E '^(spef|SPEF|Error)' $$log; \
	  [ $$status -eq 0 ] && grep -qx "SPEF $$corner PASS" $$log || exit 1; \
	done
	@log=$(VIEWS)/logs/check_sdc_slow.log; \
	VIEW_SIGNOFF_RECORD=$(VIEW_SIGNOFF_RECORD) VIEW_SDC=$(VIEWS)/$(DESIGN).func.sdc VIEW_CORNER=slow \
	  $(PNR) scripts/check_spef.tcl > $$log 2>&1; \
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
VIEW_RELEASE_base := base
VIEW_RELEASE_ab := revision2
VIEW_RELEASE_abs := revision3
VIEW_RELEASE_absc := revision4
VIEW_RELEASE_f160 := f160
VIEW_RELEASE_compact := compact
VIEW_RELEASE_lp := lowpower
VIEW_RELEASE ?= $(VIEW_RELEASE_$(REVISION))
VIEW_COMMITTED := $(VIEWS)/$(DESIGN).lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).lib) \
  $(foreach mode,$(VIEW_MODES),$(VIEWS)/$(DESIGN).$(mode).sdc)

committed-views: $(VIEW_COMMITTED)
	test -n "$(VIEW_RELEASE)" || { echo "revision $(REVISION) is a proved step, not a delivered revision"; exit 1; }
	mkdir -p views/$(VIEW_RELEASE)
	cp $(VIEW_COMMITTED) views/$(VIEW_RELEASE)/

# A build folder may hold only the synthesis products and the final layout, as a revision's does, so the
# stages between them are not made again when they are missing.
.SECONDARY: $(foreach stage,floorplan place cts route eco,$(BUILD)/$(stage)/$(DESIGN).odb)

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

# the final layout in colour: engines, rescale units, ECO cells and macros
PYTHON_EXE ?= python3
units-picture: $(BUILD)/final/$(DESIGN)-units.png

# The low-power derivative's picture marks the registers behind its bank gates.
BANK_GATES_SKIPPED := u_e1\.u_gate|u_datapath_gate|u_set[01]_gate

$(BUILD)/final/$(DESIGN)-units.png: $(BUILD)/final/$(DESIGN).def flow/picture.py
	$(if $(filter lp,$(REVISION)),python3 scripts/gated_banks.py --netlist $(BUILD)/final/$(DESIGN).v \
	  --registers $(BUILD)/final/gated.txt --skip '$(BANK_GATES_SKIPPED)' | tail -1)
	DEF=$< PNG=$@ $(if $(filter absc,$(REVISION)),USED=$(BUILD)/eco/patch.tcl) \
	  $(if $(filter lp,$(REVISION)),GATED=$(BUILD)/final/gated.txt) $(PYTHON_EXE) flow/picture.py

# the whole sign-off of one revision, both modes at every corner, then the
# checks that it does not make: the read-back of the views, the floorplan
# targets, the equivalence of each ECO step, the shift through every chain of
# the final netlist, the four-state run of the testbench, the macro pins, the
# restart and reset bench, and the latency of every channel in the final
# netlist with its layout's delays
ECO_STEPS_base := base
ECO_STEPS_ab := a ab
ECO_STEPS_abs := abs
ECO_STEPS_absc := absc
ECO_STEPS_f160 := f160
ECO_STEPS_compact := compact
ECO_STEPS_lp := lp

# SIGNOFF_FLAGS may add --release and --record
SIGNOFF_FLAGS ?=
SIGNOFF_THREADS ?= 8

signoff-revision: $(BUILD)/final/$(DESIGN).gds views
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)
	$(MAKE) check-views
ifneq ($(filter base f160 compact lp,$(REVISION)),)
	$(MAKE) check-floorplan
endif
	for step in $(ECO_STEPS_$(REVISION)); do \
	  env -u BUILD -u NETLIST -u SDC $(MAKE) REVISION=$$step equivalence \
	    EQUIVALENCE_NETLIST=build/$(DESIGN)$$(test $$step = base || echo _$$step)/final/$(DESIGN).v || exit 1; \
	done
ifneq ($(filter abs absc f160 compact lp,$(REVISION)),)
	$(MAKE) spares
endif
	$(MAKE) scan-shift SCAN_NETLIST=$(BUILD)/final/$(DESIGN).v
	$(MAKE) sim-xcheck
	$(MAKE) sim-pins
	$(MAKE) sim-restart-reset
	$(MAKE) sim-latency
ifneq ($(filter f160 lp,$(REVISION)),)
	$(MAKE) sim-lockstep-planted
	$(MAKE) sim-lockstep
endif

# static drop of the final layout's grid at the power of one window of the power run (power-phases
# first), fed over the supply straps as the sign-off feeds it
IR_WINDOWS ?= whole streaming
power-ir:
	@for window in $(IR_WINDOWS); do \
	  test -s $(BUILD)/power/$$window.saif || { echo "no activity of $$window in $(BUILD)/power"; exit 1; }; \
	  BUILD=$(BUILD) POWER_DIR=$(BUILD)/power IR_WINDOW=$$window POWER_SPEF=$(BUILD)/views/$(DESIGN)_typ.spef \
	    POWER_SAIF_SCOPE=TOP/newent_dmx_tb/dut $(OPENROAD) -threads 2 flow/ir_window.tcl \
	    > $(BUILD)/power/ir_$$window.log 2>&1 || { tail -5 $(BUILD)/power/ir_$$window.log; exit 1; }; \
	  test $$(grep -c '^Worstcase IR drop' $(BUILD)/power/ir_$$window.log) -eq 2 || exit 1; \
	  echo "$$window: $$(grep -E '^(Worstcase IR drop|Percentage drop)' $(BUILD)/power/ir_$$window.log | tr -s ' ' | paste -sd ' ')"; \
	done

# every delivered revision, the speed grade and the derivatives, or those that REVISIONS names
# The layouts are made one after another, since each revision starts from the one before it and the
# derivatives read revision 4's pins. The sign-off runs then go side by side, SIGNOFF_JOBS at a time with
# SIGNOFF_THREADS each, which fits the machine's 15 cores and its memory.
REVISIONS ?= base ab abs absc f160 compact lp
SIGNOFF_JOBS ?= 3
SIGNOFF_EACH_THREADS ?= 5
signoff:
	for revision in $(REVISIONS); do \
	  env -u BUILD -u NETLIST -u SDC $(MAKE) REVISION=$$revision gds views || exit 1; \
	done
	$(MAKE) -j $(SIGNOFF_JOBS) -k $(SIGNOFF_EACH)

# a static pattern, since make looks for no pattern rule behind a phony target
SIGNOFF_EACH := $(addprefix signoff-each-,$(REVISIONS))
.PHONY: $(SIGNOFF_EACH)
$(SIGNOFF_EACH): signoff-each-%:
	env -u BUILD -u NETLIST -u SDC $(MAKE) REVISION=$* signoff-revision SIGNOFF_THREADS=$(SIGNOFF_EACH_THREADS) \
	  > build/signoff-$*.log 2>&1; \
	status=$$?; echo "$*: exit $$status, $$(grep -m1 -E '^SIGNOFF (PASS|FAIL|OPEN|ERROR)' build/signoff-$*.log) (build/signoff-$*.log)"; \
	exit $$status

# spare cells of the final layout by kind and place, and the farthest cell from a cluster
SPARE_DISTANCE_UM := 150
spares: $(BUILD)/final/$(DESIGN).def scripts/spare_report.py
	python3 scripts/spare_report.py --def $< $(addprefix --lef ,$(ECO_LEFS)) --max-distance $(SPARE_DISTANCE_UM) \
	  --output $(BUILD)/final/spares.rpt | tail -1

early: $(BUILD)/place/$(DESIGN).def
	signoff run signoff/$(DESIGN).toml -j 4 --early $< --out build/signoff/early

# The grade's outline is revision 4's, held by its frozen check, so the starting utilization that sized
# the base's outline is reported and not judged there. The compact derivative's slot sets its own target,
# and the low-power derivative takes the compact derivative's outline as given.
# A part that takes ECO D is judged on its layout as released, which the ECO does not move.
FLOORPLAN_BUILD := $(if $(filter $(MENDED),$(REVISION)),build/$(DESIGN)_$(REVISION)-1.4,$(BUILD))
check-floorplan: $(FLOORPLAN_BUILD)/place/$(DESIGN).def
	python3 scripts/check_floorplan.py --floorplan $(FLOORPLAN_BUILD)/floorplan/$(DESIGN).def --placed $< \
	  --chains $(FLOORPLAN_BUILD)/place/$(DESIGN).chains $(if $(filter f160 lp,$(PART)),--outline-given) \
	  $(if $(filter compact lp,$(PART)),--targets compact)

# every check that CI runs, in order
ci:
	scripts/ci.sh

clean:
	rm -rf $(BUILD) build/signoff
