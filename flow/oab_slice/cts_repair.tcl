# ============================================================================
# cts_repair.tcl
# Macro clock pins, constraints and timing repair after the tree
# ============================================================================

# Macro clock pins
# Each memory's buffer sits on a VDD_AGG strap of the cell grid.
source $::env(OAB_ROOT)/flow/clock_tree.tcl
clock_tree_attach 1 VDD_AGG M5

# Far registers onto near leaves
source $::env(OAB_ROOT)/flow/clock_gates.tcl
clock_gates_near_leaves 30

# Gate and memory latencies
# The new buffers are legalized first, so the latencies are timed on their
# final places. A BUFx4 in front of a gate adds about 30 ps at the slow
# corner.
detailed_placement
set_propagated_clock [all_clocks]

# A late gate is fed from further up its branch. The tree builder pads a
# gate's branch with delay chains that the balance cannot give back, and
# one gate copy of u_seal came out 47.9 ps late behind three of them.
clock_gates_balance [concat [clock_gates_inputs] $::clock_tree_macro_inputs] BUFx4_ASAP7_75t_L 30.0 4 \
  {} 1

# Constraints on the built tree
# The port budgets count from the registers' mean clock arrival, which
# exists only now, so the SDC is read again.
set ::clock_tree_built 1
read_sdc $::env(OAB_FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Hold cells
# The kit's HB4xp67 gives about 34 ps at the fast corner where a BUFx2
# gives 13 ps. With BUFx2 alone slice 15 put 1,214 hold buffers on the
# lane inputs within 40 by 10 um of the pin edge, and the global router
# detoured the append logic's critical nets around that spot. The
# platform's don't-use list takes every xp cell, so this stage alone
# releases the hold cells, and later repairs use BUFx2 as before.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

# Timing repair
# About five hold buffers on each macro input are part of the slice's cell
# budget, more than the repair's default share of the instance count.
repair_timing_helper -max_buffer_percent 40
detailed_placement

# Second repair
# Legalizing the first pass's hold buffers left about 70 setup misses on
# the parasitics estimated again, which a second pass repairs.
estimate_parasitics -placement
repair_timing_helper -max_buffer_percent 40
detailed_placement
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
