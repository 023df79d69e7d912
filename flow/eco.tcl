# ============================================================================
# eco.tcl
# Timing ECO on a routed level
# ============================================================================

# Setup, which the slow corner sets, and hold, which the fast corner sets
proc eco_report { stage } {
  puts "ECO timing $stage"
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# Footprint of a master
# The kit's three threshold flavours of a cell differ only in their
# implant layers, so a swap between them keeps every pin shape and the
# cell keeps its place.
proc eco_footprint { master } {
  regsub {_ASAP7_75t_(R|L|SL)$} $master {} footprint
  return $footprint
}

# Pins of each net, with the footprint and place of every cell on it
proc eco_net_pins { } {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms [list [$inst getName] [[$iterm getMTerm] getName] \
        [eco_footprint [[$inst getMaster] getName]] [$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
      lappend terms [$bterm getName]
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

# Database terminal of a pin, for its place and its net
proc eco_pin_term { pin } {
  if { [$pin is_top_level_port] } {
    return [[ord::get_db_block] findBTerm [get_full_name $pin]]
  }
  return [lindex [sta::sta_to_db_pin $pin] 0]
}

# Whether a point lies on a row and off every macro
# A repeater placed in a channel without rows, such as the top's south
# channel, is legalized tens of um away from its wire. On top 18 the
# repeaters of scan_in[6] came out so, and that path went from passing to
# -169.8 ps after the stage.
proc eco_placeable { x y } {
  if { ![info exists ::eco_row_boxes] } {
    set ::eco_row_boxes {}
    set ::eco_block_boxes {}
    foreach row [[ord::get_db_block] getRows] {
      set box [$row getBBox]
      lappend ::eco_row_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach inst [[ord::get_db_block] getInsts] {
      if { [[$inst getMaster] isBlock] } {
        set box [$inst getBBox]
        lappend ::eco_block_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach box $::eco_block_boxes {
    lassign $box left bottom right top
    if { $x >= $left && $x <= $right && $y >= $bottom && $y <= $top } {
      return 0
    }
  }
  foreach box $::eco_row_boxes {
    lassign $box left bottom right top
    if { $x >= $left && $x <= $right && $y >= $bottom && $y <= $top } {
      return 1
    }
  }
  return 0
}

# Repeaters along one wire from driver to load pin, spread evenly over its
# Manhattan route, one for every spacing (um) of length. A point off the
# rows or on a macro takes no repeater.
proc eco_repeat_wire { driver load spacing cell } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]

  # A wire that an earlier repair split already has its repeaters
  set driver_term [eco_pin_term $driver]
  set load_term [eco_pin_term $load]
  if { [$load_term getNet] != [$driver_term getNet] } {
    return 0
  }

  # The slice output nets stay unbuffered up to their clamps
  if { [[$driver_term getNet] isDoNotTouch] } {
    return 0
  }
  set driver_box [$driver_term getBBox]
  set load_box [$load_term getBBox]
  set x0 [$driver_box xCenter]
  set y0 [$driver_box yCenter]
  set dx [expr { [$load_box xCenter] - $x0 }]
  set dy [expr { [$load_box yCenter] - $y0 }]
  set length [expr { abs($dx) + abs($dy) }]
  set repeaters [expr { int(ceil($length / ($spacing * double($dbu)))) - 1 }]
  set target $load
  set placed 0
  for { set step $repeaters } { $step > 0 } { incr step -1 } {
    set run [expr { $length * $step / ($repeaters + 1) }]
    if { $run <= abs($dx) } {
      set x [expr { $x0 + ($dx < 0 ? -$run : $run) }]
      set y $y0
    } else {
      set x [expr { $x0 + $dx }]
      set y [expr { $y0 + ($dy < 0 ? -1 : 1) * ($run - abs($dx)) }]
    }
    if { ![eco_placeable $x $y] } {
      continue
    }
    set buffer [insert_buffer -buffer_cell $cell -load_pins $target \
      -location [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]] \
      -buffer_name eco_repeater]
    set target [get_pins [get_full_name $buffer]/A]
    incr placed
  }
  return $placed
}

# Wire delay at each load pin of the failing paths (ps)
# A path report lists each input pin with the delay of the wire that
# reaches it. The timer's arrival properties read in a Tcl loop aborted
# the session on top 23, so the delays are read from the report. The
# report drops the escapes of bus indices that the timer's pin names
# carry, so neither keeps them.
proc eco_wire_delays { slack } {
  set delays {}
  if { [llength [find_timing_paths -path_delay max -slack_max $slack -group_path_count 1]] == 0 } {
    return $delays
  }

  # The body runs in the scope of with_output_to_variable, which also
  # hides its errors, so the command is built with the slack in it.
  with_output_to_variable report [list report_checks -path_delay max -slack_max $slack \
    -group_path_count 200 -fields {input_pins} -digits 1]
  foreach line [split $report "\n"] {
    if { ![regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+[\^v]\s+(\S+)\s+\(} $line -> delay name] } {
      continue
    }
    set name [string map {\\ ""} $name]
    if { ![dict exists $delays $name] || [dict get $delays $name] < $delay } {
      dict set delays $name $delay
    }
  }
  if { [dict size $delays] == 0 } {
    utl::error FLW 979 "eco_wire_delays: no input pin read from the path report"
  }
  return $delays
}

# Repeaters on the wires of every path below slack (ps) whose wire delay
# exceeds floor (ps), and on every wire whose load misses the slew limit.
# The wires are all listed before the first edit, which leaves the timer's
# paths stale.
proc eco_repeaters { slack spacing cell floor } {
  set wires {}
  set fast 0
  if { $floor > 0 } {
    set delays [eco_wire_delays $slack]
  }
  foreach path_end [find_timing_paths -path_delay max -slack_max $slack -group_path_count 200] {
    set pins [[$path_end path] pins]
    for { set index 0 } { $index < [llength $pins] - 1 } { incr index } {
      set load [lindex $pins $index]
      set driver [lindex $pins [expr { $index + 1 }]]
      if { [sta::is_clock $driver] } {
        break
      }
      if { [sta::pin_direction $load] != "input" && ![$load is_top_level_port] } {
        continue
      }
      if { $floor > 0 } {
        set name [string map {\\ ""} [get_full_name $load]]
        if { ![dict exists $delays $name] } {
          utl::error FLW 977 "eco_repeaters: no wire delay for $name in the path report"
        }
        if { [dict get $delays $name] <= $floor } {
          incr fast
          continue
        }
      }
      lappend wires [list $driver $load]
    }
  }
  utl::info FLW 976 "$fast wires of failing paths within $floor ps of wire delay take no repeater"

  # Slew violators, read from the checker's report
  with_output_to_variable report { report_check_types -max_slew -violators }
  foreach line [split $report "\n"] {
    if { ![regexp {^(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $line -> name] } {
      continue
    }
    set load [get_pins -quiet $name]
    if { $load == "" || [sta::pin_direction $load] != "input" } {
      continue
    }
    foreach driver [get_pins -of_objects [get_nets -of_objects $load] -filter "direction == output"] {
      lappend wires [list $driver $load]
    }
  }

  set count 0
  foreach wire [lsort -unique $wires] {
    incr count [eco_repeat_wire {*}$wire $spacing $cell]
  }
  utl::info FLW 963 "$count repeaters on [llength [lsort -unique $wires]] wires of failing paths and slew violators"
}

# Extracted parasitics back on every net that the repairs left as routed
# A repair move that is tried and given back leaves its net with the
# Steiner estimate of the try, not its extracted parasitics. On top 30's
# first round the hold repair left the port nets of scan_in[8] and
# scan_in[10] so, at 27.0 fF against 11.5 fF extracted, and then read
# their retime flops 61 ps later than routed and met. Each net whose pins
# are as they were routed therefore takes its parasitics from the
# extraction again, through a copy of the SPEF with those nets alone.
proc eco_restore_parasitics { spef old_pins } {
  set kept {}
  dict for {name terms} [eco_net_pins] {
    if { [dict exists $old_pins $name] && [dict get $old_pins $name] == $terms } {
      dict set kept [string map {\\ ""} $name] 1
    }
  }

  # Header and name map
  set channel [open $spef r]
  set text [read $channel]
  close $channel
  set first [string first "\n*D_NET " $text]
  if { $first < 0 } {
    utl::error FLW 954 "eco_restore_parasitics: no net in $spef"
  }
  set header [string range $text 0 $first]
  set ids {}
  foreach line [split $header "\n"] {
    if { [regexp {^\*([0-9]+) (\S+)$} $line -> id name] && [dict exists $kept [string map {\\ ""} $name]] } {
      dict set ids $id 1
    }
  }

  # Nets whose pins are as routed
  set subset $::env(OBJECTS_DIR)/5_4_eco_restore.spef
  set channel [open $subset w]
  puts -nonewline $channel $header
  set position [expr { $first + 1 }]
  set restored 0
  while { $position > 0 } {
    set end [string first "\n*END" $text $position]
    set head [string range $text $position [expr { $position + 40 }]]
    if { $end < 0 || ![regexp {^\*D_NET \*([0-9]+) } $head -> id] } {
      close $channel
      utl::error FLW 953 "eco_restore_parasitics: unreadable net at character $position of $spef"
    }
    if { [dict exists $ids $id] } {
      puts $channel [string range $text $position [expr { $end + 5 }]]
      incr restored
    }
    set position [string first "\n*D_NET " $text $end]
    if { $position >= 0 } {
      incr position
    }
  }
  close $channel
  foreach corner [sta::get_scenes] {
    read_spef -corner $corner $subset
  }

  # The read clears every other net, so the changed nets are estimated again
  set estimated 0
  foreach net [[ord::get_db_block] getNets] {
    if { [$net isSpecial] || [dict exists $kept [string map {\\ ""} [$net getName]]] } {
      continue
    }
    set sta_net [get_nets -quiet [$net getName]]
    if { $sta_net == "" } {
      utl::error FLW 952 "eco_restore_parasitics: no timing net for [$net getName]"
    }
    est::estimate_parasitic_net $sta_net
    incr estimated
  }
  utl::info FLW 955 "extracted parasitics restored on $restored of [dict size $kept] nets left as routed,\
    $estimated changed nets estimated"
}

# Delay buffers on the data pins of hold misses that the repair left
# The hold repair moves only where setup keeps its margin and the
# buffer's delay, so endpoints a few ps short of hold with 40 to 55 ps of
# setup, such as the slice's port registers behind their input ports,
# got no buffer. Each such pin takes the smallest buffer whose hold gain
# covers its miss and whose setup cost leaves floor (ps) of setup slack,
# or else the largest one that setup allows. The gains and costs are
# fixed, because the timer estimates the split net from its Steiner tree
# and drops the routed wire's delay: at one port register the estimate
# lost 33 ps of a detoured wire and read the miss 39 ps worse after a
# buffer was added. Each entry of cells is a cell, its hold gain at the
# fast corner and its setup cost at the slow corner in ps, the worst of
# those measured by inserting it at the D pins of the routed slice's port
# registers (run table slice 14). A level may allow a chain of up to
# most buffers of the largest kind where one does not cover the miss.
# A path end's slack is in seconds and is converted to ps. The pin
# property slack_min, read here before, aborted the session on slice 16
# (an index out of range inside the timer at u_queue/lane0_item[57]/D),
# so both slacks come from path ends.
proc eco_hold_buffers { floor cells { most 1 } } {
  set misses {}
  foreach path_end [find_timing_paths -path_delay min -slack_max 0 -group_path_count 10000 \
      -endpoint_path_count 1] {
    set pin [$path_end pin]
    if { [$pin is_top_level_port] } {
      continue
    }
    lappend misses [list [get_full_name $pin] [sta::time_sta_ui [$path_end slack]]]
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set mended 0
  set partial 0
  set skipped 0
  foreach miss [lsort -unique -index 0 $misses] {
    lassign $miss name hold
    set pin [get_pins $name]
    if { [[[eco_pin_term $pin] getNet] isDoNotTouch] } {
      incr skipped
      continue
    }
    set setup_ends [find_timing_paths -path_delay max -to $pin -group_path_count 1]
    if { $setup_ends == {} } {
      incr skipped
      continue
    }
    set setup [sta::time_sta_ui [[lindex $setup_ends 0] slack]]
    set chosen ""
    foreach entry $cells {
      lassign $entry cell gain cost
      if { $setup - $cost < $floor } {
        break
      }
      set chosen $cell
      if { $gain >= -$hold } {
        break
      }
    }
    if { $chosen == "" } {
      incr skipped
      continue
    }
    set count 1
    if { $chosen == $cell && $gain < -$hold } {
      set count [expr { int(ceil(-$hold / double($gain))) }]
      set allowed [expr { int(floor(($setup - $floor) / double($cost))) }]
      set count [expr { max(1, min($count, $allowed, $most)) }]
    }
    if { $chosen == $cell && $count * $gain >= -$hold } {
      incr mended
    } else {
      incr partial
    }
    set box [[eco_pin_term $pin] getBBox]
    for { set index 0 } { $index < $count } { incr index } {
      insert_buffer -buffer_cell $chosen -load_pins $pin -buffer_name eco_hold \
        -location [list [expr { [$box xCenter] / double($dbu) }] [expr { [$box yCenter] / double($dbu) }]]
    }
  }
  utl::info FLW 965 "hold misses left by the repair: $mended take a buffer that covers them,\
    $partial a smaller one that setup allows, $skipped none"
}

# Drivers sized by their extracted load
# The design repair leaves some drivers whose output pin misses the slew
# limit on its extracted wire, and the repeaters above serve only input
# pins. Each such driver takes the smallest size of its own kind and
# flavour that is at least its size times its slew over target (ps),
# since the output slew falls about as the drive rises. Registers, clock
# gates and blocks are left to the tree and reported.
proc eco_drive_sizes { target } {
  set block [ord::get_db_block]

  # Sizes of each kind and flavour that the flow may use
  set sizes {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set name [$master getName]
      if { ![regexp {^([A-Z0-9a-z]+?)x([0-9]+)(f?)_ASAP7_75t_(R|L|SL)$} $name -> kind size suffix flavour] } {
        continue
      }
      set usable 1
      foreach pattern $::env(DONT_USE_CELLS) {
        if { [string match $pattern $name] } {
          set usable 0
        }
      }
      if { $usable } {
        dict lappend sizes "$kind $flavour" [list $size $name]
      }
    }
  }

  # Output pins over the limit, read before any change
  with_output_to_variable report { report_check_types -max_slew -violators }
  set sized 0
  set left {}
  foreach line [split $report "\n"] {
    if { ![regexp {^(\S+)/(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-\S+ \(VIOLATED\)} $line -> inst_name pin_name limit slew] } {
      continue
    }
    set inst [$block findInst $inst_name]
    if { $inst == "NULL" } {
      set inst [$block findInst [string map {\\ ""} $inst_name]]
    }
    if { $inst == "NULL" } {
      continue
    }
    set iterm [$inst findITerm $pin_name]
    if { $iterm == "NULL" || [$iterm getIoType] != "OUTPUT" } {
      continue
    }
    set master [[$inst getMaster] getName]
    if { [$inst isDoNotTouch] || [[$iterm getNet] isDoNotTouch]
         || ![regexp {^([A-Z0-9a-z]+?)x([0-9]+)(f?)_ASAP7_75t_(R|L|SL)$} $master -> kind size suffix flavour]
         || [regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} $master] } {
      lappend left $inst_name
      continue
    }
    set need [expr { $size * $slew / double($target) }]
    set chosen ""
    foreach entry [lsort -integer -index 0 [dict get $sizes "$kind $flavour"]] {
      lassign $entry candidate name
      if { $candidate >= $need } {
        set chosen $name
        break
      }
    }
    if { $chosen == "" || $chosen == $master } {
      lappend left $inst_name
      continue
    }
    replace_cell $inst_name $chosen
    incr sized
  }
  utl::info FLW 957 "$sized drivers sized by their extracted load, [llength $left] slew misses at\
    output pins left: [lrange $left 0 9]"
}

# Obstructions of each block as its current LEF draws them
# A level can be laid out on an earlier view of a block, whose LEF
# obstructions were smaller than those of the block's published views.
# Every routing layer rectangle of a block's LEF among the flow's LEFs
# that the database's own obstructions do not hold becomes a level
# obstruction over each instance, and the signal and clock nets whose
# wires enter it are listed for routing again.
proc eco_block_obstructions { lefs } {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set dbu [$block getDbUnitsPerMicron]

  # Obstruction rectangles of each macro in the LEF files
  set drawn {}
  foreach lef $lefs {
    set channel [open $lef r]
    set macro ""
    set inside 0
    set layer ""
    while { [gets $channel line] >= 0 } {
      if { [regexp {^\s*MACRO\s+(\S+)} $line -> macro] } {
        set inside 0
      } elseif { [regexp {^\s*OBS\s*$} $line] } {
        set inside 1
      } elseif { $inside && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer] } {
      } elseif { $inside && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1] } {
        dict lappend drawn $macro [list $layer \
          [expr { round($x0 * $dbu) }] [expr { round($y0 * $dbu) }] \
          [expr { round($x1 * $dbu) }] [expr { round($y1 * $dbu) }]]
      } elseif { [regexp {^\s*END\s*$} $line] } {
        set inside 0
      }
    }
    close $channel
  }

  # Rectangles that the database's obstructions do not hold
  set areas {}
  set layer_areas {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if { ![$master isBlock] || ![dict exists $drawn $name] } {
      continue
    }
    set width [$master getWidth]
    set height [$master getHeight]
    set box [$inst getBBox]
    set orient [$inst getOrient]
    foreach rect [dict get $drawn $name] {
      lassign $rect layer_name x0 y0 x1 y1
      set layer [$tech findLayer $layer_name]
      if { $layer == "NULL" || [$layer getType] != "ROUTING" } {
        continue
      }

      # Parts of the rectangle outside the database's own obstruction
      set pieces [list [list $x0 $y0 $x1 $y1]]
      foreach obstruction [$master getObstructions] {
        if { [[$obstruction getTechLayer] getName] != $layer_name } {
          continue
        }
        set left [$obstruction xMin]
        set bottom [$obstruction yMin]
        set right [$obstruction xMax]
        set top [$obstruction yMax]
        set outside {}
        foreach piece $pieces {
          lassign $piece px0 py0 px1 py1
          if { $right <= $px0 || $left >= $px1 || $top <= $py0 || $bottom >= $py1 } {
            lappend outside $piece
            continue
          }
          if { $bottom > $py0 } {
            lappend outside [list $px0 $py0 $px1 $bottom]
          }
          if { $top < $py1 } {
            lappend outside [list $px0 $top $px1 $py1]
          }
          set middle_bottom [expr { max($py0, $bottom) }]
          set middle_top [expr { min($py1, $top) }]
          if { $left > $px0 } {
            lappend outside [list $px0 $middle_bottom $left $middle_top]
          }
          if { $right < $px1 } {
            lappend outside [list $right $middle_bottom $px1 $middle_top]
          }
        }
        set pieces $outside
      }

      # Each part over the instance, in the level's coordinates
      foreach piece $pieces {
        lassign $piece px0 py0 px1 py1
        if { $orient == "MY" || $orient == "R180" } {
          lassign [list [expr { $width - $px1 }] [expr { $width - $px0 }]] px0 px1
        }
        if { $orient == "MX" || $orient == "R180" } {
          lassign [list [expr { $height - $py1 }] [expr { $height - $py0 }]] py0 py1
        }
        set left [expr { [$box xMin] + $px0 }]
        set bottom [expr { [$box yMin] + $py0 }]
        set right [expr { [$box xMin] + $px1 }]
        set top [expr { [$box yMin] + $py1 }]
        odb::dbObstruction_create $block $layer $left $bottom $right $top
        lappend areas [list $layer_name $left $bottom $right $top]
        dict lappend layer_areas $layer_name [list $left $bottom $right $top]
      }
    }
  }

  # Nets whose wires enter those rectangles
  set nets {}
  if { [llength $areas] > 0 } {
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    foreach net [$block getNets] {
      set wire [$net getWire]
      if { $wire == "NULL" || [$net isSpecial] } {
        continue
      }
      set iterator [odb::dbWirePathItr]
      $iterator begin $wire
      set entered 0
      while { !$entered && [$iterator getNextPath $path] } {
        while { [$iterator getNextShape $shape] } {
          set layer [$shape cget -layer]
          if { $layer == "NULL" } {
            continue
          }
          set layer_name [$layer getName]
          if { ![dict exists $layer_areas $layer_name] } {
            continue
          }
          set box [$shape cget -shape]
          foreach area [dict get $layer_areas $layer_name] {
            lassign $area left bottom right top
            if { [$box xMax] > $left && [$box xMin] < $right && [$box yMax] > $bottom && [$box yMin] < $top } {
              set entered 1
            }
          }
        }
      }
      if { $entered } {
        lappend nets $net
      }
    }
  }
  utl::info FLW 956 "[llength $areas] block obstructions added from the LEFs, [llength $nets]\
    nets entering them to route again"
  return $nets
}

# Buffers at far clock sinks
# The flops and latches of each clock net that lie further than reach (um)
# from its driver and whose clock edge is slower than slew (ps) are grouped
# in square bins of bin (um), and each group takes a buffer of its own at
# its centre. Buffers, gates and macros on a clock net are the tree's own,
# placed by the tree stage. The tree builder places its leaf buffers at
# their sinks, but the repair after the tree can leave a clock net's
# repeater far from them.
proc eco_clock_sinks { reach slew bin cell } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set added 0
  set moved 0
  foreach net [$block getNets] {
    if { [$net isSpecial] || [$net getSigType] != "CLOCK" } {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm getIoType] == "OUTPUT" } {
        set driver $iterm
      }
    }
    if { $driver == "" } {
      continue
    }
    set driver_box [$driver getBBox]
    set x0 [$driver_box xCenter]
    set y0 [$driver_box yCenter]
    set groups {}
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if { [$iterm getIoType] != "INPUT" || ![regexp {^(DFF|SDF|DLL|DHL|ASYNC_DFF)} [$master getName]] } {
        continue
      }
      set box [$iterm getBBox]
      set x [$box xCenter]
      set y [$box yCenter]
      if { abs($x - $x0) + abs($y - $y0) <= $reach * $dbu } {
        continue
      }
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if { [get_property $pin slew_max] <= $slew } {
        continue
      }
      set key [list [expr { int($x / ($bin * $dbu)) }] [expr { int($y / ($bin * $dbu)) }]]
      dict lappend groups $key [list $pin $x $y]
    }
    dict for {key members} $groups {
      set pins {}
      set sum_x 0
      set sum_y 0
      foreach member $members {
        lassign $member pin x y
        lappend pins $pin
        set sum_x [expr { $sum_x + $x }]
        set sum_y [expr { $sum_y + $y }]
      }
      set count [llength $members]
      insert_buffer -buffer_cell $cell -load_pins $pins -buffer_name eco_clock \
        -location [list [expr { $sum_x / ($count * double($dbu)) }] [expr { $sum_y / ($count * double($dbu)) }]]
      incr added
      incr moved $count
    }
  }
  utl::info FLW 966 "$added clock buffers for $moved slow sinks further than $reach um from their driver"
}

source $::env(SCRIPTS_DIR)/util.tcl

# Parasitics of the routed wires
# Extraction rewrites the wires that it reads, which the detailed router
# would then find broken everywhere, so it runs in a session of its own.
# Source database
# The first round reads the routed level, and a further round the result
# of the round before it.
set source_odb $::env(RESULTS_DIR)/5_route.odb
if { [env_var_exists_and_non_empty OAB_ECO_SOURCE] } {
  set source_odb $::env(RESULTS_DIR)/$::env(OAB_ECO_SOURCE).odb
}

set before_spef $::env(OBJECTS_DIR)/5_4_eco_before.spef
set extract_script $::env(OBJECTS_DIR)/5_4_eco_extract.tcl
set channel [open $extract_script w]
puts $channel "read_db $source_odb"
puts $channel "define_process_corner -ext_model_index 0 X"
puts $channel "extract_parasitics -ext_model_file $::env(RCX_RULES)"
puts $channel "write_spef $before_spef"
close $channel
log_cmd exec $::env(OPENROAD_EXE) -no_init -no_splash -exit -threads $::env(NUM_CORES) \
  $extract_script >& $::env(LOG_DIR)/5_4_eco_extract.log
file delete $::env(DESIGN_NAME).totCap

# Routed database
# The repair runs on the routed database itself, and only the nets that it
# changes are routed again. The stage first repaired the global-routed
# database and routed the whole level again from its guides, but a new
# route moves every wire: slice 16's stage closed its repair at +10.0 ps
# and came out of the new route at -68.3 ps, against -26.0 ps before it,
# and top 18's went from -48.7 ps to -56.1 ps.
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $source_odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# Fillers out, routing layers as the flow set them
remove_fillers
source_step_tcl PRE GLOBAL_ROUTE

foreach corner [sta::get_scenes] {
  log_cmd read_spef -corner $corner $before_spef
}

# Block obstructions of the published views
set block_nets {}
if { [env_var_exists_and_non_empty ADDITIONAL_LEFS] } {
  set block_nets [eco_block_obstructions $::env(ADDITIONAL_LEFS)]
}

# Constraints on the built tree
set ::clock_tree_built 1
log_cmd read_sdc $::env(OAB_FUNC_SDC)
set_propagated_clock [all_clocks]
eco_report before

# Cells and net pins before the repair
set block [ord::get_db_block]
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [eco_footprint [[$inst getMaster] getName]]
}
set old_pins [eco_net_pins]

