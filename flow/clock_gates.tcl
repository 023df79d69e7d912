# ============================================================================
# clock_gates.tcl
# Clock gates cloned by region and placed at their registers
# ============================================================================

# A gated subtree starts at its gate, so registers far from the gate are
# clocked late against the ungated leaves. Each gate's registers are split
# into regions by repeated bisection: the region that reaches furthest
# from its centre (Manhattan, the wire that the gate's subtree must span)
# is cut at the median of its longer side, until every region is within
# the given radius or a cut would leave fewer sinks than the given minimum.
# Each region gets its own copy of the gate on the same clock, enable and
# test enable, placed at the region's centre.
#
# A gate's registers often lie in two groups far apart, which a median
# cut can leave together in one region. With a wide minimum given, a
# region is cut at the widest gap between its sinks along its longer side
# when that gap is at least a quarter of the side. A region that reaches
# further than 1.5 times the radius may then be cut down to halves of the
# wide minimum.

# Sinks of a gated clock net
# Buffers between the gate and its registers are taken out, since the
# tree builder buffers each region's net again.
proc clock_gate_sinks { gate } {
  set net [[$gate findITerm GCLK] getNet]
  set sinks {}
  set removed 0
  set nets [list $net]
  while { $nets != {} } {
    set current [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$current getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [regexp {^(BUF|HB)} [[$inst getMaster] getName]] } {
        lappend nets [[$inst findITerm Y] getNet]
        continue
      }
      lappend sinks $iterm
    }
    if { $current != $net } {
      set driver [[$current getFirstOutput] getInst]
      foreach iterm [$current getITerms] {
        if { [$iterm isInputSignal] } {
          $iterm disconnect
        }
      }
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $current
      incr removed
    }
  }
  foreach iterm $sinks {
    if { [$iterm getNet] != $net } {
      $iterm connect $net
    }
  }
  return [list $sinks $removed]
}

proc clock_gate_position { iterm } {
  lassign [$iterm getAvgXY] found x y
  if { $found } {
    return [list [expr { double($x) }] [expr { double($y) }]]
  }
  set box [[$iterm getInst] getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2.0 }] [expr { ([$box yMin] + [$box yMax]) / 2.0 }]]
}

proc clock_gate_centre { points } {
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    set sum_x [expr { $sum_x + [lindex $point 0] }]
    set sum_y [expr { $sum_y + [lindex $point 1] }]
  }
  return [list [expr { $sum_x / [llength $points] }] [expr { $sum_y / [llength $points] }]]
}

# Largest Manhattan distance from a centre, in database units
proc clock_gate_radius { points centre } {
  lassign $centre centre_x centre_y
  set radius 0.0
  foreach point $points {
    set distance [expr { abs([lindex $point 0] - $centre_x) + abs([lindex $point 1] - $centre_y) }]
    if { $distance > $radius } {
      set radius $distance
    }
  }
  return $radius
}

# Halves of a region, cut at the median of its longer side, or with a
# minimum given at its widest gap that leaves that many sinks each side
proc clock_gate_bisect { region { minimum 0 } } {
  set xs {}
  set ys {}
  foreach point $region {
    lappend xs [lindex $point 0]
    lappend ys [lindex $point 1]
  }
  set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set axis [expr { $width >= $height ? 0 : 1 }]
  set sorted [lsort -real -index $axis $region]
  set half [expr { [llength $sorted] / 2 }]

  # Widest gap
  if { $minimum > 0 } {
    set widest 0.0
    set cut $half
    for { set index $minimum } { $index <= [llength $sorted] - $minimum } { incr index } {
      set gap [expr { [lindex $sorted $index $axis] - [lindex $sorted [expr { $index - 1 }] $axis] }]
      if { $gap > $widest } {
        set widest $gap
        set cut $index
      }
    }
    if { $widest >= max($width, $height) / 4.0 } {
      set half $cut
    }
  }
  return [list [lrange $sorted 0 [expr { $half - 1 }]] [lrange $sorted $half end]]
}

