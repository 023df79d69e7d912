# ============================================================================
# handoff.tcl
# Abstract and one corner's Liberty of the routed slice
# ============================================================================

# Run once a corner with CORNERS naming that corner alone, because with
# several corners loaded every view takes the slow clock-to-output.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# Constraints without the port driver, which write_timing_model would
# otherwise count into every arc
set ::env(OAB_VIEWS) 1
set ::clock_tree_built 1
read_sdc $::env(OAB_FUNC_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

set corner $::env(CORNERS)
set directory $::env(OAB_HANDOFF_DIR)
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $directory/$::env(DESIGN_NAME)_$corner.lib
if { $corner == "slow" } {
  write_abstract_lef -bloat_occupied_layers $directory/$::env(DESIGN_NAME).lef
}
