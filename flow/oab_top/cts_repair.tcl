# ============================================================================
# cts_repair.tcl
# Memory clock pins, constraints and timing repair after the tree
# ============================================================================

# Leaf buffers at their sinks
source $::env(OAB_ROOT)/flow/clock_tree.tcl
source $::env(OAB_ROOT)/flow/clock_gates.tcl
clock_tree_centre_leaves 20
detailed_placement -max_displacement {250 200}

# Memory clock pins
clock_tree_attach

# Trunk in place of the root wire buffers
source $::env(OAB_ROOT)/flow/oab_top/trunk.tcl
trunk_build

# Root delay against the slices' insertion
source $::env(OAB_ROOT)/flow/oab_top/root_delay.tcl

# Buffers at far gate clock pins
# They come ahead of the balance, which times them. Added after it on top
# 28, they left the ingress skid gate copies up to 97 ps after the mean
# of all registers where the balance had left them at 79 ps.
clock_gates_far_inputs 60 BUFx4_ASAP7_75t_L

# Port register gates balanced against every register
# Each gate copy early against the mean of all registers takes delay
# buffers, and each late one is fed from further up its branch through a
# buffer beside that branch's driver.
clock_gates_balance [clock_gates_inputs $::clock_gates_cloned] BUFx4_ASAP7_75t_L 30.0 6 \
  [clock_gates_register_pins] 2

# Constraints on the built tree
# The port budgets count from the registers' mean clock arrival, which
# exists only now, so the SDC is read again.
set ::clock_tree_built 1
read_sdc $::env(OAB_FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Hold cells
# As in the slice, the kit's HB4xp67 (about 34 ps at the fast corner
# against 13 ps for a BUFx2) serves this stage's hold repair only. On top
# 18's placement it took the hold buffers from 9,928 to 6,867 and the global
# route repair's closing setup from -58.9 ps to -38.2 ps.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

# Timing repair
repair_timing_helper -max_buffer_percent 40
# The flow hands DETAIL_PLACEMENT_ARGS to the placement stages only, so the
# displacement that layout.mk sets for them is repeated here.
detailed_placement -max_displacement {250 200}
check_placement -verbose
global_connect
estimate_parasitics -placement

# Setup, which the slow corner sets, and hold, which the fast corner sets
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_clock_skew -setup -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
