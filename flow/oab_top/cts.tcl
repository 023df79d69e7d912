# ============================================================================
# cts.tcl
# Clock wires, scan enable tree and memory clock pins
# ============================================================================

# Clock wires
# The platform estimates clock wires at 51 ohm/um, while M5, which carries
# most of the tree, has 19.
set_wire_rc -clock -layer M5

# Capture registers on a root of their own
# They are clocked early by design, so the scan chains treat their root
# like a clock gate and put lock-up latches where a chain enters or
# leaves them.
source $::env(OAB_ROOT)/flow/oab_top/trunk.tcl
trunk_prepare

# Port register gates copied by region
# The egress port gate alone spans the east edge, and its subtree left the
# output registers up to 157 ps after the register mean. Copying every
# gate deepened the whole tree by 208 ps, so only the gates of registers
# on port paths are copied.
source $::env(OAB_ROOT)/flow/clock_tree.tcl
source $::env(OAB_ROOT)/flow/clock_gates.tcl
clock_gates_clone 30 16 [clock_gates_of_ports]
detailed_placement -max_displacement {250 200}

# Clock gates in the fastest flavour
# The egress port gates take their enable from egr_ready, whose budget
# leaves them little of the cycle. At global route on top 20 the setup time
# of the gate copy in region 2 alone took 66.4 ps. The SLVT flavour of the
# same cell needs about 35 ps and keeps every pin shape. The other gates
# follow, since on top 28's global route stage the enables of the ingress
# decode and bypass gates had 2.4 to 25.8 ps left, and 22.6 to 48.1 ps in
# SLVT.
set fast_gate [[ord::get_db] findMaster ICGx1_ASAP7_75t_SL]
set swapped 0
foreach gate [[ord::get_db_block] getInsts] {
  if { [[$gate getMaster] getName] == "ICGx1_ASAP7_75t_R" } {
    $gate swapMaster $fast_gate
    incr swapped
  }
}
utl::info FLW 939 "$swapped clock gates swapped to ICGx1_ASAP7_75t_SL"

# Scan chains by final placement, lock-up latches
# The latches are placed before the tree, so each one is a sink of the
# branch that clocks it. The slice scan pins take none. The trunk clocks
# the top's registers at the slice pin latency plus the slice's
# insertion, so the retime flops and the slices' first and last scan
# flops share one latency. On top 22's placement without those latches
# the slice scan inputs kept 189.4 ps of hold and the retime outputs
# 31.4 ps at the clock tree stage.
source $::env(OAB_ROOT)/scripts/scan_stitch.tcl
scan_lockup {scan_in[16] scan_in[17] scan_in[18] scan_in[19]} DLLx1_ASAP7_75t_L

# Lock-up latches beside their loads
# Stitching puts each latch at its launching flop, so the wire to the next
# chain flop lies on the half cycle after the latch opens. On top 28
# scan_lockup_49412 stood 274 um from its load, with two repeaters and
# 88.6 ps of wire on that half cycle, and missed setup by 25.2 ps. Beside
# its load the wire lies ahead of the latch, where the launch has the
# whole cycle up to the closing edge.
#
# A moved latch also takes its load's clock net. Left on the launching
# gate's net, it was a far sink of that gate's subtree, and on top 29's
# first clock tree the registers of u_egress/u_arbiter.head_clock came out
# 855.8 ps late against a mean of 689.7 ps. On the load's net the latch
# no longer covers the skew between the two gates, so its input takes
# hold buffers where that skew exceeds the wire's delay.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set moved 0
set furthest 0.0
foreach inst [$block getInsts] {
  if { ![string match scan_lockup* [$inst getName]] } {
    continue
  }
  set loads {}
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  if { [llength $loads] != 1 || [[[[lindex $loads 0] getInst] getMaster] isBlock] } {
    continue
  }
  lassign [$inst getLocation] latch_x latch_y
  lassign [[[lindex $loads 0] getInst] getLocation] load_x load_y
  set distance [expr { (abs($load_x - $latch_x) + abs($load_y - $latch_y)) / double($dbu) }]
  if { $distance <= 20.0 } {
    continue
  }
  $inst setLocation $load_x $load_y
  $inst setPlacementStatus PLACED
  set latch_clock [$inst findITerm CLK]
  set load_clock [[[lindex $loads 0] getInst] findITerm CLK]
  if { $load_clock != "NULL" && [$load_clock getNet] != "NULL" } {
    $latch_clock disconnect
    $latch_clock connect [$load_clock getNet]
  }
  set furthest [expr { max($furthest, $distance) }]
  incr moved
}
utl::info FLW 992 [format "%d lock-up latches moved beside their loads, furthest %.1f um" $moved $furthest]

