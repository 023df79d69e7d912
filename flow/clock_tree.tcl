# ============================================================================
# clock_tree.tcl
# Macro clock pins taken off and back onto the tree
# ============================================================================

# The tree builder gives macros a tree of their own, clocked well before
# the registers that drive their inputs, which costs hold buffers on every
# macro input. The memories' clock pins therefore leave the clock net while
# the tree is built and join the register tree afterwards. Masters named in
# keep, such as a hardened block whose view carries its own insertion
# delay, stay on the tree.
proc clock_tree_detach { keep } {
  set block [ord::get_db_block]

  # Ungated registers
  # Their leaf nets are where the memories join the tree afterwards.
  set ::clock_tree_registers {}
  foreach register [all_registers -edge_triggered] {
    set inst [sta::sta_to_db_inst $register]
    if { [[$inst getMaster] isBlock] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && [$net getName] == "clk" && [$iterm isInputSignal] } {
        lappend ::clock_tree_registers [list $inst $iterm]
      }
    }
  }

  # Memory clock pins
  set ::clock_tree_macro_pins {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { ![$master isBlock] || [$master getName] in $keep } {
      continue
    }
    foreach iterm [$inst getITerms] {
      if { [$iterm getNet] == "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND} } {
        continue
      }
      set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
      if { ![get_property $pin is_clock] } {
        continue
      }
      lappend ::clock_tree_macro_pins $iterm
      $iterm disconnect
    }
  }
  utl::info FLW 950 "[llength $::clock_tree_macro_pins] macro clock pins off the tree,\
    [llength $::clock_tree_registers] registers on the clock root"
}

# Clock gate in front of a register's clock pin, or "" when ungated
proc clock_tree_gate_of { inst } {
  set net [[$inst findITerm CLK] getNet]
  for { set depth 0 } { $depth < 32 && $net != "NULL" } { incr depth } {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      return ""
    }
    set cell [$driver getInst]
    set master_name [[$cell getMaster] getName]
    if { [string match ICG* $master_name] } {
      return $cell
    }
    if { ![regexp {^(BUF|INV|CKINV|HB)} $master_name] } {
      return ""
    }
    set net [[$cell findITerm A] getNet]
  }
  return ""
}

# Clock gate of most registers that launch into a memory through at most
# two gates besides buffers, or "" when that gate has less than a third of
# them. The record macros' write data comes from one gate and their BIST
# and address registers are ungated.
proc clock_tree_launch_gate { macro } {
  set counts {}
  foreach iterm [$macro getITerms] {
    if { ![$iterm isInputSignal] || [$iterm getNet] == "NULL" } {
      continue
    }
    set nets [list [list [$iterm getNet] 0]]
    while { $nets != {} } {
      lassign [lindex $nets 0] net depth
      set nets [lrange $nets 1 end]
      set driver [$net getFirstOutput]
      if { $driver == "NULL" } {
        continue
      }
      set cell [$driver getInst]
      set master_name [[$cell getMaster] getName]
      if { [regexp {^(SDFH|DFF)} $master_name] } {
        set gate [clock_tree_gate_of $cell]
        dict incr counts [expr { $gate == "" ? "" : [$gate getName] }]
      } elseif { $depth < 2 && ![[$cell getMaster] isBlock] } {
        # Repair buffers count no level
        set next [expr { [regexp {^(BUF|INV|HB)} $master_name] ? $depth : $depth + 1 }]
        foreach input [$cell getITerms] {
          if { [$input isInputSignal] && [$input getNet] != "NULL" } {
            lappend nets [list [$input getNet] $next]
          }
        }
      }
    }
  }
  set best ""
  set most 0
  set total 0
  dict for {gate count} $counts {
    incr total $count
    if { $gate != "" && $count > $most } {
      set best $gate
      set most $count
    }
  }
  if { $best == "" || 3 * $most < $total } {
    return ""
  }
  return [[ord::get_db_block] findInst $best]
}

# Point a distance outside a macro's edge, beyond the pin location given
proc clock_tree_outside { inst x y distance } {
  set box [$inst getBBox]
  set gaps [list [expr { $x - [$box xMin] }] [expr { [$box xMax] - $x }] \
    [expr { $y - [$box yMin] }] [expr { [$box yMax] - $y }]]
  set side [lsearch -exact $gaps [tcl::mathfunc::min {*}$gaps]]
  switch $side {
    0 { return [list [expr { [$box xMin] - $distance }] $y] }
    1 { return [list [expr { [$box xMax] + $distance }] $y] }
    2 { return [list $x [expr { [$box yMin] - $distance }]] }
    default { return [list $x [expr { [$box yMax] + $distance }]] }
  }
}

