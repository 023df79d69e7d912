# ============================================================================
# Makefile
# Implementation flow of oab_slice and oab_top
# ============================================================================

SHELL          := /bin/bash
.SHELLFLAGS    := -o pipefail -c
.DEFAULT_GOAL  := slice-place

ROOT           := $(CURDIR)
BUILD          := $(ROOT)/build
FLOW_HOME      ?= /opt/orfs/flow

# The platform overwrites DONT_USE_CELLS in its own config.mk, so the list
# goes on the command line. DFFHQx4 has no scan twin.
DONT_USE       := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

TOOL_VERSIONS  := $(shell yosys -V 2>/dev/null; openroad -version 2>/dev/null)

# ORFS run for one level: $(call orfs,LEVEL) TARGETS
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
         FLOW_HOME=$(FLOW_HOME) \
         DESIGN_CONFIG=$(ROOT)/flow/$(1)/config.mk \
         WORK_HOME=$(BUILD)/$(1) \
         OAB_ROOT=$(ROOT) \
         SLICE_VIEWS=$(SLICE_VIEWS) \
         DONT_USE_CELLS='$(DONT_USE)'

stamp = STAGE_SETTINGS='$(DONT_USE) $(TOOL_VERSIONS)' scripts/stage_hash.sh $(1)

.PHONY: FORCE
FORCE:

# ============================================================================
# oab_slice
# ============================================================================

SLICE          := $(BUILD)/oab_slice
SLICE_RESULTS  := $(SLICE)/results/asap7/oab_slice/base
SLICE_LOGS     := $(SLICE)/logs/asap7/oab_slice/base
SLICE_STAMPS   := $(SLICE)/stamps
SLICE_VIEWS    := $(SLICE)/views
SLICE_VIEW_SOURCE ?= 3_place

