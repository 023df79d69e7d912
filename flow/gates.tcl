# ============================================================================
# gates.tcl
# Stage checks that stop the flow
# ============================================================================

# OpenSTA only warns about a name that matches nothing, so the warnings of a
# strict read are caught and turned into an error.
proc gate_read_sdc { file } {
  utl::teeStringBegin
  read_sdc $file
  set text [utl::teeStringEnd]
  set unmatched [regexp -all -line {not found|no valid objects|matches nothing|not allowed} $text]
  if { $unmatched } {
    utl::error FLW 910 "$file: $unmatched constraints match nothing or the wrong object"
  }
  utl::info FLW 911 "$file: every constraint matches"
}

proc gate_constrained { } {
  if { ![check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay \
          -loops -generated_clocks -multiple_clock] } {
    utl::error FLW 912 "check_setup found unconstrained or unclocked logic"
  }
  utl::info FLW 913 "check_setup is clean"
}

# Every placed macro inside the core, on the manufacturing grid, in a legal
# orientation and clear of the other macros
proc gate_macros { orientations } {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set grid [expr { [$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1 }]
  set core [$block getCoreArea]
  set boxes {}
  set faults 0
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if { ![$inst isPlaced] } {
      puts "  macro $name is not placed"
      incr faults
      continue
    }
    if { [$inst getOrient] ni $orientations } {
      puts "  macro $name has orientation [$inst getOrient], not one of $orientations"
      incr faults
    }
    if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
         [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
      puts "  macro $name at $corners leaves the core"
      incr faults
    }
    lassign [$inst getOrigin] x y
    if { $x % $grid || $y % $grid } {
      puts "  macro $name at $x $y is off the manufacturing grid"
      incr faults
    }
    foreach other $boxes {
      lassign $other other_name ox0 oy0 ox1 oy1
      if { [$box xMin] < $ox1 && $ox0 < [$box xMax] && [$box yMin] < $oy1 && $oy0 < [$box yMax] } {
        puts "  macro $name overlaps $other_name"
        incr faults
      }
    }
    lappend boxes [list $name {*}$corners]
  }
  if { $faults } {
    utl::error FLW 914 "$faults illegal macro placements"
  }
  utl::info FLW 915 "[llength $boxes] macros placed legally"
}

# Every supply pin of every instance on its net, and each net a whole grid
proc gate_supplies { power ground } {
  set block [ord::get_db_block]
  set faults 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if { $type ni {POWER GROUND} } {
        continue
      }
      set want [expr { $type == "POWER" ? $power : $ground }]
      set net [$iterm getNet]
      if { $net == "NULL" || [$net getName] != $want } {
        if { $faults < 20 } {
          puts "  [$inst getName]/[[$iterm getMTerm] getName] is not on $want"
        }
        incr faults
      }
    }
  }
  if { $faults } {
    utl::error FLW 916 "$faults supply pins are not connected"
  }
  foreach net [list $power $ground] {
    check_power_grid -net $net
  }
  utl::info FLW 917 "every supply pin is on $power or $ground"
}