# Global routing follows every change from here on. The global router
# holds no routes of its own in this session, so the repair estimates each
# net that it changes from its Steiner tree, while every other net keeps
# its extracted parasitics.
log_cmd global_route -start_incremental
est::set_parasitics_src placement

# Setup margin
# Every net that the repair touches loses its extracted parasitics for a
# Steiner estimate, and the estimate misses the router's detours. A 17-load
# net of the append logic read 11 ps of wire delay against 20 to 22 ps
# routed, and the paths through it came out up to 32 ps below the repair's
# own figure. The margin covers most of that gap and the few ps by which
# sign-off reads worse than the flow. At 40 ps the repair touched seven
# times the nets of the trial at 15 ps, so 30 ps keeps the reroute small.
# A level may set smaller margins. On slice 16 these margins left 300
# hold misses after the setup repair, and 570 of the stage's 729 new cells,
# most of them hold buffers, went into five 10 um bins at the pin edge
# (cell area 71% at most before, 81% after). Its detailed route stalled at
# 2,397 violations.
set setup_margin 30
set hold_margin 10
if { [env_var_exists_and_non_empty OAB_ECO_SETUP_MARGIN] } {
  set setup_margin $::env(OAB_ECO_SETUP_MARGIN)
}
if { [env_var_exists_and_non_empty OAB_ECO_HOLD_MARGIN] } {
  set hold_margin $::env(OAB_ECO_HOLD_MARGIN)
}

