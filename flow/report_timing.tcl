# ============================================================================
# report_timing.tcl
# Setup and hold summary of a placed level
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

# Setup, which the slow corner sets, and hold, which the fast corner sets
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -format full -digits 1
