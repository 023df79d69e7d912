# ============================================================================
# backend.mk
# Clock tree, routing, ECO and hand-off views of oab_slice
# ============================================================================

SLICE_HANDOFF  := $(SLICE)/handoff

# The clock tree and routing stages run on eight threads, pinned, since
# their results depend on the thread count.
SLICE_BACKEND_CORES := 8

# The ECO runs on eight threads, pinned like the stages above. Its
# detailed route sweeps the whole die and takes about 23 GB, so nothing
# else that routes may run beside it.
SLICE_ECO_CORES := 8

# ECO margins in ps
# The lane port paths of the slice have little room between setup and
# hold, so a setup repair to the top's 30 ps margin breaks their hold, and
# the hold buffers that restore it crowd the pin edge.
SLICE_ECO_SETUP_MARGIN := 10
SLICE_ECO_HOLD_MARGIN := 5

# ECO route pass limit
# Slice 16's ECO route reached one violation at pass 29 and held it to
# pass 54. Passes 30 to 35 took 6 min together, and passes 36 to 54 took
# 72 min with no change, up to 29 min each on the last tile.
SLICE_ECO_ROUTE_PASSES := 36

# ECO route of the whole slice
# The slice's route of the changed nets alone settled at 316 violations
# by the pin edge, so the slice routes every net again from its guides,
# and takes no rounds after it.
SLICE_ECO_WHOLE_ROUTE := 1
SLICE_ECO_ROUTE_ROUNDS := 1

# ECO drive target in ps
# As on the top, a driver still over the slew limit after the design
# repair is sized for 80% of the 320 ps limit on its extracted load.
SLICE_ECO_DRIVE_TARGET := 256

SLICE_HANDOFF_FILES := oab_slice.lef oab_slice_slow.lib oab_slice_typ.lib \
                  oab_slice_fast.lib oab_slice.v oab_slice.spef oab_slice.gds \
                  oab_slice_clock_slow.txt oab_slice_clock_typ.txt oab_slice_clock_fast.txt

SLICE_CTS_INPUTS := $(SLICE_SETTINGS) flow/oab_slice/cts.tcl flow/oab_slice/cts_repair.tcl \
                  flow/clock_tree.tcl flow/clock_gates.tcl
SLICE_GRT_INPUTS := $(SLICE_SETTINGS) flow/oab_slice/route.tcl
SLICE_ROUTE_INPUTS := $(SLICE_SETTINGS)
SLICE_ECO_INPUTS := $(SLICE_SETTINGS) flow/eco.tcl flow/oab_slice/route.tcl flow/oab_slice/backend.mk \
                  constraints/oab_slice_func.sdc
SLICE_FINAL_INPUTS := $(SLICE_SETTINGS) flow/oab_slice/final.tcl flow/final_timing.tcl
SLICE_HANDOFF_INPUTS := $(SLICE_SETTINGS) flow/oab_slice/handoff.tcl flow/clock_figures.tcl

.PHONY: slice-cts slice-grt slice-route slice-eco slice-final slice-signoff-views

slice-cts: $(SLICE)/cts.odb
slice-grt: $(SLICE)/global_route.odb
slice-route: $(SLICE)/routed.odb
slice-eco: $(SLICE)/eco.odb
slice-final: $(SLICE)/synth.v $(SLICE)/final.odb $(SLICE)/final.gds

$(SLICE_STAMPS)/cts.stamp: FORCE
	@$(call stamp,$@) $(SLICE_CTS_INPUTS)

$(SLICE_STAMPS)/grt.stamp: FORCE
	@$(call stamp,$@) $(SLICE_GRT_INPUTS)

$(SLICE_STAMPS)/route.stamp: FORCE
	@$(call stamp,$@) $(SLICE_ROUTE_INPUTS)

$(SLICE_STAMPS)/eco.stamp: FORCE
	@$(call stamp,$@) $(SLICE_ECO_INPUTS)

$(SLICE_STAMPS)/final.stamp: FORCE
	@$(call stamp,$@) $(SLICE_FINAL_INPUTS)

$(SLICE_STAMPS)/handoff.stamp: FORCE
	@$(call stamp,$@) $(SLICE_HANDOFF_INPUTS)

# Clock tree, macro clock pins and repair on the built tree
$(SLICE_RESULTS)/4_cts.odb: $(SLICE_RESULTS)/3_place.odb $(SLICE_STAMPS)/cts.stamp
	$(call orfs,oab_slice) NUM_CORES=$(SLICE_BACKEND_CORES) do-4_1_cts do-4_cts

$(SLICE)/cts.odb: $(SLICE_RESULTS)/4_cts.odb
	cp $< $@

# Global routing and repair on its parasitics
$(SLICE_RESULTS)/5_1_grt.odb: $(SLICE_RESULTS)/4_cts.odb $(SLICE_STAMPS)/grt.stamp
	$(call orfs,oab_slice) NUM_CORES=$(SLICE_BACKEND_CORES) do-5_1_grt

$(SLICE)/global_route.odb: $(SLICE_RESULTS)/5_1_grt.odb
	cp $< $@