# Repeaters on long wires
# The repair estimates a new wire on the flow's mean layer, but the router
# took some long nets through M2 and M3 with detours, so their extracted
# delay and slew are several times the estimate and no buffering move looks
# worth making. The long wires of the paths that miss setup on extracted
# parasitics, and of slew violators, get repeaters by distance first, which
# the repair then sizes.
# A level may set a floor of wire delay below which a wire of a failing
# path takes no repeater. The top's long wires already carry the repair
# buffers of its global route stage, about 30 ps a stage with a few ps of
# wire between them, and on top 23 the repeaters by distance alone put up
# to 14 more BUFx6f stages on one egress FIFO path and took the stage's
# setup from -30.4 ps to -176.9 ps before its repair began. A repeater
# pays only where the wire delay is more than about twice its own.
set repeater_floor 0
if { [env_var_exists_and_non_empty OAB_ECO_REPEATER_FLOOR] } {
  set repeater_floor $::env(OAB_ECO_REPEATER_FLOOR)
}
eco_repeaters 0 40 BUFx6f_ASAP7_75t_L $repeater_floor

# Far clock sinks
# On top 18 two repeaters 80 um south of the pclk APB registers at the
# north edge gave them 101.7 ps of clock slew at the typical corner, where
# 60 ps is the limit. The slow corner's slew is the test, since only the
# slow and fast corners are loaded here.
eco_clock_sinks 30 60 20 BUFx4_ASAP7_75t_L

