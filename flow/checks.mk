# ============================================================================
# checks.mk
# Project checks on the final netlists of both levels
# ============================================================================

CHECKS         := $(BUILD)/checks
TOP_LOGS       := $(TOP)/logs/asap7/oab_top/base

# Final netlists and databases of both levels
CHECK_TOP_NETLIST    ?= $(TOP_RESULTS)/6_final.v
CHECK_SLICE_NETLIST  ?= $(SLICE_RESULTS)/6_final.v
CHECK_TOP_ODB        ?= $(TOP_RESULTS)/6_final.odb
CHECK_SLICE_ODB      ?= $(SLICE_RESULTS)/6_final.odb

# The kit has one extraction set, so the flow writes one SPEF a level for
# every corner. A folder with SS.spef, TT.spef and FF.spef serves as well.
CHECK_TOP_PARASITICS   ?= $(TOP_RESULTS)/6_final.spef
CHECK_SLICE_PARASITICS ?= $(SLICE_RESULTS)/6_final.spef

.PHONY: scan-flush four-state flat-timing

# Scan shift flush of all 20 chains on the final netlists
scan-flush: $(TOP_RESULTS)/6_final.odb $(SLICE_RESULTS)/6_final.odb
	mkdir -p $(CHECKS)
	TOP_STITCH_LOG=$(TOP_LOGS)/3_1_place_gp_skip_io.log \
	SLICE_STITCH_LOG=$(SLICE_LOGS)/3_1_place_gp_skip_io.log \
	SCAN_FLUSH_WORK=$(CHECKS)/scan_flush SIM_THREADS=4 \
	  scripts/scan_flush.sh $(CHECK_TOP_NETLIST) $(CHECK_SLICE_NETLIST) \
	    $(CHECK_TOP_ODB) $(CHECK_SLICE_ODB) | tee $(CHECKS)/scan_flush.log

# Final top netlist with the slices off and their outputs unknown
four-state: $(TOP_RESULTS)/6_final.odb $(SLICE_RESULTS)/6_final.odb
	mkdir -p $(CHECKS)
	FOUR_STATE_WORK=$(CHECKS)/four_state \
	  scripts/four_state.sh $(CHECK_TOP_NETLIST) $(CHECK_SLICE_NETLIST) | tee $(CHECKS)/four_state.log

# Both levels flat with their parasitics, every corner and mode
flat-timing: $(TOP_RESULTS)/6_final.odb $(SLICE_RESULTS)/6_final.odb
	mkdir -p $(CHECKS)
	FLAT_TIMING_WORK=$(CHECKS)/flat_timing FLAT_TIMING_JOBS=3 \
	  scripts/flat_timing.sh $(CHECK_TOP_NETLIST) $(CHECK_SLICE_NETLIST) \
	    $(CHECK_TOP_PARASITICS) $(CHECK_SLICE_PARASITICS) | tee $(CHECKS)/flat_timing.log

.PHONY: bist-gate scan-capture

# March BIST of all 57 macros over APB on the final netlists
bist-gate: $(TOP_RESULTS)/6_final.odb $(SLICE_RESULTS)/6_final.odb
	mkdir -p $(CHECKS)
	BIST_GATE_WORK=$(CHECKS)/bist_gate \
	  scripts/bist_gate.sh $(CHECK_TOP_NETLIST) $(CHECK_SLICE_NETLIST) | tee $(CHECKS)/bist_gate.log

# One capture cycle in scan_mode through every chain of the final netlists
scan-capture: $(TOP_RESULTS)/6_final.odb $(SLICE_RESULTS)/6_final.odb
	mkdir -p $(CHECKS)
	SCAN_CAPTURE_WORK=$(CHECKS)/scan_capture SIM_THREADS=4 \
	  scripts/scan_capture.sh $(CHECK_TOP_NETLIST) $(CHECK_SLICE_NETLIST) | tee $(CHECKS)/scan_capture.log

.PHONY: black-box-markers

# Sign-off DRC markers of the top on the slices' register file rails
# The top's drc run reads the slices' kit memories as empty cells, so the
# supply vias that land on their M4 rails stand alone and break M4.W.3.
# Each such marker must lie wholly on a rail of a kit memory.
PYTHON_EXE     ?= python3
BLACK_BOX_LEFS := $(foreach name,fakeram_256x128 fakeregfile_64x64 fakeram_256x64 fakeram7_64x256,$(FLOW_HOME)/platforms/asap7/lef/$(name).lef)
black-box-markers:
	mkdir -p $(CHECKS)
	$(PYTHON_EXE) scripts/black_box_markers.py --gds $(TOP)/final.gds \
	  --markers $(BUILD)/signoff/oab_top/drc/violations.txt --rule M4.W.3 --layer M4 \
	  --lef $(BLACK_BOX_LEFS) | tee $(CHECKS)/black_box_markers.log

.PHONY: ir-maps

# Static drop maps of each rail from the last sign-off run of each level
# Each map bins the sign-off voltages of the supply terminals by 2 um at
# the top and 1 um in the slice, from no drop in blue to the rail's worst
# in red, and the log names the worst terminal. The kit's supply is 0.7 V.
IR_NOMINAL := 0.7
ir-maps:
	mkdir -p $(CHECKS)
	rm -f $(CHECKS)/ir_maps.log
	for rail in VDD VDD_AGG VSS; do \
	  $(PYTHON_EXE) scripts/ir_map.py --voltages $(BUILD)/signoff/oab_top/ir/$$rail.voltage.csv \
	    --nominal $(IR_NOMINAL) $$( [ $$rail = VSS ] && echo --ground ) --bin 2 \
	    --png $(CHECKS)/ir_oab_top_$$rail.png >> $(CHECKS)/ir_maps.log || exit 1; \
	done
	for rail in VDD_AGG VSS; do \
	  $(PYTHON_EXE) scripts/ir_map.py --voltages $(BUILD)/signoff/oab_slice/ir/$$rail.voltage.csv \
	    --nominal $(IR_NOMINAL) $$( [ $$rail = VSS ] && echo --ground ) --bin 1 \
	    --png $(CHECKS)/ir_oab_slice_$$rail.png >> $(CHECKS)/ir_maps.log || exit 1; \
	done
	cat $(CHECKS)/ir_maps.log
