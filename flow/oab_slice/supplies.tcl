# ============================================================================
# supplies.tcl
# Supply connection check of the slice
# ============================================================================

source $::env(OAB_ROOT)/flow/gates.tcl
gate_supplies VDD_AGG VSS