# Timing repair
# The pin swap ignores dont_touch on the slice output nets, so the top
# runs every repair without it (ODB-0372 at a clamp input on top 18).
set repair_args "-skip_buffer_removal -verbose"
if { [env_var_equals SKIP_PIN_SWAP 1] } {
  append repair_args " -skip_pin_swap"
}
# A level may put the extracted parasitics back after each repair, and
# allow chains of hold buffers.
set restore [env_var_equals OAB_ECO_RESTORE 1]
set hold_chain 1
if { [env_var_exists_and_non_empty OAB_ECO_HOLD_CHAIN] } {
  set hold_chain $::env(OAB_ECO_HOLD_CHAIN)
}

log_cmd repair_design -verbose
if { [env_var_exists_and_non_empty OAB_ECO_DRIVE_TARGET] } {
  eco_drive_sizes $::env(OAB_ECO_DRIVE_TARGET)
}
if { $restore } {
  eco_restore_parasitics $before_spef $old_pins
}

# Hold buffers kept as they are through the setup repair
# On slice 16 the setup repair swapped the threshold of 307 cells, most of
# them hold buffers on the lane port paths, which broke the hold of 143
# endpoints (-32.5 ps), and the hold repair then put 246 new buffers on
# the same paths.
set hold_cells {}
foreach inst [$block getInsts] {
  if { [regexp {(^|/)hold[0-9]+$} [$inst getName]] } {
    lappend hold_cells [get_cells [$inst getName]]
  }
}
utl::info FLW 967 "[llength $hold_cells] hold buffers held through the setup repair"
set_dont_touch $hold_cells
log_cmd repair_timing -setup -setup_margin $setup_margin {*}$repair_args
unset_dont_touch $hold_cells
if { $restore } {
  eco_restore_parasitics $before_spef $old_pins
}
log_cmd repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin \
  {*}$repair_args
