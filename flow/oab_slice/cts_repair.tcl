# ============================================================================
# cts_repair.tcl
# Macro clock pins, constraints and timing repair after the tree
# ============================================================================

# Macro clock pins
# Each macro clock pin joins the leaf net of the ungated register nearest
# to it. Where that register is far off, as beside the record macros whose
# neighbours are all gated, the pin takes a buffer of the leaf's own kind
# on the branch above that leaf instead, placed beside the pin.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr { 20 * $dbu }]
foreach iterm $::slice_macro_clock_pins {
  lassign [$iterm getAvgXY] found pin_x pin_y
  set nearest ""
  set best 0
  foreach register $::slice_tree_registers {
    lassign $register inst clock_iterm
    lassign [$clock_iterm getAvgXY] found x y
    set distance [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
    if { $nearest == "" || $distance < $best } {
      set nearest $clock_iterm
      set best $distance
    }
  }
  set leaf [$nearest getNet]
  set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  if { $best <= $reach } {
    $iterm connect $leaf
    utl::info FLW 951 [format "%s on %s, %.1f um from its register" $name [$leaf getName] \
      [expr { $best / double($dbu) }]]
    continue
  }
  set driver [[$leaf getFirstOutput] getInst]
  foreach driver_iterm [$driver getITerms] {
    if { [$driver_iterm isInputSignal] && [$driver_iterm getNet] != "NULL" } {
      set branch [$driver_iterm getNet]
    }
  }
  set index [llength [$block getInsts]]
  set buffer [odb::dbInst_create $block [$driver getMaster] clkbuf_macro_$index]
  set net [odb::dbNet_create $block clknet_macro_$index]
  $net setSigType CLOCK
  foreach buffer_iterm [$buffer getITerms] {
    if { [$buffer_iterm isInputSignal] } {
      $buffer_iterm connect $branch
    } elseif { [$buffer_iterm isOutputSignal] } {
      $buffer_iterm connect $net
    }
  }
  $iterm connect $net
  $buffer setLocation [expr { $pin_x - 3 * $dbu }] $pin_y
  $buffer setPlacementStatus PLACED
  utl::info FLW 952 [format "%s buffered from %s, %.1f um from the nearest register" $name \
    [$branch getName] [expr { $best / double($dbu) }]]
}
global_connect

# Constraints on the built tree
# The port budgets count from the registers' mean clock arrival, which
# exists only now, so the SDC is read again.
set ::clock_tree_built 1
read_sdc $::env(OAB_FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Timing repair
# About five hold buffers on each macro input are part of the slice's cell
# budget, more than the repair's default share of the instance count.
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