# Place of a buffer beside a macro, centred on the strap of a rail on a
# layer nearest to a pin location: {x y orient strap} in a row on the
# pin's side of the macro, or in any row near the pin when that side has
# none, or "" when no strap lies within 20 um. Rows stop at the macro's
# halo, so the place lies outside it.
proc clock_tree_strap_place { inst master x y rail layer } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set window [expr { 20 * $dbu }]
  set width [$master getWidth]

  # Side of the pin
  set box [$inst getBBox]
  set gaps [list [expr { $x - [$box xMin] }] [expr { [$box xMax] - $x }] \
    [expr { $y - [$box yMin] }] [expr { [$box yMax] - $y }]]
  set side [lsearch -exact $gaps [tcl::mathfunc::min {*}$gaps]]

  # Straps near the pin
  set straps {}
  foreach swire [[$block findNet $rail] getSWires] {
    foreach wire [$swire getWires] {
      if { [$wire isVia] || [[$wire getTechLayer] getName] != $layer } {
        continue
      }
      set centre [expr { ([$wire xMin] + [$wire xMax]) / 2 }]
      if { abs($centre - $x) <= $window } {
        lappend straps [list $centre [$wire yMin] [$wire yMax]]
      }
    }
  }

  # Fixed cells near the pin, such as taps
  set fixed {}
  foreach other [$block getInsts] {
    if { ![$other isFixed] || [[$other getMaster] isBlock] } {
      continue
    }
    set other_box [$other getBBox]
    if { abs([$other_box xMin] - $x) <= 2 * $window && abs([$other_box yMin] - $y) <= 2 * $window } {
      lappend fixed [list [$other_box xMin] [$other_box yMin] [$other_box xMax] [$other_box yMax]]
    }
  }

  # Rows near the pin
  set best ""
  set best_cost 0
  set beside ""
  set beside_cost 0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if { abs([$row_box yMin] - $y) > $window } {
      continue
    }
    set site [[$row getSite] getWidth]
    set origin_x [lindex [$row getOrigin] 0]
    foreach strap $straps {
      lassign $strap centre low high
      if { $low > [$row_box yMin] || $high < [$row_box yMax] } {
        continue
      }
      set left [expr { $origin_x + round(($centre - $width / 2.0 - $origin_x) / $site) * $site }]
      set right [expr { $left + $width }]
      if { $left < [$row_box xMin] || $right > [$row_box xMax] } {
        continue
      }
      set free 1
      foreach other $fixed {
        lassign $other other_left other_bottom other_right other_top
        if { $left < $other_right && $right > $other_left && \
          [$row_box yMin] < $other_top && [$row_box yMax] > $other_bottom } {
          set free 0
          break
        }
      }
      if { !$free } {
        continue
      }
      set cost [expr { abs($centre - $x) + abs(([$row_box yMin] + [$row_box yMax]) / 2 - $y) }]
      set place [list $left [$row_box yMin] [$row getOrient] $centre]
      switch $side {
        0 { set outside [expr { $right <= [$box xMin] }] }
        1 { set outside [expr { $left >= [$box xMax] }] }
        2 { set outside [expr { [$row_box yMax] <= [$box yMin] }] }
        default { set outside [expr { [$row_box yMin] >= [$box yMax] }] }
      }
      if { $outside && ($beside == "" || $cost < $beside_cost) } {
        set beside $place
        set beside_cost $cost
      }
      if { $best == "" || $cost < $best_cost } {
        set best $place
        set best_cost $cost
      }
    }
  }
  if { $beside != "" } {
    return $beside
  }
  return $best
}

# Ungated register clock pin nearest to a point, and its distance
proc clock_tree_nearest_register { x y } {
  set nearest ""
  set best 0
  foreach register $::clock_tree_registers {
    lassign $register inst clock_iterm
    lassign [$clock_iterm getAvgXY] found register_x register_y
    set distance [expr { abs($register_x - $x) + abs($register_y - $y) }]
    if { $nearest == "" || $distance < $best } {
      set nearest $clock_iterm
      set best $distance
    }
  }
  return [list $nearest $best]
}

# Buffer of a leaf's own kind on the branch above that leaf, placed at a
# location, and the new net that it drives
proc clock_tree_branch_buffer { leaf location } {
  set block [ord::get_db_block]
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
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  return [list $net $branch]
}