if { $restore } {
  eco_restore_parasitics $before_spef $old_pins
  eco_report repaired
}
eco_hold_buffers 2 {{BUFx2_ASAP7_75t_SL 10.5 17.6} {BUFx2_ASAP7_75t_L 12.2 23.2} \
  {BUFx2_ASAP7_75t_R 14.1 33.0}} $hold_chain

# Legalization of new and resized cells only
# Every other cell is locked while the placer runs, so that it keeps the
# place where its wires were routed.
set locked {}
set repaired 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $masters $name] || [dict get $masters $name] != [eco_footprint [[$inst getMaster] getName]] } {
    incr repaired
  } elseif { [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
utl::info FLW 960 "$repaired new or resized cells to legalize, [llength $locked] locked"
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
log_cmd detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]

# Global routing of the changed nets
# Resistance-aware layer assignment keeps the new wires of critical paths
# off M2 and M3, where the flow's long nets took most of their delay.
log_cmd global_route -end_incremental -resistance_aware -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_5_4_eco.rpt
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# Wires of every net whose pins changed or moved
set changed 0
set changed_clocks 0
set new_pins [eco_net_pins]
dict for {name terms} $new_pins {
  if { [dict exists $old_pins $name] && [dict get $old_pins $name] == $terms } {
    continue
  }
  set net [$block findNet $name]
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
  incr changed
  if { [$net getSigType] == "CLOCK" } {
    incr changed_clocks
  }
}
foreach net $block_nets {
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr changed
  }
}
utl::info FLW 961 "$changed nets to route again, $changed_clocks of them clock nets"

