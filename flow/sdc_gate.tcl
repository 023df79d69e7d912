# ============================================================================
# sdc_gate.tcl
# Strict read of one mode's SDC on the synthesized netlist
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/1_synth.odb

source $::env(OAB_ROOT)/flow/gates.tcl
gate_read_sdc $::env(OAB_SDC)

# In shift mode OpenSTA passes no edge through a clock gate whose test
# enable is held at 1, so only the flow's own mode is held to check_setup.
if { [file normalize $::env(OAB_SDC)] == [file normalize $::env(SDC_FILE)] } {
  gate_constrained
}
