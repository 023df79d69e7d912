# ============================================================================
# scan_stitch.tcl
# Stitches scan flops into chains by placement
# ============================================================================

# Every SDFH flop on one clock joins one of that clock's chains. The flops
# are split into equal vertical strips, one a chain, and each chain runs up
# the west half of its strip and back down the east half, so it starts and
# ends near the pin edge. SDFH has only QN, so every stage inverts.

# Clock port that drives a clock pin, through clock gates and buffers
proc scan_clock_root { iterm } {
  set net [$iterm getNet]
  for { set depth 0 } { $depth < 64 } { incr depth } {
    if { $net == "NULL" } {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach term [$net getITerms] {
      if { [$term isOutputSignal] } {
        set driver $term
      }
    }
    if { $driver == "" } {
      return ""
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if { [string match ICG* $master_name] } {
      set net [[$inst findITerm CLK] getNet]
    } elseif { [regexp {^(BUF|INV|CKINV|HB)} $master_name] } {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Serpentine order of flops in rows of the given height
proc scan_serpentine { flops row_height upward } {
  set rows {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set row [expr { int($y / $row_height) }]
    dict lappend rows $row [list $x $flop]
  }
  set order {}
  set keys [lsort -integer [dict keys $rows]]
  if { !$upward } {
    set keys [lreverse $keys]
  }
  set eastward 1
  foreach row $keys {
    set members [lsort -integer -index 0 [dict get $rows $row]]
    if { !$eastward } {
      set members [lreverse $members]
    }
    foreach member $members {
      lappend order [lindex $member 1]
    }
    set eastward [expr { !$eastward }]
  }
  return $order
}

proc scan_port_net { block name } {
  set bterm [$block findBTerm $name]
  if { $bterm == "NULL" } {
    error "scan_stitch: no port $name"
  }
  set net [$bterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Output port taken off its tie cell and driven by the net given
proc scan_drive_port { block name net } {
  set bterm [$block findBTerm $name]
  if { $bterm == "NULL" } {
    error "scan_stitch: no port $name"
  }
  set old [$bterm getNet]
  if { $old != "NULL" } {
    $bterm disconnect
    if { [llength [$old getBTerms]] == 0 } {
      set loads 0
      foreach term [$old getITerms] {
        if { [$term isInputSignal] } {
          incr loads
        }
      }
      if { $loads == 0 } {
        foreach term [$old getITerms] {
          set inst [$term getInst]
          if { [string match TIE* [[$inst getMaster] getName]] } {
            odb::dbInst_destroy $inst
          }
        }
        odb::dbNet_destroy $old
      }
    }
  }
  $bterm connect $net
}

proc scan_output_net { block flop } {
  set iterm [$flop findITerm QN]
  set net [$iterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block "[$flop getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# chains: list of {clock_port {scan_in ports} {scan_out ports}}
proc scan_stitch { chains } {
  set block [ord::get_db_block]
  set row_height 5.4
  set dbu [$block getDbUnitsPerMicron]

  # Scan flops by clock port
  set by_clock {}
  foreach inst [$block getInsts] {
    if { ![string match SDFH* [[$inst getMaster] getName]] } {
      continue
    }
    if { ![$inst isPlaced] } {
      error "scan_stitch: [$inst getName] is not placed"
    }
    dict lappend by_clock [scan_clock_root [$inst findITerm CLK]] $inst
  }

  set stitched 0
  foreach spec $chains {
    lassign $spec clock inputs outputs
    if { ![dict exists $by_clock $clock] } {
      error "scan_stitch: no scan flop on clock $clock"
    }
    set flops [dict get $by_clock $clock]
    dict unset by_clock $clock
    set count [llength $inputs]

    # Strips of equal flop count from west to east
    set sorted {}
    foreach flop $flops {
      lappend sorted [list [lindex [$flop getLocation] 0] $flop]
    }
    set sorted [lsort -integer -index 0 $sorted]
    set total [llength $sorted]
    for { set chain 0 } { $chain < $count } { incr chain } {
      set first [expr { $chain * $total / $count }]
      set last [expr { ($chain + 1) * $total / $count - 1 }]
      set strip [lrange $sorted $first $last]
      set middle [expr { [llength $strip] / 2 }]
      set west {}
      set east {}
      foreach member [lrange $strip 0 [expr { $middle - 1 }]] {
        lappend west [lindex $member 1]
      }
      foreach member [lrange $strip $middle end] {
        lappend east [lindex $member 1]
      }
      set height [expr { round($row_height * $dbu) }]
      set order [concat [scan_serpentine $west $height 1] [scan_serpentine $east $height 0]]

      # Scan input, flop to flop, scan output
      set net [scan_port_net $block [lindex $inputs $chain]]
      foreach flop $order {
        set si [$flop findITerm SI]
        if { [$si getNet] != "NULL" } {
          $si disconnect
        }
        $si connect $net
        set net [scan_output_net $block $flop]
      }
      scan_drive_port $block [lindex $outputs $chain] $net
      utl::info FLW 902 "scan chain [lindex $inputs $chain] to [lindex $outputs $chain]: [llength $order] flops on $clock"
      incr stitched [llength $order]
    }
  }

  dict for {clock flops} $by_clock {
    error "scan_stitch: [llength $flops] scan flops on clock '$clock' have no chain"
  }
  return $stitched
}
