# ============================================================================
# backend.mk
# Clock tree, routing, ECO, GDS and hand-off views of oab_top
# ============================================================================

TOP_HANDOFF    := $(TOP)/handoff
TOP_MODES      := func func_iso shift
TOP_HANDOFF_FILES := oab_top.lef oab_top_slow.lib oab_top_typ.lib oab_top_fast.lib \
                  oab_top.v oab_top.spef oab_top_func.sdc oab_top_func_iso.sdc \
                  oab_top_shift.sdc oab_top.gds

# The clock tree and routing stages run on eight threads, pinned, since
# their results depend on the thread count.
TOP_BACKEND_CORES := 8

# The ECO runs on eight threads, pinned like the stages above.
TOP_ECO_CORES := 8

# ECO repeater floor in ps
# A wire of a failing path takes repeaters only where its wire delay at
# the slow corner exceeds twice a BUFx6f stage (about 30 ps).
TOP_ECO_REPEATER_FLOOR := 60

# ECO drive target in ps
# A driver whose output still misses the slew limit after the design
# repair is sized for this slew on its extracted load, 80% of the 320 ps
# limit, so that its rerouted wire keeps some room.
TOP_ECO_DRIVE_TARGET := 256

# ECO hold chain
# Where one buffer does not cover a hold miss, a pin may take a chain of
# up to three, while setup allows.
TOP_ECO_HOLD_CHAIN := 3

# ECO rounds
TOP_ECO_ROUNDS := 2

TOP_CTS_INPUTS := $(TOP_LAYOUT_SETTINGS) flow/oab_top/cts.tcl flow/oab_top/cts_repair.tcl \
                  flow/clock_tree.tcl flow/clock_gates.tcl flow/clock_figures.tcl flow/oab_top/trunk.tcl \
                  flow/oab_top/root_delay.tcl $(SLICE_CLOCK_FILES)
TOP_GRT_INPUTS := $(TOP_LAYOUT_SETTINGS) flow/oab_top/route.tcl
TOP_ROUTE_INPUTS := $(TOP_LAYOUT_SETTINGS)
TOP_ECO_INPUTS := $(TOP_LAYOUT_SETTINGS) flow/eco.tcl flow/oab_top/route.tcl flow/oab_top/backend.mk \
                  constraints/oab_top_func.sdc
TOP_FINAL_INPUTS := $(TOP_LAYOUT_SETTINGS) flow/oab_top/final_rc.tcl flow/final_timing.tcl
TOP_GDS_INPUTS := $(TOP_FINAL_INPUTS) $(SLICE_VIEWS)/oab_slice.gds
TOP_HANDOFF_INPUTS := $(TOP_LAYOUT_SETTINGS) $(TOP_VIEWS) $(TOP_SDC_INPUTS) flow/oab_top/handoff.tcl

.PHONY: top-cts top-grt top-route top-eco top-final top-handoff

top-cts: $(TOP)/cts.odb
top-grt: $(TOP)/global_route.odb
top-route: $(TOP)/routed.odb
top-eco: $(TOP)/eco.odb
top-final: $(TOP)/synth.v $(TOP)/final.odb $(TOP)/final.gds
top-handoff: $(TOP_HANDOFF)/manifest.txt

$(TOP_STAMPS)/cts.stamp: FORCE
	@$(call stamp,$@) $(TOP_CTS_INPUTS)

$(TOP_STAMPS)/grt.stamp: FORCE
	@$(call stamp,$@) $(TOP_GRT_INPUTS)

$(TOP_STAMPS)/route.stamp: FORCE
	@$(call stamp,$@) $(TOP_ROUTE_INPUTS)

$(TOP_STAMPS)/eco.stamp: FORCE
	@$(call stamp,$@) $(TOP_ECO_INPUTS)

$(TOP_STAMPS)/final.stamp: FORCE
	@$(call stamp,$@) $(TOP_FINAL_INPUTS)

$(TOP_STAMPS)/gds.stamp: FORCE
	@$(call stamp,$@) $(TOP_GDS_INPUTS)

$(TOP_STAMPS)/handoff.stamp: FORCE
	@$(call stamp,$@) $(TOP_HANDOFF_INPUTS)

# Clock tree, memory clock pins and repair on the built tree
$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_place.odb $(TOP_STAMPS)/cts.stamp
	$(call orfs,oab_top) NUM_CORES=$(TOP_BACKEND_CORES) do-4_1_cts do-4_cts

$(TOP)/cts.odb: $(TOP_RESULTS)/4_cts.odb
	cp $< $@

# Global routing and repair on its parasitics
$(TOP_RESULTS)/5_1_grt.odb: $(TOP_RESULTS)/4_cts.odb $(TOP_STAMPS)/grt.stamp
	$(call orfs,oab_top) NUM_CORES=$(TOP_BACKEND_CORES) do-5_1_grt

$(TOP)/global_route.odb: $(TOP_RESULTS)/5_1_grt.odb
	cp $< $@

# Detailed routing and filler cells
$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/5_1_grt.odb $(TOP_STAMPS)/route.stamp
	$(call orfs,oab_top) NUM_CORES=$(TOP_BACKEND_CORES) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(TOP)/routed.odb: $(TOP_RESULTS)/5_route.odb
	cp $< $@

