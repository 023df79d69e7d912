# ============================================================================
# views.tcl
# Abstract LEF and one corner's Liberty of a placed block
# ============================================================================

# Run once a corner with CORNERS naming that corner alone, because with
# several corners loaded every view takes the slow clock-to-output.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(OAB_VIEW_SOURCE).odb
set ::env(OAB_VIEWS) 1
read_sdc $::env(OAB_VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# After the tree the views carry the block's own insertion delay.
if { [regexp {^[4-6]_} $::env(OAB_VIEW_SOURCE)] } {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

set corner $::env(CORNERS)
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $::env(OAB_VIEW_DIR)/$::env(DESIGN_NAME)_$corner.lib
if { $corner == "slow" } {
  write_abstract_lef -bloat_occupied_layers $::env(OAB_VIEW_DIR)/$::env(DESIGN_NAME).lef
}