# The slice reads only the wrappers it instantiates, so top-only changes
# under rtl/lib leave its stages alone.
SLICE_LIB      := oab_clock_gate oab_march oab_ram_256x128 oab_regfile_128x64 oab_regfile_64x64
SLICE_RTL      ?= $(patsubst %,rtl/lib/%.sv,$(SLICE_LIB)) $(sort $(wildcard rtl/slice/*.sv))
SLICE_SETTINGS := flow/common.mk flow/oab_slice/config.mk flow/synth_attributes.tcl
SLICE_SDC      := constraints/oab_slice_func.sdc constraints/oab_slice_shift.sdc

SLICE_SYNTH_INPUTS := $(SLICE_RTL) $(SLICE_SETTINGS)
SLICE_SDC_INPUTS := $(SLICE_SDC) flow/sdc_gate.tcl flow/gates.tcl
SLICE_FLOORPLAN_INPUTS := $(SLICE_SETTINGS) \
                    flow/oab_slice/scan.tcl flow/oab_slice/floorplan.tcl \
                    flow/oab_slice/pins.tcl flow/oab_slice/macros.tcl flow/macro_tracks.tcl \
                    flow/oab_slice/pdn.tcl flow/oab_slice/supplies.tcl flow/gates.tcl \
                    scripts/scan_swap.tcl
SLICE_GP_INPUTS := $(SLICE_SETTINGS) flow/oab_slice/stitch.tcl flow/oab_slice/place.tcl \
                    flow/gates.tcl scripts/scan_stitch.tcl
SLICE_PLACE_INPUTS := $(SLICE_SETTINGS)

.PHONY: slice-synth slice-floorplan slice-gp slice-place slice-views slice-check \
        slice-early slice-picture slice-timing clean-slice

slice-synth: $(SLICE)/synth.v $(SLICE)/sdc_gate.log
slice-floorplan: $(SLICE)/floorplan.odb
slice-gp: $(SLICE)/global_place.odb
slice-place: $(SLICE)/placed.odb
slice-views: $(SLICE_VIEWS)/oab_slice.lef

$(SLICE_STAMPS)/synth.stamp: FORCE
	@$(call stamp,$@) $(SLICE_SYNTH_INPUTS)

$(SLICE_STAMPS)/sdc.stamp: FORCE
	@$(call stamp,$@) $(SLICE_SDC_INPUTS)

$(SLICE_STAMPS)/floorplan.stamp: FORCE
	@$(call stamp,$@) $(SLICE_FLOORPLAN_INPUTS)

$(SLICE_STAMPS)/gp.stamp: FORCE
	@$(call stamp,$@) $(SLICE_GP_INPUTS)

$(SLICE_STAMPS)/place.stamp: FORCE
	@$(call stamp,$@) $(SLICE_PLACE_INPUTS)

# Synthesis, and the netlist's database with the flow's SDC
$(SLICE_RESULTS)/1_2_yosys.v: $(SLICE_STAMPS)/synth.stamp
	$(call orfs,oab_slice) do-yosys-canonicalize do-yosys

$(SLICE_RESULTS)/1_synth.odb: $(SLICE_RESULTS)/1_2_yosys.v $(SLICE_STAMPS)/sdc.stamp
	cp constraints/oab_slice_func.sdc $(SLICE_RESULTS)/1_2_yosys.sdc
	$(call orfs,oab_slice) do-1_synth

$(SLICE)/synth.v: $(SLICE_RESULTS)/1_synth.odb
	cp $(SLICE_RESULTS)/1_2_yosys.v $@

# Every mode's SDC read strictly on the synthesized netlist
$(SLICE)/sdc_gate.log: $(SLICE_RESULTS)/1_synth.odb
	for sdc in $(SLICE_SDC); do \
	  OAB_SDC=$$sdc $(call orfs,oab_slice) RUN_SCRIPT=$(ROOT)/flow/sdc_gate.tcl \
	    RUN_LOG_NAME_STEM=sdc_gate run || exit 1; \
	done > $@.tmp
	mv $@.tmp $@

# Floorplan: scan flops, outline, pins, macros, taps, power grid
$(SLICE_RESULTS)/2_floorplan.odb: $(SLICE)/sdc_gate.log $(SLICE_STAMPS)/floorplan.stamp
	$(call orfs,oab_slice) do-2_1_floorplan do-2_2_floorplan_macro \
	  do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

$(SLICE)/floorplan.odb: $(SLICE_RESULTS)/2_floorplan.odb
	cp $< $@

# Global placement and scan stitching
$(SLICE_RESULTS)/3_3_place_gp.odb: $(SLICE_RESULTS)/2_floorplan.odb $(SLICE_STAMPS)/gp.stamp
	$(call orfs,oab_slice) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(SLICE)/global_place.odb: $(SLICE_RESULTS)/3_3_place_gp.odb
	cp $< $@

# Repair and detailed placement
$(SLICE_RESULTS)/3_place.odb: $(SLICE_RESULTS)/3_3_place_gp.odb $(SLICE_STAMPS)/place.stamp
	$(call orfs,oab_slice) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(SLICE)/placed.odb: $(SLICE_RESULTS)/3_place.odb
	cp $< $@

# Timing views for the top, one session a corner
$(SLICE_VIEWS)/oab_slice.lef: $(SLICE_RESULTS)/$(SLICE_VIEW_SOURCE).odb $(SLICE_STAMPS)/sdc.stamp
	mkdir -p $(SLICE_VIEWS)
	for corner in slow fast typ; do \
	  OAB_VIEW_SOURCE=$(SLICE_VIEW_SOURCE) OAB_VIEW_SDC=constraints/oab_slice_func.sdc \
	  OAB_VIEW_DIR=$(SLICE_VIEWS) $(call orfs,oab_slice) CORNERS=$$corner \
	    RUN_SCRIPT=$(ROOT)/flow/views.tcl RUN_LOG_NAME_STEM=views_$$corner run > /dev/null || exit 1; \
	done

# Floorplan and scan targets of the placed slice
slice-check: $(SLICE)/global_place.odb
	CHECK_LEVEL=oab_slice CHECK_ODB=$(SLICE)/global_place.odb \
	CHECK_SETTINGS=flow/oab_slice/config.mk CHECK_LIMITS=signoff/oab_slice.limits.toml \
	  openroad -exit -no_init -no_splash -threads 4 scripts/check_floorplan.tcl

slice-timing: $(SLICE)/placed.odb
	$(call orfs,oab_slice) RUN_SCRIPT=$(ROOT)/flow/report_timing.tcl \
	  RUN_LOG_NAME_STEM=timing run > $(SLICE)/timing.rpt

slice-early: $(SLICE)/global_place.odb
	signoff run signoff/oab_slice.toml --early $(SLICE)/global_place.odb

slice-picture: $(SLICE)/placed.odb
	OAB_PICTURE_ODB=$(SLICE)/placed.odb OAB_PICTURE=$(SLICE)/placed.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/picture.tcl

clean-slice:
	rm -rf $(SLICE)

# ============================================================================
# oab_top
# ============================================================================

TOP            := $(BUILD)/oab_top
TOP_RESULTS    := $(TOP)/results/asap7/oab_top/base
TOP_STAMPS     := $(TOP)/stamps

TOP_RTL        ?= $(sort $(wildcard rtl/lib/*.sv) $(wildcard rtl/top/*.sv))
TOP_SETTINGS   := flow/common.mk flow/oab_top/config.mk flow/synth_attributes.tcl
TOP_SDC        := constraints/oab_top_func.sdc constraints/oab_top_func_iso.sdc \
                  constraints/oab_top_shift.sdc
TOP_VIEWS      := $(SLICE_VIEWS)/oab_slice.lef $(SLICE_VIEWS)/oab_slice_slow.lib \
                  $(SLICE_VIEWS)/oab_slice_fast.lib $(SLICE_VIEWS)/oab_slice_typ.lib
SLICE_CLOCK_FILES := $(SLICE_VIEWS)/oab_slice_clock_slow.txt $(SLICE_VIEWS)/oab_slice_clock_fast.txt

# The top reads the slice's published views. make builds them only when they
# are absent, so slice work in progress never rebuilds the slice from here,
# and the floorplan stamp reruns the top whenever the views' content changes.
TOP_VIEW_PREREQUISITE := $(if $(wildcard $(SLICE_VIEWS)/oab_slice.lef),,$(SLICE_VIEWS)/oab_slice.lef)

TOP_LAYOUT_SETTINGS := $(TOP_SETTINGS) flow/oab_top/layout.mk

TOP_SYNTH_INPUTS := $(TOP_RTL) $(TOP_SETTINGS)
TOP_SDC_INPUTS := $(TOP_SDC) constraints/oab_top_interfaces.sdc flow/sdc_gate.tcl flow/gates.tcl
TOP_FLOORPLAN_INPUTS := $(TOP_LAYOUT_SETTINGS) $(TOP_VIEWS) \
                    constraints/oab_top_func.sdc constraints/oab_top_interfaces.sdc \
                    flow/oab_top/scan.tcl flow/oab_top/floorplan.tcl flow/oab_top/layout.tcl \
                    flow/oab_top/pins.tcl flow/oab_top/macros.tcl flow/macro_tracks.tcl \
                    flow/oab_top/pdn.tcl flow/oab_top/bumps.csv flow/oab_top/bump_sources.toml \
                    flow/oab_top/supplies.tcl flow/gates.tcl scripts/scan_swap.tcl
TOP_GP_INPUTS  := $(TOP_LAYOUT_SETTINGS) flow/oab_top/stitch.tcl flow/oab_top/place.tcl \
                    flow/gates.tcl scripts/scan_stitch.tcl
TOP_PLACE_INPUTS := $(TOP_LAYOUT_SETTINGS) flow/oab_top/repair.tcl

.PHONY: top-synth top-floorplan top-gp top-place top-timing top-check top-early \
        top-picture clean-top

top-synth: $(TOP)/synth.v $(TOP)/sdc_gate.log
top-floorplan: $(TOP)/floorplan.odb
top-gp: $(TOP)/global_place.odb
top-place: $(TOP)/placed.odb

$(TOP_STAMPS)/synth.stamp: FORCE
	@$(call stamp,$@) $(TOP_SYNTH_INPUTS)

$(TOP_STAMPS)/sdc.stamp: FORCE
	@$(call stamp,$@) $(TOP_SDC_INPUTS)

$(TOP_STAMPS)/floorplan.stamp: FORCE
	@$(call stamp,$@) $(TOP_FLOORPLAN_INPUTS)

$(TOP_STAMPS)/views.stamp: FORCE
	@$(call stamp,$@) $(TOP_VIEWS)

$(TOP_STAMPS)/gp.stamp: FORCE
	@$(call stamp,$@) $(TOP_GP_INPUTS)

$(TOP_STAMPS)/place.stamp: FORCE
	@$(call stamp,$@) $(TOP_PLACE_INPUTS)

# Synthesis against the slice's timing views
$(TOP_RESULTS)/1_2_yosys.v: $(TOP_STAMPS)/synth.stamp $(TOP_VIEW_PREREQUISITE)
	$(call orfs,oab_top) do-yosys-canonicalize do-yosys

# The database takes the slice's LEF in at this step, so new views rebuild
# it, and the floorplan after it.
$(TOP_RESULTS)/1_synth.odb: $(TOP_RESULTS)/1_2_yosys.v $(TOP_STAMPS)/sdc.stamp $(TOP_STAMPS)/views.stamp
	cp constraints/oab_top_func.sdc $(TOP_RESULTS)/1_2_yosys.sdc
	$(call orfs,oab_top) do-1_synth

$(TOP)/synth.v: $(TOP_RESULTS)/1_synth.odb
	cp $(TOP_RESULTS)/1_2_yosys.v $@

$(TOP)/sdc_gate.log: $(TOP_RESULTS)/1_synth.odb
	for sdc in $(TOP_SDC); do \
	  OAB_SDC=$$sdc $(call orfs,oab_top) RUN_SCRIPT=$(ROOT)/flow/sdc_gate.tcl \
	    RUN_LOG_NAME_STEM=sdc_gate run || exit 1; \
	done > $@.tmp
	mv $@.tmp $@

# Floorplan: scan flops, outline, pins, slices and memories, keep-out, taps,
# power grid. Every mode's SDC must pass the gate first, but only the
# netlist and the flow's own SDC rerun the floorplan.
$(TOP_RESULTS)/2_floorplan.odb: $(TOP_RESULTS)/1_2_yosys.v $(TOP_STAMPS)/floorplan.stamp | $(TOP)/sdc_gate.log
	$(call orfs,oab_top) do-2_1_floorplan do-2_2_floorplan_macro \
	  do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

$(TOP)/floorplan.odb: $(TOP_RESULTS)/2_floorplan.odb
	cp $< $@

# Global placement and scan stitching
$(TOP_RESULTS)/3_3_place_gp.odb: $(TOP_RESULTS)/2_floorplan.odb $(TOP_STAMPS)/gp.stamp
	$(call orfs,oab_top) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(TOP)/global_place.odb: $(TOP_RESULTS)/3_3_place_gp.odb
	cp $< $@

# Repair and detailed placement
$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/3_3_place_gp.odb $(TOP_STAMPS)/place.stamp
	$(call orfs,oab_top) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(TOP)/placed.odb: $(TOP_RESULTS)/3_place.odb
	cp $< $@

# Floorplan and scan targets of the placed top. Global placement spreads
# cells over the keep-out and channels, which have no rows, and detailed
# placement moves them out, so the check reads the placed database.
top-check: $(TOP)/placed.odb
	CHECK_LEVEL=oab_top CHECK_ODB=$(TOP)/placed.odb \
	CHECK_SETTINGS=flow/oab_top/layout.mk CHECK_LIMITS=signoff/oab_top.limits.toml \
	  openroad -exit -no_init -no_splash -threads 4 scripts/check_floorplan.tcl

# TIMING_STAGE=5_1_grt reads the global route stage instead, and
# TIMING_PINS lists the worst setup paths to the pins that it matches.
TIMING_STAGE ?= 3_place
TIMING_PINS ?=

top-timing: $(TOP)/placed.odb
	$(call orfs,oab_top) RUN_SCRIPT=$(ROOT)/flow/report_timing.tcl OAB_TIMING_STAGE=$(TIMING_STAGE) \
	  OAB_TIMING_PINS='$(TIMING_PINS)' \
	  RUN_LOG_NAME_STEM=timing run > $(TOP)/timing_$(TIMING_STAGE).rpt

top-early: $(TOP)/global_place.odb
	signoff run signoff/oab_top.toml --early $(TOP)/global_place.odb

top-picture: $(TOP)/placed.odb
	OAB_PICTURE_ODB=$(TOP)/placed.odb OAB_PICTURE=$(TOP)/placed.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/picture.tcl

clean-top:
	rm -rf $(TOP)

# ============================================================================
# Continuous integration and formal models
# ============================================================================

.PHONY: ci
ci:
	NUM_CORES=$(or $(NUM_CORES),4) scripts/ci.sh

-include flow/oab_slice/backend.mk
-include flow/oab_top/backend.mk
-include flow/checks.mk
-include formal/model.mk
-include formal/proofs.mk

# ============================================================================
# Full sign-off
# ============================================================================

# Every level is rebuilt from this checkout, the slice's routed views are
# published to the top, and the sign-off command and the project's own
# checks run on the results. Every step runs, and any failure fails the
# target at the end.
.PHONY: signoff handoff

handoff:
	$(MAKE) slice-final slice-signoff-views slice-clock
	$(MAKE) top-final top-handoff top-clock

signoff: handoff
	status=0; \
	signoff run signoff/oab_slice.toml --record --out $(BUILD)/signoff/oab_slice || status=1; \
	signoff run signoff/oab_top.toml --record --out $(BUILD)/signoff/oab_top || status=1; \
	for check in flat-timing four-state scan-flush bist-gate scan-capture; do \
	  $(MAKE) $$check || status=1; \
	done; \
	exit $$status