# Regions of one gate's sinks
proc clock_gate_regions { points limit minimum { wide 0 } } {
  set regions [list $points]
  set done {}
  while { $regions != {} } {
    set widest 0
    set reach -1.0
    set index 0
    foreach region $regions {
      set radius [clock_gate_radius $region [clock_gate_centre $region]]
      if { $radius > $reach } {
        set reach $radius
        set widest $index
      }
      incr index
    }
    set region [lindex $regions $widest]
    set least $minimum
    if { $wide > 0 && $reach > 1.5 * $limit } {
      set least $wide
    }
    if { $reach <= $limit || [llength $region] < 2 * $least } {
      lappend done $region
      set regions [lreplace $regions $widest $widest]
      continue
    }
    if { $wide > 0 } {
      set halves [clock_gate_bisect $region $least]
    } else {
      set halves [clock_gate_bisect $region]
    }
    set regions [concat [lreplace $regions $widest $widest] $halves]
  }
  return $done
}

# Gate placed with its centre on a point
proc clock_gate_place { gate centre } {
  set master [$gate getMaster]
  lassign $centre x y
  $gate setLocation [expr { round($x - [$master getWidth] / 2.0) }] \
    [expr { round($y - [$master getHeight] / 2.0) }]
  $gate setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Gates, regions and copies
# ----------------------------------------------------------------------------

# Radius in um, minimum and wide minimum in sinks. Only the gates named in
# selected are cloned when that list is given.
proc clock_gates_clone { radius minimum { selected {} } { wide 0 } } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set limit [expr { $radius * $dbu }]

  set gates {}
  foreach inst [$block getInsts] {
    if { ![string match ICG* [[$inst getMaster] getName]] } {
      continue
    }
    if { $selected == {} || [$inst getName] in $selected } {
      lappend gates $inst
    }
  }
  set ::clock_gates_cloned {}

  set clones 0
  set removed_total 0
  set worst_before 0.0
  set worst_after 0.0
  foreach gate $gates {
    lassign [clock_gate_sinks $gate] sinks removed
    incr removed_total $removed
    if { [llength $sinks] == 0 } {
      continue
    }
    set points {}
    set index 0
    foreach iterm $sinks {
      lappend points [concat [clock_gate_position $iterm] $index]
      incr index
    }
    set centre [clock_gate_centre $points]
    set before [expr { [clock_gate_radius $points $centre] / $dbu }]
    lassign [$gate getLocation] gate_x gate_y
    set offset [expr { (abs($gate_x - [lindex $centre 0]) + abs($gate_y - [lindex $centre 1])) / $dbu }]
    utl::info FLW 924 [format "%s: %d sinks, spread %.1f um, gate %.1f um from their centre" \
      [$gate getName] [llength $sinks] $before $offset]

    # First region keeps the gate and its net, the others get copies
    set regions [clock_gate_regions $points $limit $minimum $wide]
    set net [[$gate findITerm GCLK] getNet]
    set after 0.0
    set names {}
    set sizes {}
    set region_index 0
    foreach region $regions {
      set region_centre [clock_gate_centre $region]
      lappend sizes [llength $region]
      set after [expr { max($after, [clock_gate_radius $region $region_centre] / $dbu) }]
      if { $region_index == 0 } {
        clock_gate_place $gate $region_centre
        lappend ::clock_gates_cloned [$gate getName]
        incr region_index
        continue
      }
      set name [regsub {u_gate$} [$gate getName] "region${region_index}_u_gate"]
      if { $name == [$gate getName] } {
        set name "[$gate getName]_region${region_index}"
      }
      set copy [odb::dbInst_create $block [$gate getMaster] $name]
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set copy_net [odb::dbNet_create $block "[$net getName]_region${region_index}"]
      $copy_net setSigType CLOCK
      [$copy findITerm GCLK] connect $copy_net
      foreach point $region {
        set iterm [lindex $sinks [lindex $point 2]]
        $iterm disconnect
        $iterm connect $copy_net
      }
      clock_gate_place $copy $region_centre
      lappend ::clock_gates_cloned $name
      lappend names $name
      incr clones
      incr region_index
    }
    $net setSigType CLOCK
    utl::info FLW 925 [format "%s: %d regions of %s sinks, spread %.1f um, %d copies" \
      [$gate getName] [llength $regions] [join $sizes /] $after [llength $names]]
    set worst_before [expr { max($worst_before, $before) }]
    set worst_after [expr { max($worst_after, $after) }]
  }

  global_connect
  utl::info FLW 926 [format "%d clock gates, %d copies added, %d buffers taken off gated nets,\
    worst spread %.1f um before and %.1f um after" [llength $gates] $clones $removed_total \
    $worst_before $worst_after]
}