# Latches that feed capture registers, on the capture root
# A latch clocked from clk hangs on the register tree, which the routed
# top 18 clocked 220 ps after the capture root at the slow corner. A
# capture register behind such a latch samples it half a cycle less those
# 220 ps after it opens, and scan_lockup_49609 to the scan input of
# u_egress/u_west/landing_data[222] missed setup by 56.1 ps. On the
# capture root the latch opens half a cycle before the register samples
# it. It still closes before the later launch on the register tree
# reaches its input, so its hold is not reduced.
set block [ord::get_db_block]
set clock_net [$block findNet clk]
set capture_net [$block findNet clock_root_capture_net]
set reclocked 0
foreach inst [$block getInsts] {
  if { ![string match scan_lockup* [$inst getName]] } {
    continue
  }
  set latch_clock [$inst findITerm CLK]
  if { [$latch_clock getNet] != $clock_net } {
    continue
  }
  set capture_loads 0
  set other_loads 0
  foreach load [[[$inst findITerm Q] getNet] getITerms] {
    if { ![$load isInputSignal] } {
      continue
    }
    set load_clock [[$load getInst] findITerm CLK]
    if { $load_clock != "NULL" && [$load_clock getNet] == $capture_net } {
      incr capture_loads
    } else {
      incr other_loads
    }
  }
  if { $capture_loads > 0 && $other_loads == 0 } {
    $latch_clock disconnect
    $latch_clock connect $capture_net
    incr reclocked
  }
}
utl::info FLW 938 "$reclocked lock-up latches feeding capture registers moved to the capture root"

# Wire buffers of the top's chain ports
# The chains are stitched again here, so the buffers that placement put on
# the wires between the port buffers and the old first and last flops now
# lead elsewhere. The chain from scan_in[18] ran through one at the south
# east corner, 270 um off the path, and missed setup by 537 ps at global
# route. They go, and the repair below buffers the new wires.
proc top_chain_wire_buffers { ports } {
  set stale {}
  foreach name $ports {
    set net [[[ord::get_db_block] findBTerm $name] getNet]
    if { [string match scan_in* $name] } {
      # Port buffer, then the wire buffers down to the first element
      set iterms [$net getITerms]
      if { [llength $iterms] != 1 || ![string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]] } {
        continue
      }
      set net [[[[lindex $iterms 0] getInst] getFirstOutput] getNet]
      while { 1 } {
        set loads {}
        foreach iterm [$net getITerms] {
          if { [$iterm isInputSignal] } {
            lappend loads $iterm
          }
        }
        if { [llength $loads] != 1 } {
          break
        }
        set inst [[lindex $loads 0] getInst]
        if { ![string match BUF* [[$inst getMaster] getName]] } {
          break
        }
        lappend stale [$inst getName]
        set net [[$inst getFirstOutput] getNet]
      }
    } else {
      # Port buffer, then the wire buffers up to the last element
      set port_buffer [[$net getFirstOutput] getInst]
      if { ![string match BUF* [[$port_buffer getMaster] getName]] } {
        continue
      }
      set net [[$port_buffer findITerm A] getNet]
      while { 1 } {
        set driver [$net getFirstOutput]
        if { $driver == "NULL" || [llength [$net getITerms]] != 2 } {
          break
        }
        set inst [$driver getInst]
        if { ![string match BUF* [[$inst getMaster] getName]] } {
          break
        }
        lappend stale [$inst getName]
        set net [[$inst findITerm A] getNet]
      }
    }
  }
  foreach name $stale {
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
  utl::info FLW 937 "[llength $stale] wire buffers removed on the top's chain ports"
}
top_chain_wire_buffers {scan_in[16] scan_in[17] scan_in[18] scan_in[19] \
  scan_out[16] scan_out[17] scan_out[18] scan_out[19]}

# Scan enable tree
# Every mode but shift holds scan_en constant, so the placement's repair
# leaves its net with one driver for every scan flop. The case analysis is
# lifted while repair_design builds a buffer tree for it.
# The wires between the other ports and their port buffers are held,
# since a long one took repeaters at the die edge, where no row lies
# within the legalizer's reach (apb_psel on top 18, DPL-0036).
unset_case_analysis [get_ports scan_en]
set port_nets {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if { [$bterm getName] != "scan_en" && $net != "NULL" && ![$net isDoNotTouch] } {
    $net setDoNotTouch 1
    lappend port_nets $net
  }
}
estimate_parasitics -placement
repair_design -verbose
foreach net $port_nets {
  $net setDoNotTouch 0
}
set_case_analysis 0 [get_ports scan_en]

# Tree targets
# The tree is characterized to the specification's 60 ps of clock slew
# at the registers. The tree builder takes no skew target. Skew between
# clock gate groups is left to the lock-up latches on the scan chains and
# to the hold repair on functional paths.
configure_cts_characterization -max_slew 60

# Memory clock pins
# The slice clock pins stay on clk here and leave it below.
source $::env(OAB_ROOT)/flow/clock_tree.tcl
clock_tree_detach {oab_slice}

# Slice clock pins off clk
trunk_slices_off