# A memory whose inputs come mostly from registers behind one clock gate,
# as the record macros' write data does, takes a buffer on that gate's
# clock input, placed halfway between the gate and the memory so that
# neither wire is long. The gated registers are clocked a gate's delay
# and their subtree after that input, so the memory is clocked about with
# them. On an ungated leaf it was clocked about 40 ps after them, which
# every write data input paid in hold buffers on top of the memory's own
# 50 ps (*Hold classes at the clock tree stage*).
#
# Every other memory clock pin joins the leaf net of the ungated register
# nearest to it. Where that register is far off, the pin takes a buffer
# of the leaf's own kind on the branch above that leaf instead, placed
# beside the pin.
#
# With beside set, every memory instead takes one buffer of its own,
# placed just outside the macro edge at its clock pins, so its pins see no
# long wire and add no load to a register leaf. The slice uses this,
# because the halfway buffers drove up to 96 um of wire to the record
# macros (184.9 ps of clock slew at the typical corner) and the descriptor
# macros' pins slowed their register leaves to 68.6 ps. The buffer hangs on
# the branch above the leaf of the nearest ungated register when that
# register is within reach. The record macros have none within 90 um, so
# theirs is fed from the clock input of the nearest clock gate through a
# second buffer halfway, which splits a wire of up to 110 um. The first
# buffer of each memory is listed with the memory pins in
# clock_tree_macro_inputs, for clock_gates_balance.
#
# With a rail and layer given as well, each memory's own buffer sits with
# its centre on the nearest strap of that rail on that layer, outside the
# macro's halo. Two um off the macro edge, the buffer of register file
# bank 2 sat on a 3.4 um stub of M1 rails beyond the last strap and set
# the slice's worst IR drop (0.80% of VDD_AGG, 0.98% of VSS). The buffer
# is placed firm, so legalization moves its neighbours instead.
proc clock_tree_attach { { beside 0 } { rail "" } { layer "" } } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr { 20 * $dbu }]

  if { $beside } {
    set gates {}
    foreach inst [$block getInsts] {
      if { [string match ICG* [[$inst getMaster] getName]] } {
        lappend gates $inst
      }
    }
    set kind [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
    set pins_of {}
    foreach iterm $::clock_tree_macro_pins {
      dict lappend pins_of [$iterm getInst] $iterm
    }
    set ::clock_tree_macro_inputs {}
    dict for {inst pins} $pins_of {
      set sum_x 0
      set sum_y 0
      foreach iterm $pins {
        lassign [$iterm getAvgXY] found pin_x pin_y
        incr sum_x $pin_x
        incr sum_y $pin_y
      }
      set pin_x [expr { $sum_x / [llength $pins] }]
      set pin_y [expr { $sum_y / [llength $pins] }]
      set location [clock_tree_outside $inst $pin_x $pin_y [expr { 2 * $dbu }]]
      lassign [clock_tree_nearest_register $pin_x $pin_y] nearest best
      if { $best <= $reach } {
        lassign [clock_tree_branch_buffer [$nearest getNet] $location] net branch
        utl::info FLW 957 [format "%s: %d clock pins buffered from %s, %.1f um from its register" \
          [$inst getName] [llength $pins] [$branch getName] [expr { $best / double($dbu) }]]
      } else {
        set gate ""
        set gate_distance 0
        foreach candidate $gates {
          lassign [[$candidate findITerm CLK] getAvgXY] found x y
          set distance [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
          if { $gate == "" || $distance < $gate_distance } {
            set gate $candidate
            set gate_distance $distance
          }
        }
        set source [[$gate findITerm CLK] getNet]
        lassign [[$gate findITerm CLK] getAvgXY] found gate_x gate_y
        set index [llength [$block getInsts]]
        set first [odb::dbInst_create $block $kind clkbuf_macro_$index]
        set wire [odb::dbNet_create $block clknet_macro_$index]
        $wire setSigType CLOCK
        [$first findITerm A] connect $source
        [$first findITerm Y] connect $wire
        $first setLocation [expr { ($gate_x + [lindex $location 0]) / 2 }] \
          [expr { ($gate_y + [lindex $location 1]) / 2 }]
        $first setPlacementStatus PLACED
        set index [llength [$block getInsts]]
        set buffer [odb::dbInst_create $block $kind clkbuf_macro_$index]
        set net [odb::dbNet_create $block clknet_macro_$index]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $wire
        [$buffer findITerm Y] connect $net
        $buffer setLocation {*}$location
        $buffer setPlacementStatus PLACED
        utl::info FLW 958 [format "%s: %d clock pins buffered from %s, the clock input of %s, %.1f um away" \
          [$inst getName] [llength $pins] [$source getName] [$gate getName] \
          [expr { $gate_distance / double($dbu) }]]
      }

      # Buffer on a strap
      set buffer [[$net getFirstOutput] getInst]
      set place ""
      if { $rail != "" } {
        set place [clock_tree_strap_place $inst [$buffer getMaster] $pin_x $pin_y $rail $layer]
      }
      if { $place != "" } {
        lassign $place place_x place_y orient strap
        $buffer setOrient $orient
        $buffer setLocation $place_x $place_y
        $buffer setPlacementStatus FIRM
        utl::info FLW 959 [format "%s at (%.2f, %.2f), centred on the %s strap at x %.3f" \
          [$buffer getName] [expr { $place_x / double($dbu) }] [expr { $place_y / double($dbu) }] \
          $rail [expr { $strap / double($dbu) }]]
      }

      set sta_pins {}
      foreach iterm $pins {
        $iterm connect $net
        lappend sta_pins [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
      }
      set head [[$net getFirstOutput] getInst]
      if { $best > $reach } {
        set head $first
      }
      lappend ::clock_tree_macro_inputs [list [$head findITerm A] $sta_pins]
    }
    global_connect
    return
  }

  foreach iterm $::clock_tree_macro_pins {
    set gate [clock_tree_launch_gate [$iterm getInst]]
    if { $gate != "" } {
      set branch [[$gate findITerm CLK] getNet]
      set kind [[[$branch getFirstOutput] getInst] getMaster]
      if { ![string match BUF* [$kind getName]] } {
        set kind [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
      }
      set index [llength [$block getInsts]]
      set buffer [odb::dbInst_create $block $kind clkbuf_macro_$index]
      set net [odb::dbNet_create $block clknet_macro_$index]
      $net setSigType CLOCK
      [$buffer findITerm A] connect $branch
      [$buffer findITerm Y] connect $net
      $iterm connect $net
      lassign [$gate getLocation] gate_x gate_y
      lassign [$iterm getAvgXY] found pin_x pin_y
      $buffer setLocation [expr { ($gate_x + $pin_x) / 2 }] [expr { ($gate_y + $pin_y) / 2 }]
      $buffer setPlacementStatus PLACED
      utl::info FLW 954 "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] buffered from\
        [$branch getName], the clock input of [$gate getName]"
      continue
    }

    lassign [$iterm getAvgXY] found pin_x pin_y
    lassign [clock_tree_nearest_register $pin_x $pin_y] nearest best
    set leaf [$nearest getNet]
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    if { $best <= $reach } {
      $iterm connect $leaf
      utl::info FLW 951 [format "%s on %s, %.1f um from its register" $name [$leaf getName] \
        [expr { $best / double($dbu) }]]
      continue
    }

    # Buffer on the branch above the leaf
    lassign [clock_tree_branch_buffer $leaf [list [expr { $pin_x - 3 * $dbu }] $pin_y]] net branch
    $iterm connect $net
    utl::info FLW 952 [format "%s buffered from %s, %.1f um from the nearest register" $name \
      [$branch getName] [expr { $best / double($dbu) }]]
  }
  global_connect
}

# Leaf buffers at the centre of their sinks
# The tree builder lays an H-tree over each clock's sinks, so a clock with
# few sinks spread over the die, such as pclk, gets leaves at the tree's
# tips, up to 115 um from the registers that they drive. The leaf wire then
# gave 208 ps of clock slew at the typical corner. A leaf further than
# distance (um) from the centre of its sinks moves there, and the next
# legalization finds its row.
proc clock_tree_centre_leaves { distance } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set limit [expr { $distance * $dbu }]
  set moved 0
  set worst 0.0
  foreach inst [$block getInsts] {
    if { ![string match clkbuf* [$inst getName]] } {
      continue
    }
    set output [$inst getFirstOutput]
    if { $output == "NULL" || [$output getNet] == "NULL" } {
      continue
    }
    set points {}
    set leaf 1
    foreach iterm [[$output getNet] getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      if { [string match clkbuf* [[$iterm getInst] getName]] } {
        set leaf 0
        break
      }
      lappend points [clock_gate_position $iterm]
    }
    if { !$leaf || $points == {} } {
      continue
    }
    set centre [clock_gate_centre $points]
    set box [$inst getBBox]
    set offset [expr { abs(([$box xMin] + [$box xMax]) / 2.0 - [lindex $centre 0]) \
      + abs(([$box yMin] + [$box yMax]) / 2.0 - [lindex $centre 1]) }]
    if { $offset <= $limit } {
      continue
    }
    set worst [expr { max($worst, $offset / $dbu) }]
    clock_gate_place $inst $centre
    incr moved
  }
  utl::info FLW 933 [format "%d clock leaf buffers moved to their sinks' centre, furthest %.1f um off" \
    $moved $worst]
}