# ----------------------------------------------------------------------------
# Far registers after the tree
# ----------------------------------------------------------------------------

# Drivers of the nets below a gate that clock registers, each with its net
proc clock_gate_leaves { gate } {
  set leaves {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while { $nets != {} } {
    set current [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set registers 0
    foreach iterm [$current getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set output [$inst getFirstOutput]
      if { [regexp {^(BUF|HB)} [[$inst getMaster] getName]] } {
        if { $output != "NULL" && [$output getNet] != "NULL" } {
          lappend nets [$output getNet]
        }
      } elseif { [[$inst getMaster] isSequential] } {
        set registers 1
      }
    }
    if { $registers } {
      lappend leaves [list [[$current getFirstOutput] getInst] $current]
    }
  }
  return $leaves
}

# The tree builder clusters a gate's registers into leaves by its own
# measure, and hung a register of u_sweep 51.6 um from its leaf buffer,
# across a macro, which gave 159.7 ps of clock slew at the typical corner
# on the routed slice. A
# register clock pin further than distance (um) from the driver of its net
# moves to the nearest leaf buffer of the same gate within that distance.
# Failing that, it takes a buffer of the leaf's kind placed at the pin and
# fed from the leaf's own input, so its depth stays that of the leaf, and
# the far pins near it share that buffer.
proc clock_gates_near_leaves { distance } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set limit [expr { $distance * $dbu }]
  set moved 0
  set added 0
  set worst 0.0
  set index 0
  foreach gate [$block getInsts] {
    if { ![string match ICG* [[$gate getMaster] getName]] } {
      continue
    }
    set leaves {}
    set far {}
    foreach leaf [clock_gate_leaves $gate] {
      lassign $leaf driver net
      lassign [[$driver getFirstOutput] getAvgXY] found driver_x driver_y
      lappend leaves [list $driver $net $driver_x $driver_y]
      foreach iterm [$net getITerms] {
        set sink [[$iterm getInst] getMaster]
        if { ![$iterm isInputSignal] || ![$sink isSequential] || [$sink isBlock] \
          || [string match ICG* [$sink getName]] } {
          continue
        }
        lassign [$iterm getAvgXY] found x y
        set offset [expr { abs($x - $driver_x) + abs($y - $driver_y) }]
        if { $offset > $limit } {
          lappend far [list $iterm $driver]
          set worst [expr { max($worst, $offset / double($dbu)) }]
        }
      }
    }

    foreach entry $far {
      lassign $entry iterm driver
      lassign [$iterm getAvgXY] found x y

      # Nearest leaf of the gate
      set nearest ""
      set best 0
      foreach leaf $leaves {
        lassign $leaf other net other_x other_y
        set offset [expr { abs($x - $other_x) + abs($y - $other_y) }]
        if { $nearest == "" || $offset < $best } {
          set nearest $net
          set best $offset
        }
      }
      incr moved
      if { $best <= $limit } {
        $iterm disconnect
        $iterm connect $nearest
        continue
      }

      # Leaf of its own
      # A gate that drives its registers directly feeds the new buffer
      # itself, a level below them.
      set master [$driver getMaster]
      if { [string match ICG* [$master getName]] } {
        set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
        set source [$iterm getNet]
      } else {
        set source [[$driver findITerm A] getNet]
      }
      while { [$block findInst clkbuf_near_$index] != "NULL" || [$block findNet clknet_near_$index] != "NULL" } {
        incr index
      }
      set buffer [odb::dbInst_create $block $master clkbuf_near_$index]
      set net [odb::dbNet_create $block clknet_near_$index]
      $net setSigType CLOCK
      [$buffer findITerm A] connect $source
      [$buffer findITerm Y] connect $net
      $iterm disconnect
      $iterm connect $net
      $buffer setLocation [expr { $x - [$master getWidth] / 2 }] $y
      $buffer setPlacementStatus PLACED
      lassign [[$buffer findITerm Y] getAvgXY] found buffer_x buffer_y
      lappend leaves [list $buffer $net $buffer_x $buffer_y]
      incr added
    }

    # Leaves left without loads
    foreach leaf $leaves {
      lassign $leaf driver net
      set loads 0
      foreach iterm [$net getITerms] {
        if { [$iterm isInputSignal] } {
          incr loads
        }
      }
      if { $loads == 0 && ![string match ICG* [[$driver getMaster] getName]] } {
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
      }
    }
  }
  global_connect
  utl::info FLW 935 [format "%d register clock pins up to %.1f um from their leaf moved, %d new leaf buffers" \
    $moved $worst $added]
}

# ----------------------------------------------------------------------------
# Latency of each gate after the tree
# ----------------------------------------------------------------------------

# Register clock pins below a net, through the tree's buffers
proc clock_gate_leaf_pins { net } {
  set pins {}
  set nets [list $net]
  while { $nets != {} } {
    set current [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$current getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set output [$inst getFirstOutput]
      if { [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]] } {
        if { $output != "NULL" && [$output getNet] != "NULL" } {
          lappend nets [$output getNet]
        }
        continue
      }
      lappend pins [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
  return $pins
}

proc clock_gate_mean_arrival { pins } {
  set total 0.0
  foreach pin $pins {
    set total [expr { $total + [get_property $pin arrival_max_rise] }]
  }
  return [expr { $total / [llength $pins] }]
}

# Buffer driving one clock input, between it and its net, placed beside
# the input, or beside the net's driver when the input lies far from it
proc clock_gate_pad { iterm master index { kind balance } { beside_driver 0 } } {
  set block [ord::get_db_block]
  set net [$iterm getNet]
  while { [$block findInst clkbuf_${kind}_$index] != "NULL" || [$block findNet clknet_${kind}_$index] != "NULL" } {
    incr index
  }
  set buffer [odb::dbInst_create $block $master clkbuf_${kind}_$index]
  set padded [odb::dbNet_create $block clknet_${kind}_$index]
  $padded setSigType CLOCK
  $iterm disconnect
  $iterm connect $padded
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $padded
  if { $beside_driver } {
    lassign [[$net getFirstOutput] getAvgXY] found x y
  } else {
    lassign [$iterm getAvgXY] found x y
  }
  $buffer setLocation [expr { $x - [$master getWidth] }] $y
  $buffer setPlacementStatus PLACED
}

# Hop or far-pin buffer left without loads, taken out
proc clock_gate_drop_idle { net } {
  if { $net == "NULL" } {
    return
  }
  set driver [$net getFirstOutput]
  if { $driver == "NULL" || ![regexp {^clkbuf_(hop|far)_} [[$driver getInst] getName]] } {
    return
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      return
    }
  }
  set inst [$driver getInst]
  [$inst findITerm A] disconnect
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}

# Nets up a clock input's branch through the tree's buffers, each with the
# arrival at its driver in ps and the Manhattan distance of that driver
# from the input in um, nearest first
proc clock_gate_branch { iterm } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$iterm getAvgXY] found x y
  set branch {}
  set net [$iterm getNet]
  while { $net != "NULL" } {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      break
    }
    set inst [$driver getInst]
    if { ![string match BUF* [[$inst getMaster] getName]] } {
      break
    }
    set pin [sta::find_pin [$inst getName]/[[$driver getMTerm] getName]]
    lassign [$driver getAvgXY] found driver_x driver_y
    set distance [expr { (abs($driver_x - $x) + abs($driver_y - $y)) / double($dbu) }]
    lappend branch [list $net [get_property $pin arrival_max_rise] $distance]
    set net [[$inst findITerm A] getNet]
  }
  return $branch
}