# Timing and slew ECO on the routed top's extracted parasitics
# A round whose read after the route still misses setup, hold or the slew
# limit is followed by another on its result, up to the round limit.
$(TOP_RESULTS)/5_4_eco.odb: $(TOP_RESULTS)/5_route.odb $(TOP_STAMPS)/eco.stamp
	rm -f $(TOP_RESULTS)/5_4_eco.status
	for round in $$(seq 1 $(TOP_ECO_ROUNDS)); do \
	  source=5_route; \
	  if [ $$round -gt 1 ]; then \
	    awk '$$1 != "slew" && $$2 < 0 { miss = 1 } $$1 == "slew" && $$2 > 0 { miss = 1 } END { exit !miss }' \
	      $(TOP_RESULTS)/5_4_eco.status || break; \
	    source=5_4_eco_round$$((round - 1)); \
	    cp $(TOP_RESULTS)/5_4_eco.odb $(TOP_RESULTS)/$$source.odb; \
	  fi; \
	  $(call orfs,oab_top) NUM_CORES=$(TOP_ECO_CORES) RUN_SCRIPT=$(ROOT)/flow/eco.tcl \
	    OAB_ECO_SOURCE=$$source OAB_ECO_REPEATER_FLOOR=$(TOP_ECO_REPEATER_FLOOR) \
	    OAB_ECO_DRIVE_TARGET=$(TOP_ECO_DRIVE_TARGET) OAB_ECO_RESTORE=1 \
	    OAB_ECO_HOLD_CHAIN=$(TOP_ECO_HOLD_CHAIN) \
	    RUN_LOG_NAME_STEM=5_4_eco_round$$round run || exit 1; \
	done

$(TOP)/eco.odb: $(TOP_RESULTS)/5_4_eco.odb
	cp $< $@

# Extraction, final report and GDS of the ECO database
# The flow sets no metal fill, so the fill step would only copy its input.
# The ECO database and its SDC take that copy's place.
$(TOP_RESULTS)/6_final.odb: $(TOP_RESULTS)/5_4_eco.odb $(TOP_STAMPS)/final.stamp
	cp $(TOP_RESULTS)/5_4_eco.odb $(TOP_RESULTS)/6_1_fill.odb
	cp $(TOP_RESULTS)/5_4_eco.sdc $(TOP_RESULTS)/6_1_fill.sdc
	cp $(TOP_RESULTS)/5_4_eco.sdc $(TOP_RESULTS)/6_final.sdc
	$(call orfs,oab_top) NUM_CORES=$(TOP_BACKEND_CORES) do-6_report

# The merge takes the slice's published GDS, so a new slice GDS redoes it.
$(TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/6_final.odb $(TOP_STAMPS)/gds.stamp
	$(call orfs,oab_top) do-gds

$(TOP)/final.odb: $(TOP_RESULTS)/6_final.odb
	cp $< $@

$(TOP)/final.gds: $(TOP_RESULTS)/6_final.gds
	cp $< $@

# Hand-off views of the routed top after its ECO, timed against the
# slice's published views: one session a corner for the Liberty, one a mode
# for the constraints. The kit's extraction rules hold one corner, so one
# SPEF serves every timing corner. The manifest is written last, so an
# interrupted run leaves no complete set behind.
$(TOP_HANDOFF)/manifest.txt: $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.gds $(TOP_STAMPS)/handoff.stamp
	rm -rf $(TOP_HANDOFF)
	mkdir -p $(TOP_HANDOFF)
	for corner in slow typ fast; do \
	  OAB_HANDOFF_DIR=$(TOP_HANDOFF) $(call orfs,oab_top) CORNERS=$$corner \
	    RUN_SCRIPT=$(ROOT)/flow/oab_top/handoff.tcl RUN_LOG_NAME_STEM=handoff_$$corner run > /dev/null || exit 1; \
	done
	for mode in $(TOP_MODES); do \
	  OAB_HANDOFF_DIR=$(TOP_HANDOFF) OAB_HANDOFF_MODE=$$mode OAB_HANDOFF_SDC=constraints/oab_top_$$mode.sdc \
	    $(call orfs,oab_top) RUN_SCRIPT=$(ROOT)/flow/oab_top/handoff.tcl \
	    RUN_LOG_NAME_STEM=handoff_$$mode run > /dev/null || exit 1; \
	done
	cp $(TOP_RESULTS)/6_final.v $(TOP_HANDOFF)/oab_top.v
	cp $(TOP_RESULTS)/6_final.spef $(TOP_HANDOFF)/oab_top.spef
	cp $(TOP_RESULTS)/6_final.gds $(TOP_HANDOFF)/oab_top.gds
	cd $(TOP_HANDOFF) && { \
	  echo "commit $$(git -C $(ROOT) describe --always --dirty 2>/dev/null || echo unknown)"; \
	  sha256sum $(TOP_HANDOFF_FILES); \
	} > manifest.tmp
	mv $(TOP_HANDOFF)/manifest.tmp $@

# Clock latency and port register skew of the routed top after its ECO
.PHONY: top-clock
top-clock: $(TOP)/clock.rpt

$(TOP)/clock.rpt: $(TOP_RESULTS)/6_final.odb flow/clock_report.tcl
	$(call orfs,oab_top) OAB_CLOCK_STAGE=6_final RUN_SCRIPT=$(ROOT)/flow/clock_report.tcl \
	  RUN_LOG_NAME_STEM=clock run | sed -n '/^Clock network delay/,$$p' > $@.tmp
	grep -q '^every endpoint' $@.tmp
	mv $@.tmp $@
