# ============================================================================
# place.tcl
# Checks and timing after global placement of the top
# ============================================================================

# Scan retime flops at the south channel mouth
# The placer leaves each slice chain's retime flop beside its slice pin, up
# to 110 um along the spine from the channel, whose wire has no rows for
# buffers and alone takes about 460 ps at the slow corner. At the mouth the
# flop has the channel on one side and the spine on the other, each within
# a cycle. Detailed placement legalizes them there.
source $::env(OAB_FLOW)/layout.tcl
set regions [top_regions]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set mouth_x [expr { round(([dict get $regions west_end] + [dict get $regions east_start]) / 2 * $dbu) }]
set mouth_y [expr { round(([dict get $regions spine_south] + 1.0) * $dbu) }]
set moved 0
foreach inst [$block getInsts] {
  if { [string match {scan_retime_*} [$inst getName]] } {
    $inst setLocation $mouth_x $mouth_y
    incr moved
  }
}
if { $moved != 32 } {
  utl::error FLW 962 "place.tcl: $moved scan retime flops found, 32 expected"
}
utl::info FLW 963 [format "%d scan retime flops moved to the south channel mouth at (%.2f, %.2f) um" \
  $moved [expr { $mouth_x / double($dbu) }] [expr { $mouth_y / double($dbu) }]]

# Wire buffers between the scan ports and the retime flops
# Buffers placed for the old flop positions stay where global placement
# put them, up to 200 um off the path, so they go and the repair that
# follows buffers the new wires. The port buffers stay at their ports.
proc buffer_master { inst } {
  return [string match {BUF*} [[$inst getMaster] getName]]
}
proc pin_net { inst pin } {
  set iterm [$inst findITerm $pin]
  if { $iterm == "NULL" } {
    return NULL
  }
  return [$iterm getNet]
}
set stale {}
foreach inst [$block getInsts] {
  if { ![string match {scan_retime_*} [$inst getName]] } {
    continue
  }
  # Toward the scan_in port, short of the port buffer
  set net [pin_net $inst D]
  while { $net != "NULL" } {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" || ![buffer_master [$driver getInst]] } {
      break
    }
    set net [pin_net [$driver getInst] A]
    if { $net == "NULL" || [llength [$net getBTerms]] > 0 } {
      break
    }
    lappend stale [$driver getInst]
  }
  # Toward the scan_out port
  set net [pin_net $inst QN]
  while { $net != "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 2 } {
    set load ""
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        set load [$iterm getInst]
      }
    }
    if { $load == "" || ![buffer_master $load] } {
      break
    }
    set net [pin_net $load Y]
    if { $net == "NULL" || [llength [$net getBTerms]] > 0 } {
      break
    }
    lappend stale $load
  }
}
# Each buffer's loads move to its input net, and the buffer and its
# output net go. The timer's own edit commands keep the parasitics in
# step, where database edits stopped the estimate with EST-0104. The
# resizer's remove_buffers was not used, since on this list it reported
# 9,112 buffers removed.
set stale [lsort -unique $stale]
foreach buffer $stale {
  set name [$buffer getName]
  set input [get_nets -of_objects [get_pins $name/A]]
  set output [get_nets -of_objects [get_pins $name/Y]]
  foreach pin [get_pins -of_objects $output] {
    if { [get_full_name $pin] != "$name/Y" } {
      disconnect_pin $output $pin
      connect_pin $input $pin
    }
  }
  delete_instance [get_cells $name]
  delete_net $output
}
utl::info FLW 964 "[llength $stale] wire buffers removed between the scan ports and the retime flops"
estimate_parasitics -placement

# Buffers on constant test inputs
# buffer_ports passes over inputs under case analysis, which left
# scan_mode driving its logic straight from the port. Each such input
# takes a buffer at its pin. The clock inputs have their own trees.
set buffered 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { [$bterm getIoType] != "INPUT" || $net == "NULL" || [$bterm getName] in {clk pclk} } {
    continue
  }
  set loads {}
  set has_buffer 0
  foreach iterm [$net getITerms] {
    if { [buffer_master [$iterm getInst]] || [[[$iterm getInst] getMaster] isBlock] } {
      set has_buffer 1
    }
    lappend loads [get_pins -of_objects [get_cells [[$iterm getInst] getName]] \
      -filter "name == [[$iterm getMTerm] getName]"]
  }
  if { $has_buffer || $loads == {} } {
    continue
  }
  set box [$bterm getBBox]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $loads \
    -location [list [expr { [$box xCenter] / double($dbu) }] [expr { [$box yCenter] / double($dbu) }]] \
    -buffer_name [$bterm getName]_buffer
  incr buffered
}
utl::info FLW 934 "$buffered input ports without a buffer took one"
estimate_parasitics -placement

source $::env(OAB_ROOT)/flow/gates.tcl
gate_constrained

# Setup, which the slow corner sets
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_checks -path_delay max -group_path_count 10 -format end