# A late clock gate one size up, while a larger one exists
# Copies keep the original's ICGx1, which at the top's far corners drove
# the first buffer of its subtree with 79 ps of slew and took 55 ps.
proc clock_gate_upsize { gate } {
  if { ![regexp {^ICGx([1-4])_ASAP7_75t_(R|L|SL)$} [[$gate getMaster] getName] match size flavour] } {
    return 0
  }
  $gate swapMaster [[ord::get_db] findMaster ICGx[expr { $size + 1 }]_ASAP7_75t_$flavour]
  return 1
}

# A late input fed from a net further up its branch through a new buffer
# beside it. A new buffer is taken to cost one step. Nets whose driver lies
# more than 150 um away are not used. The builder places its delay chains
# up to about 100 um from the gates they serve, and the next round corrects
# what the wire to the new buffer adds.
#
# With beside_driver set, the new buffer is a BUFx12 beside the driver of
# the net it hops to, and it drives the wire to the input alone. Buffers
# beside the inputs left that wire on the shared net: on top 28's clock
# tree stage five of them hung 129 to 146 um of wire on one delay chain
# buffer, which made every input below it later, the gates that had not
# moved among them. Such a buffer and its wire cost far more than a step.
# On top 29's clock tree stage they took 29 ps at 16 um and 86 ps at
# 135 um from the driver's output to the gate's clock pin, about 20 ps
# and 0.48 ps a micron, so a hop is judged from the clock pin's own
# arrival with that cost.
proc clock_gate_hop { iterm branch offset step master index { beside_driver 0 } } {
  if { [llength $branch] < 2 } {
    return 0
  }
  set here [lindex [lindex $branch 0] 1]
  if { $beside_driver } {
    set here [get_property [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] \
      arrival_max_rise]
  }
  set best ""
  set best_offset $offset
  foreach entry [lrange $branch 1 end] {
    lassign $entry net arrival distance
    if { $distance > 150.0 } {
      continue
    }
    set cost $step
    if { $beside_driver } {
      set cost [expr { 20.0 + 0.48 * $distance }]
    }
    set moved [expr { $offset - ($here - $arrival) + $cost }]
    if { abs($moved) < abs($best_offset) - $step / 2 } {
      set best $net
      set best_offset $moved
    }
  }
  if { $best == "" } {
    return 0
  }
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect $best
  if { $beside_driver } {
    clock_gate_pad $iterm [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] $index hop 1
    clock_gate_drop_idle $old
  } else {
    clock_gate_pad $iterm $master $index
  }
  return 1
}

