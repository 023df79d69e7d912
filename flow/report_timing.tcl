# ============================================================================
# report_timing.tcl
# Setup and hold summary of a placed or globally routed level
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl

# Stage to read
# The global route stage's database holds its guides, so its wires are
# estimated from them rather than from the placement.
set stage 3_place
if { [env_var_exists_and_non_empty OAB_TIMING_STAGE] } {
  set stage $::env(OAB_TIMING_STAGE)
}
load_design $stage.odb $stage.sdc
if { $stage == "5_1_grt" } {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# Setup, which the slow corner sets, and hold, which the fast corner sets
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 30 -format end
report_checks -path_delay max -format full -digits 1

# Worst setup paths to chosen pins, when asked
if { [env_var_exists_and_non_empty OAB_TIMING_PINS] } {
  set pins [get_pins -hierarchical $::env(OAB_TIMING_PINS)]
  report_checks -path_delay max -to $pins -group_path_count 10 -format end
  report_checks -path_delay max -to $pins -format full -digits 1
}