# Detailed routing and filler cells
$(SLICE_RESULTS)/5_route.odb: $(SLICE_RESULTS)/5_1_grt.odb $(SLICE_STAMPS)/route.stamp
	$(call orfs,oab_slice) NUM_CORES=$(SLICE_BACKEND_CORES) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(SLICE)/routed.odb: $(SLICE_RESULTS)/5_route.odb
	cp $< $@

# Timing and slew ECO on the routed slice's extracted parasitics
$(SLICE_RESULTS)/5_4_eco.odb: $(SLICE_RESULTS)/5_route.odb $(SLICE_STAMPS)/eco.stamp
	$(call orfs,oab_slice) NUM_CORES=$(SLICE_ECO_CORES) RUN_SCRIPT=$(ROOT)/flow/eco.tcl \
	  OAB_ECO_SETUP_MARGIN=$(SLICE_ECO_SETUP_MARGIN) OAB_ECO_HOLD_MARGIN=$(SLICE_ECO_HOLD_MARGIN) \
	  DETAILED_ROUTE_END_ITERATION=$(SLICE_ECO_ROUTE_PASSES) OAB_ECO_WHOLE_ROUTE=$(SLICE_ECO_WHOLE_ROUTE) \
	  OAB_ECO_ROUTE_ROUNDS=$(SLICE_ECO_ROUTE_ROUNDS) OAB_ECO_DRIVE_TARGET=$(SLICE_ECO_DRIVE_TARGET) \
	  OAB_ECO_RESTORE=1 RUN_LOG_NAME_STEM=5_4_eco run

$(SLICE)/eco.odb: $(SLICE_RESULTS)/5_4_eco.odb
	cp $< $@

# Extraction, final report and GDS of the ECO database
# The flow sets no metal fill, so the fill step would only copy its input.
# The ECO database and its SDC take that copy's place.
$(SLICE_RESULTS)/6_final.odb: $(SLICE_RESULTS)/5_4_eco.odb $(SLICE_STAMPS)/final.stamp
	cp $(SLICE_RESULTS)/5_4_eco.odb $(SLICE_RESULTS)/6_1_fill.odb
	cp $(SLICE_RESULTS)/5_4_eco.sdc $(SLICE_RESULTS)/6_1_fill.sdc
	cp $(SLICE_RESULTS)/5_4_eco.sdc $(SLICE_RESULTS)/6_final.sdc
	$(call orfs,oab_slice) NUM_CORES=$(SLICE_BACKEND_CORES) do-6_report

$(SLICE_RESULTS)/6_final.gds: $(SLICE_RESULTS)/6_final.odb
	$(call orfs,oab_slice) do-gds

$(SLICE)/final.odb: $(SLICE_RESULTS)/6_final.odb
	cp $< $@

$(SLICE)/final.gds: $(SLICE_RESULTS)/6_final.gds
	cp $< $@

# Hand-off views, one session a corner, from the routed slice after its ECO
$(SLICE_HANDOFF)/oab_slice.lef: $(SLICE_RESULTS)/6_final.odb $(SLICE_RESULTS)/6_final.gds $(SLICE_STAMPS)/handoff.stamp
	mkdir -p $(SLICE_HANDOFF)
	for corner in slow typ fast; do \
	  OAB_HANDOFF_DIR=$(SLICE_HANDOFF) $(call orfs,oab_slice) CORNERS=$$corner \
	    RUN_SCRIPT=$(ROOT)/flow/oab_slice/handoff.tcl RUN_LOG_NAME_STEM=handoff_$$corner run > /dev/null || exit 1; \
	done
	cp $(SLICE_RESULTS)/6_final.v $(SLICE_HANDOFF)/oab_slice.v
	cp $(SLICE_RESULTS)/6_final.spef $(SLICE_HANDOFF)/oab_slice.spef
	cp $(SLICE_RESULTS)/6_final.gds $(SLICE_HANDOFF)/oab_slice.gds

# The published views change only when their content does, so the top's
# stamps see no change from a rebuild that gives the same views.
slice-signoff-views: $(SLICE_HANDOFF)/oab_slice.lef
	mkdir -p $(SLICE_VIEWS)
	for file in $(SLICE_HANDOFF_FILES); do \
	  cmp -s $(SLICE_HANDOFF)/$$file $(SLICE_VIEWS)/$$file || cp $(SLICE_HANDOFF)/$$file $(SLICE_VIEWS)/$$file; \
	done

# Clock latency and port register skew of the routed slice after its ECO
.PHONY: slice-clock
slice-clock: $(SLICE)/clock.rpt

$(SLICE)/clock.rpt: $(SLICE_RESULTS)/6_final.odb flow/clock_report.tcl
	$(call orfs,oab_slice) OAB_CLOCK_STAGE=6_final RUN_SCRIPT=$(ROOT)/flow/clock_report.tcl \
	  RUN_LOG_NAME_STEM=clock run | sed -n '/^Clock network delay/,$$p' > $@.tmp
	grep -q '^every endpoint' $@.tmp
	mv $@.tmp $@