# Gate clock pins far from their driver
# The tree builder hangs each gate's clock pin on the tree like a
# register. A port gate copy at the south east corner hung on a leaf
# 222 um away, and its clock pin saw 214 ps of slew at the slow corner,
# which raised the gate's enable setup time to 106 ps. A gate clock pin
# further than distance (um) from its net's driver takes a buffer beside
# it, ahead of the balance that follows.
proc clock_gates_far_inputs { distance master_name } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $master_name]
  set padded 0
  set worst 0.0
  foreach gate [$block getInsts] {
    if { ![string match ICG* [[$gate getMaster] getName]] } {
      continue
    }
    set iterm [$gate findITerm CLK]
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getFirstOutput] == "NULL" } {
      continue
    }
    lassign [[$net getFirstOutput] getAvgXY] found driver_x driver_y
    lassign [$iterm getAvgXY] found x y
    set offset [expr { (abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu) }]
    if { $offset <= $distance } {
      continue
    }
    set worst [expr { max($worst, $offset) }]
    clock_gate_pad $iterm $master 0 far
    incr padded
  }
  utl::info FLW 936 [format "%d gate clock pins up to %.1f um from their driver took a buffer" \
    $padded $worst]
}


# The tree builder balances the gates' subtrees only on average, which
# left copies of one gate from 52 ps early to 33 ps late against the
# ungated registers. Each clock input listed ({iterm pins}: a gate's CLK
# pin and its registers, or the first buffer in front of a memory and the
# memory pins) is timed against the ungated registers' mean. An early
# input takes as many buffers as its lead needs, and a late one gives back
# one that an earlier round added. Moving a late gate past the tree
# builder's own delay buffers put it on leaf nets that span up to 168 um
# of gates and made it later still, so that is not done.
#
# A reconnection drops the estimated wire of the nets that it touches,
# which made the other gates on the same source net look up to 38 ps
# early. Every input of a round is therefore timed before any is changed,
# and the parasitics are estimated again between rounds.
#
# The target is the ungated registers' mean, or the mean of the clock pins
# given as targets. With hop set, a late gate that no earlier round padded
# is fed through a new buffer from the net further up its branch that
# brings it nearest the target, or else sized up. The builder's delay
# chains and the copies' small gates left such inputs up to 57 ps late at
# the top. With hop set to 2 the new buffer stands beside the driver of
# the net it hops to (clock_gate_hop), and is never given back.
proc clock_gates_balance { inputs master_name step rounds { targets {} } { hop 0 } } {
  set master [[ord::get_db] findMaster $master_name]
  set registers $targets
  if { $registers == {} } {
    foreach register $::clock_tree_registers {
      lappend registers [sta::find_pin [[lindex $register 0] getName]/CLK]
    }
  }

  set index 0
  for { set round 1 } { $round <= $rounds } { incr round } {
    estimate_parasitics -placement
    set target [clock_gate_mean_arrival $registers]
    set added 0
    set returned 0
    set early 0
    set late 0
    set worst_early 0.0
    set worst_late 0.0
    set latest ""
    set offsets {}
    set branches {}
    foreach input $inputs {
      lassign $input iterm pins
      set offset [expr { [clock_gate_mean_arrival $pins] - $target }]
      lappend offsets $offset
      if { $hop && $offset > $step / 2 } {
        lappend branches [clock_gate_branch $iterm]
      } else {
        lappend branches {}
      }
    }
    set hopped 0
    set upsized 0
    foreach input $inputs offset $offsets branch $branches {
      lassign $input iterm pins
      set worst_early [expr { min($worst_early, $offset) }]
      if { $offset > $worst_late } {
        set worst_late $offset
        set latest [[$iterm getInst] getName]
      }
      set net [$iterm getNet]
      if { $net == "NULL" || [$net getFirstOutput] == "NULL" } {
        continue
      }
      if { $offset > $step / 2 } {
        incr late
        set driver [[$net getFirstOutput] getInst]
        if { ![string match clkbuf_balance_* [$driver getName]] } {
          if { !$hop } {
            continue
          }
          if { [clock_gate_hop $iterm $branch $offset $step $master $index [expr { $hop == 2 }]] } {
            incr index
            incr hopped
          } elseif { [clock_gate_upsize [$iterm getInst]] } {
            incr upsized
          }
          continue
        }
        $iterm disconnect
        $iterm connect [[$driver findITerm A] getNet]
        set loads 0
        foreach other [$net getITerms] {
          if { [$other isInputSignal] } {
            incr loads
          }
        }
        if { $loads == 0 } {
          odb::dbInst_destroy $driver
          odb::dbNet_destroy $net
        }
        incr returned
      } elseif { $offset < -$step / 2 } {
        incr early
        set count [expr { round(-$offset / $step) }]
        for { set pad 0 } { $pad < $count } { incr pad } {
          clock_gate_pad $iterm $master $index
          incr index
          incr added
        }
      }
    }
    utl::info FLW 927 [format "round %d: %d clock inputs against %.1f ps, %.1f to %+.1f ps,\
      %d early took %d buffers, %d late gave back %d, upsized %d and moved up %d (latest %s)" \
      $round [llength $inputs] $target $worst_early $worst_late $early $added $late $returned \
      $upsized $hopped $latest]
  }

  # Offsets left
  estimate_parasitics -placement
  set target [clock_gate_mean_arrival $registers]
  set worst_early 0.0
  set worst_late 0.0
  set latest ""
  foreach input $inputs {
    lassign $input iterm pins
    set offset [expr { [clock_gate_mean_arrival $pins] - $target }]
    set worst_early [expr { min($worst_early, $offset) }]
    if { $offset > $worst_late } {
      set worst_late $offset
      set latest [[$iterm getInst] getName]
    }
  }
  utl::info FLW 928 [format "%d clock inputs against %.1f ps, %.1f to %+.1f ps (%s)" \
    [llength $inputs] $target $worst_early $worst_late $latest]
}