# Clock nets on the default rule
# The router checks a clock net's routed wires against its double-spacing
# rule, but the pin access vias of the flow's own route sit at the single
# spacing from the supply rails. On top 16, 348 of the 708 violations that
# the router never cleared were such vias on clock nets that it routed
# again, and on slice 16, 824 of 1,192 lay on clock nets that the ECO never
# touched. Every clock net therefore takes the default rule here, and the
# wires already drawn keep their double spacing.
# A level that routes the whole level again keeps the rule, since its
# router then draws every clock wire afresh.
set whole_route [env_var_equals OAB_ECO_WHOLE_ROUTE 1]
set clock_rules 0
foreach net [$block getNets] {
  if { !$whole_route && [$net getSigType] == "CLOCK" && [$net getNonDefaultRule] != "NULL" } {
    $net setNonDefaultRule NULL
    incr clock_rules
  }
}
utl::info FLW 975 "$clock_rules clock nets taken to the default routing rule"

# Whole level from its guides
# On slice 16 the route of the changed nets alone settled at 316
# violations in the append logic by the pin edge, at the same places
# however many of their neighbours were routed again, while the level's
# first route cleared that area in eight passes. A level may therefore
# route every net again. The guides of the unchanged nets stay those of
# the level's global route stage, and the changed nets have theirs from
# the incremental global route above, so each net keeps its topology and
# layers.
if { $whole_route } {
  set destroyed 0
  foreach net [$block getNets] {
    if { ![$net isSpecial] && [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  utl::info FLW 947 "whole route: the wires of $destroyed more nets are destroyed"
}

# Repaired and placed database, for tracing a route that does not converge
log_cmd write_db $::env(RESULTS_DIR)/5_4_eco_placed.odb

# Detailed routing with the flow's settings
set route_args ""
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1

# Pass limit
# Twenty passes apply only outside the flow, which always sets
# DETAILED_ROUTE_END_ITERATION (64). A level may set fewer for this stage
# alone. Slice 16's stage with the slice margins reached one violation at
# pass 29 and held it to pass 54.
if { ![env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION] } {
  append route_args " -droute_end_iter 20"
} else {
  append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
}

# Nets named at the router's markers
# The report drops the escapes of bus indices that the database's net
# names carry, so nets are matched with the escapes taken out of both.
# With a reach (um) above zero, the signal nets of every standard cell
# within that reach of a marker's box come too.
proc eco_marker_nets { report reach } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set names {}
  foreach net [$block getNets] {
    dict set names [string map {\\ ""} [$net getName]] $net
  }

  # Standard cells in bins of 10 um
  set bin [expr { 10 * $dbu }]
  set cells {}
  if { $reach > 0 } {
    foreach inst [$block getInsts] {
      if { [[$inst getMaster] isBlock] } {
        continue
      }
      set box [$inst getBBox]
      for { set x [expr { [$box xMin] / $bin }] } { $x <= [$box xMax] / $bin } { incr x } {
        for { set y [expr { [$box yMin] / $bin }] } { $y <= [$box yMax] / $bin } { incr y } {
          dict lappend cells "$x $y" $inst
        }
      }
    }
  }

  set nets {}
  set channel [open $report r]
  while { [gets $channel line] >= 0 } {
    if { $reach > 0 && [regexp {bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)} $line -> x0 y0 x1 y1] } {
      set left [expr { round(($x0 - $reach) * $dbu) }]
      set bottom [expr { round(($y0 - $reach) * $dbu) }]
      set right [expr { round(($x1 + $reach) * $dbu) }]
      set top [expr { round(($y1 + $reach) * $dbu) }]
      for { set x [expr { $left / $bin }] } { $x <= $right / $bin } { incr x } {
        for { set y [expr { $bottom / $bin }] } { $y <= $top / $bin } { incr y } {
          if { ![dict exists $cells "$x $y"] } {
            continue
          }
          foreach inst [dict get $cells "$x $y"] {
            set box [$inst getBBox]
            if { [$box xMax] < $left || [$box xMin] > $right || [$box yMax] < $bottom || [$box yMin] > $top } {
              continue
            }
            foreach iterm [$inst getITerms] {
              set net [$iterm getNet]
              if { $net != "NULL" && ![$net isSpecial] && [$net getSigType] == "SIGNAL" } {
                lappend nets $net
              }
            }
          }
        }
      }
      continue
    }
    if { ![regexp {^\s*srcs:\s*(.*)$} $line -> sources] } {
      continue
    }
    foreach source $sources {
      if { ![regexp {^net:(.+)$} $source -> name] } {
        continue
      }
      set key [string map {\\ ""} $name]
      if { ![dict exists $names $key] } {
        close $channel
        utl::error FLW 942 "eco_marker_nets: no net $name in the database"
      }
      set net [dict get $names $key]
      if { ![$net isSpecial] && [lsearch -exact {SIGNAL CLOCK} [$net getSigType]] >= 0 } {
        lappend nets $net
      }
    }
  }
  close $channel
  return [lsort -unique $nets]
}

# The router can stop on DRT-1231 at a pin of a net whose wires were
# destroyed, on a cell that the ECO never touched, when none of the pin's
# access points falls inside the routing window that holds the pin. After
# each stop that cell's nets lose their wires too, and the route runs
# again. The error carries only the message number, so the router's
# output is kept to find the pin.
# The router also leaves the wires that it reads from the database where
# they are. On slice 16, with the clock nets on the default rule, its
# route came to 325 violations at its third pass and kept them to its
# 36th, and every one lay between a net that it routed and a net that it
# kept, in the crowded append logic by the pin edge. After a route that
# ends with violations, every net at a marker loses its wires, and the
# route runs again, up to a number of rounds. Routed again with only the
# nets at its markers, slice 16 came back to the same 339 violations in
# each round, so the signal nets of the cells around each marker come
# too, within 1 um after the first route and 1 um further after each
# round. Within 1 um of those 339 markers lie the cells of 3,878 nets.
set round_reach 1
set attempt 1
set attempts 5
set round 1
set rounds 3
if { [env_var_exists_and_non_empty OAB_ECO_ROUTE_ROUNDS] } {
  set rounds $::env(OAB_ECO_ROUTE_ROUNDS)
}
set drc_report $::env(REPORTS_DIR)/5_4_eco_drc.rpt
while { 1 } {
  utl::teeStringBegin
  set failed [catch { log_cmd detailed_route -output_drc $drc_report \
    -output_maze $::env(RESULTS_DIR)/5_4_eco_maze.log {*}$route_args -verbose 1 } message]
  set output [utl::teeStringEnd]
  if { !$failed } {
    set violations [drt::detailed_route_num_drvs]
    if { $violations == 0 || $round >= $rounds } {
      break
    }
    set nets [eco_marker_nets $drc_report [expr { $round * $round_reach }]]
    file copy -force $drc_report $::env(REPORTS_DIR)/5_4_eco_drc_round$round.rpt
    utl::warn FLW 943 "detailed route round $round ended with $violations violations,\
      [llength $nets] nets at the markers are routed again"
    foreach net $nets {
      if { [$net getWire] != "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
    }
    incr round
    continue
  }
  if { $attempt >= $attempts || ![regexp {Pin (\S+) does not have access point} $output -> pin_name] } {
    error $message
  }
  set inst_name [string range $pin_name 0 [expr { [string last / $pin_name] - 1 }]]
  set inst [$block findInst $inst_name]
  if { $inst == "NULL" } {
    set inst [$block findInst [string map {\\ ""} $inst_name]]
  }
  if { $inst == "NULL" } {
    error $message
  }
  utl::warn FLW 974 "detailed route attempt $attempt stopped at $pin_name, its nets are routed again"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && [$net getSigType] == "SIGNAL" && [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  incr attempt
}
utl::info FLW 944 "detailed route ended after $round rounds and [expr { $attempt - 1 }] restarts"
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log
if { ![design_is_routed] } {
  error "Design has unrouted nets."
}

# Fillers back
log_cmd filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
report_design_area

# ECO database
# It takes the stage's name only at the end, so a session that stops on
# the way leaves make no result.
set eco_odb $::env(RESULTS_DIR)/5_4_eco.odb
log_cmd write_db $eco_odb.partial
log_cmd write_sdc -no_timestamp $::env(RESULTS_DIR)/5_4_eco.sdc

# Timing on the new wires
set after_spef $::env(RESULTS_DIR)/5_4_eco.spef
define_process_corner -ext_model_index 0 X
log_cmd extract_parasitics -ext_model_file $::env(RCX_RULES)
log_cmd write_spef $after_spef
file delete $::env(DESIGN_NAME).totCap
foreach corner [sta::get_scenes] {
  log_cmd read_spef -corner $corner $after_spef
}
eco_report after
utl::info FLW 962 "$violations routing violations after the ECO"

# Figures of the read after the route, for the next round
set status [open $::env(RESULTS_DIR)/5_4_eco.status w]
puts $status "setup [sta::time_sta_ui [sta::worst_slack_cmd max]]"
puts $status "hold [sta::time_sta_ui [sta::worst_slack_cmd min]]"
with_output_to_variable report { report_check_types -max_slew -violators }
puts $status "slew [regexp -all {VIOLATED} $report]"
close $status
file rename -force $eco_odb.partial $eco_odb