# Gate clock inputs and their registers, for clock_gates_balance, of the
# gates named in selected when that list is given
proc clock_gates_inputs { { selected {} } } {
  set inputs {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { $selected != {} && [$inst getName] ni $selected } {
      continue
    }
    if { [string match ICG* [[$inst getMaster] getName]] } {
      set pins [clock_gate_leaf_pins [[$inst findITerm GCLK] getNet]]
      if { $pins != {} } {
        lappend inputs [list [$inst findITerm CLK] $pins]
      }
    }
  }
  return $inputs
}

# Clock pins of every flip-flop of the level, hardened blocks and memories
# left out
proc clock_gates_register_pins { } {
  set pins {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if { ![[$inst getMaster] isBlock] } {
      lappend pins $pin
    }
  }
  return $pins
}

# ----------------------------------------------------------------------------
# Gates of the port registers
# ----------------------------------------------------------------------------

# Clock gates in front of the registers that input ports feed or that
# drive output ports, the scan chains' first and last flops among them.
# Hardened blocks are left out, since their pins are not registers of this
# level.
proc clock_gates_of_ports { } {
  set inputs {}
  foreach port [get_ports -filter "direction == input"] {
    set name [get_full_name $port]
    if { $name in {clk pclk} } {
      continue
    }
    lappend inputs $port
  }
  set outputs {}
  foreach port [get_ports -filter "direction == output"] {
    lappend outputs $port
  }

  # Registers at the far end of every port path
  set registers {}
  foreach end [find_timing_paths -path_delay max -from $inputs -group_path_count 200000 \
    -endpoint_path_count 1] {
    if { [[$end pin] is_top_level_port] } {
      continue
    }
    set cell [get_cells -of_objects [$end pin]]
    dict set registers [get_full_name $cell] $cell
  }
  foreach end [find_timing_paths -path_delay max -to $outputs -group_path_count 200000 \
    -endpoint_path_count 1] {
    set start [[[$end path] start_path] pin]
    if { [$start is_top_level_port] } {
      continue
    }
    set cell [get_cells -of_objects $start]
    dict set registers [get_full_name $cell] $cell
  }

  set gates {}
  set gated 0
  set ungated 0
  dict for {name cell} $registers {
    set inst [sta::sta_to_db_inst $cell]
    if { $inst == "NULL" || [[$inst getMaster] isBlock] || ![[$inst getMaster] isSequential] } {
      continue
    }
    if { [$inst findITerm CLK] == "NULL" } {
      continue
    }
    set gate [clock_tree_gate_of $inst]
    if { $gate == "" } {
      incr ungated
      continue
    }
    incr gated
    dict set gates [$gate getName] 1
  }
  utl::info FLW 929 "port registers: $gated behind [dict size $gates] clock gates, $ungated ungated"
  return [dict keys $gates]
}
