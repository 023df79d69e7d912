# ============================================================================
# check_floorplan.tcl
# Floorplan and scan targets of a placed level
# ============================================================================

# Run by openroad with CHECK_LEVEL, CHECK_ODB, CHECK_SETTINGS (the level's
# config.mk) and CHECK_LIMITS (its limits file) in the environment. Each
# target prints PASS or FAIL, and any FAIL gives a non-zero exit.

set level $::env(CHECK_LEVEL)
set settings_file $::env(CHECK_SETTINGS)
set limits_file $::env(CHECK_LIMITS)
read_db $::env(CHECK_ODB)

set block [ord::get_db_block]
set dbu [expr { double([$block getDbUnitsPerMicron]) }]
set die [$block getDieArea]
set core [$block getCoreArea]
set passed 0
set failed 0

proc result { ok name detail } {
  if { $ok } {
    puts "PASS $name: $detail"
    incr ::passed
  } else {
    puts "FAIL $name: $detail"
    incr ::failed
  }
}

proc um { value } {
  return [expr { $value / $::dbu }]
}

# Value of an exported make variable in a config.mk
proc setting { file name } {
  set text [read [open $file]]
  if { [regexp -line "^\\s*export\\s+$name\\s*\\??=\\s*(.*?)\\s*$" $text -> value] } {
    return $value
  }
  return ""
}

# Value of a key in one table of a limits file
proc limit { file table key } {
  set section ""
  foreach line [split [read [open $file]] "\n"] {
    if { [regexp {^\s*\[([^\]]+)\]} $line -> section] } {
      continue
    }
    if { $section == $table && [regexp "^\\s*$key\\s*=\\s*\"?(\[^\"#\]*?)\"?\\s*(#.*)?$" $line -> value] } {
      return $value
    }
  }
  return ""
}

# ----------------------------------------------------------------------------
# Targets of each level
# ----------------------------------------------------------------------------

# The specification's figures. The outline is set at the utilization
# target on the scan netlist, and taps, port buffers and placement repair
# may add up to 4 points by global placement. Pin sides give the edge of
# each port group, and macro orientations the legal ones for each master.
set targets [dict create \
  oab_slice [dict create \
    utilization 54.0 \
    utilization_growth {-1.0 4.0} \
    slvt_share 28.0 \
    pin_sides {* south} \
    pin_cluster east \
    macro_orientations {fakeram_256x128 {R0 MX} fakeregfile_64x64 {R0 MX}} \
    keepouts {} \
    aspect {} \
    block_orientations {} \
    channel {} \
    chains {{scan_in[0] scan_out[0] clk} {scan_in[1] scan_out[1] clk}
            {scan_in[2] scan_out[2] clk} {scan_in[3] scan_out[3] clk}} \
    supply_nets {VDD_AGG VSS}] \
  oab_top [dict create \
    utilization {} \
    utilization_growth {} \
    slvt_share 28.0 \
    pin_sides {rec* west clk west rst_n west egr_* east ack_* east apb_* north
               pwr_* north pclk north prst_n north scan_* south} \
    pin_cluster {} \
    macro_orientations {oab_slice {R0 MY MX R180} fakeram_256x64 {R0 MX}
                        fakeram7_64x256 {R0 MX} fakeregfile_64x64 {R0 MX}} \
    keepouts {{north_east 40.0 40.0 M1 M7}} \
    aspect 1.2 \
    block_orientations {u_slice0 R0 u_slice1 MY u_slice2 MX u_slice3 R180} \
    channel 12.0 \
    chains {{scan_in[16] scan_out[16] clk} {scan_in[17] scan_out[17] clk}
            {scan_in[18] scan_out[18] clk} {scan_in[19] scan_out[19] pclk}} \
    supply_nets {VDD VDD_AGG VSS}]]
set target [dict get $targets $level]

# ----------------------------------------------------------------------------
# Utilization and threshold voltage mix
# ----------------------------------------------------------------------------

set cell_area 0.0
set macro_area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [um [$master getWidth]] * [um [$master getHeight]] }]
  set type [$master getType]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
    continue
  }
  if { $type in {CORE_SPACER CORE_ANTENNACELL} || [string match FILLER* [$master getName]] ||
       [string match DECAP* [$master getName]] } {
    continue
  }
  set cell_area [expr { $cell_area + $area }]
  if { $type == "CORE_WELLTAP" } {
    continue
  }
  incr cells
  if { [string match *_ASAP7_75t_SL [$master getName]] } {
    incr slvt
  }
}
set core_area [expr { [um [$core dx]] * [um [$core dy]] }]
set utilization [expr { 100.0 * ($cell_area + $macro_area) / $core_area }]

set wanted [dict get $target utilization]
set detail [format "%.1f%% of a %.1f x %.1f um core (cells %.0f um2, macros %.0f um2)" \
  $utilization [um [$core dx]] [um [$core dy]] $cell_area $macro_area]
if { $wanted != "" } {
  lassign [dict get $target utilization_growth] below above
  set configured [setting $settings_file CORE_UTILIZATION]
  set ok [expr { $configured == $wanted && $utilization >= $wanted + $below && $utilization <= $wanted + $above }]
  result $ok utilization "$detail, CORE_UTILIZATION $configured, target $wanted (placed from [expr { $wanted + $below }] to [expr { $wanted + $above }])"
} else {
  result 1 utilization $detail
}

set share [expr { $cells ? 100.0 * $slvt / $cells : 0.0 }]
set most [dict get $target slvt_share]
result [expr { $share <= $most }] slvt [format "%d of %d cells SLVT (%.1f%%, at most %.0f%%)" $slvt $cells $share $most]

# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------

proc pin_edge { bterm } {
  set die [[ord::get_db_block] getDieArea]
  set box [$bterm getBBox]
  set margin [expr { round(0.5 * $::dbu) }]
  if { [$box yMin] <= [$die yMin] + $margin } { return south }
  if { [$box yMax] >= [$die yMax] - $margin } { return north }
  if { [$box xMin] <= [$die xMin] + $margin } { return west }
  if { [$box xMax] >= [$die xMax] - $margin } { return east }
  return inside
}

set wrong {}
set unplaced {}
set xs {}
foreach bterm [$block getBTerms] {
  if { [[$bterm getNet] getSigType] in {POWER GROUND} } {
    continue
  }
  set name [$bterm getName]
  if { [$bterm getFirstPinPlacementStatus] ni {PLACED FIRM LOCKED COVER} } {
    lappend unplaced $name
    continue
  }
  set side ""
  foreach {pattern edge} [dict get $target pin_sides] {
    if { [string match $pattern $name] } {
      set side $edge
      break
    }
  }
  set edge [pin_edge $bterm]
  if { $side != "" && $edge != $side } {
    lappend wrong "$name on $edge, not $side"
  }
  lappend xs [expr { ([[$bterm getBBox] xMin] + [[$bterm getBBox] xMax]) / 2.0 }]
}
result [expr { $wrong == {} && $unplaced == {} }] pin_sides \
  "[llength $xs] pins, [llength $wrong] on a wrong edge [lrange $wrong 0 4], [llength $unplaced] unplaced"

if { [dict get $target pin_cluster] == "east" } {
  set mean [expr { [tcl::mathop::+ {*}$xs] / [llength $xs] }]
  set middle [expr { ([$die xMin] + [$die xMax]) / 2.0 }]
  result [expr { $mean > $middle }] pin_cluster \
    [format "pins centred at x = %.1f um, die centre %.1f um (inner corner east)" [um $mean] [um $middle]]
}

# ----------------------------------------------------------------------------
# Macro orientation
# ----------------------------------------------------------------------------

set wrong {}
set macros 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  incr macros
  set legal [dict get [dict get $target macro_orientations] $master]
  if { [$inst getOrient] ni $legal || ![$inst isFixed] } {
    lappend wrong "[$inst getName] [$inst getOrient] [$inst getPlacementStatus]"
  }
}
result [expr { $wrong == {} && $macros > 0 }] macro_orientation \
  "$macros macros, [llength $wrong] in an orientation outside [dict get $target macro_orientations] or not fixed [lrange $wrong 0 3]"

# Each slice copy in its own orientation, so that its pin edge faces the
# spine and its pin corner the centre of the die
set wanted [dict get $target block_orientations]
if { $wanted != {} } {
  set wrong {}
  dict for {name orientation} $wanted {
    set inst [$block findInst $name]
    if { $inst == "NULL" || [$inst getOrient] != $orientation } {
      lappend wrong "$name [expr { $inst == "NULL" ? "missing" : [$inst getOrient] }]"
    }
  }
  result [expr { $wrong == {} }] block_orientation "[dict size $wanted] slices, wrong: {$wrong}"
}

# ----------------------------------------------------------------------------
# Outline and channels
# ----------------------------------------------------------------------------

set aspect [dict get $target aspect]
if { $aspect != "" } {
  set ratio [expr { double([$die dx]) / [$die dy] }]
  result [expr { abs($ratio / $aspect - 1.0) <= 0.01 }] aspect \
    [format "die %.1f x %.1f um, %.3f:1 (target %.1f:1 within 1%%)" [um [$die dx]] [um [$die dy]] $ratio $aspect]
}

# The gap between the west and east slices of each row is a plain channel
# no wider than the limit, and it is blocked for placement.
set widest [dict get $target channel]
if { $widest != "" } {
  set faults {}
  foreach {west east} {u_slice0 u_slice1 u_slice2 u_slice3} {
    set west_box [[$block findInst $west] getBBox]
    set east_box [[$block findInst $east] getBBox]
    set gap [um [expr { [$east_box xMin] - [$west_box xMax] }]]
    set blocked 0
    foreach blockage [$block getBlockages] {
      set box [$blockage getBBox]
      if { [$box xMin] <= [$west_box xMax] && [$box xMax] >= [$east_box xMin] &&
           [$box yMin] <= max([$west_box yMin], [$east_box yMin]) &&
           [$box yMax] >= min([$west_box yMax], [$east_box yMax]) } {
        set blocked 1
      }
    }
    if { $gap > $widest + 0.001 || !$blocked } {
      lappend faults [format "%s to %s %.2f um, blocked %d" $west $east $gap $blocked]
    }
    lappend gaps [format %.2f $gap]
  }
  result [expr { $faults == {} }] channels "gaps {$gaps} um, at most $widest, faults {$faults}"
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

foreach keepout [dict get $target keepouts] {
  lassign $keepout corner width height bottom_layer top_layer
  set x1 [$die xMax]
  set y1 [$die yMax]
  set x0 [expr { $x1 - round($width * $dbu) }]
  set y0 [expr { $y1 - round($height * $dbu) }]
  set inside 0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if { [$box xMax] > $x0 && [$box yMax] > $y0 } {
      incr inside
    }
  }
  set placement 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if { [$box xMin] <= $x0 && [$box yMin] <= $y0 && [$box xMax] >= $x1 && [$box yMax] >= $y1 } {
      set placement 1
    }
  }
  set layers {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if { [$box xMin] <= $x0 && [$box yMin] <= $y0 && [$box xMax] >= $x1 && [$box yMax] >= $y1 } {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  set missing {}
  for { set number [string range $bottom_layer 1 end] } { $number <= [string range $top_layer 1 end] } { incr number } {
    if { "M$number" ni $layers } {
      lappend missing M$number
    }
  }
  set wires 0
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if { [$wire xMax] > $x0 && [$wire yMax] > $y0 && [$wire xMin] < $x1 && [$wire yMin] < $y1 } {
          if { [$wire isVia] } {
            set via [$wire getTechVia]
            if { $via == "NULL" } {
              set via [$wire getBlockVia]
            }
            set layer [$via getBottomLayer]
          } else {
            set layer [$wire getTechLayer]
          }
          if { $layer != "NULL" && [string range [$layer getName] 1 end] <= [string range $top_layer 1 end] } {
            incr wires
          }
        }
      }
    }
  }
  result [expr { $inside == 0 && $placement && $missing == {} && $wires == 0 }] keepout_$corner \
    "$width x $height um, $inside instances inside, placement blockage $placement, routing blockages missing on {$missing}, $wires supply shapes on $bottom_layer to $top_layer"
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Loads of a net reached through buffers and inverters only
proc chain_loads { net } {
  set found {}
  set nets [list $net]
  set seen {}
  while { $nets != {} } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if { $net == "NULL" || [dict exists $seen [$net getName]] } {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "OUTPUT" } {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [string match SDFH* $master] && [[$iterm getMTerm] getName] == "SI" } {
        lappend found [list flop $inst]
      } elseif { [regexp {^(BUF|INV|HB)} $master] } {
        foreach out [$inst getITerms] {
          if { [$out isOutputSignal] } {
            lappend nets [$out getNet]
          }
        }
      }
    }
  }
  return $found
}

source [file join [file dirname [info script]] scan_stitch.tcl]

set on_chain {}
set lengths {}
set faults {}
foreach chain [dict get $target chains] {
  lassign $chain input output clock
  set bterm [$block findBTerm $input]
  if { $bterm == "NULL" } {
    lappend faults "no port $input"
    continue
  }
  set loads [chain_loads [$bterm getNet]]
  set length 0
  set end ""
  while { 1 } {
    set flops [lsearch -all -inline -index 0 $loads flop]
    set ports [lsearch -all -inline -index 0 $loads port]
    if { [llength $flops] == 1 } {
      set flop [lindex $flops 0 1]
      if { [dict exists $on_chain [$flop getName]] } {
        lappend faults "[$flop getName] twice on the chains"
        break
      }
      dict set on_chain [$flop getName] 1
      set root [scan_clock_root [$flop findITerm CLK]]
      if { $root != $clock } {
        lappend faults "[$flop getName] of $input on clock '$root', not $clock"
      }
      incr length
      set loads [chain_loads [[$flop findITerm QN] getNet]]
      continue
    }
    if { $flops == {} && [lsearch -exact -index 1 $ports $output] >= 0 } {
      set end $output
    } elseif { [llength $flops] > 1 } {
      set end "[llength $flops] scan inputs"
    }
    break
  }
  if { $end != $output } {
    lappend faults "$input ends at '$end' after $length flops, not at $output"
  }
  lappend lengths $length
}
set scan_flops 0
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    incr scan_flops
  }
}
if { [dict size $on_chain] != $scan_flops } {
  lappend faults "[expr { $scan_flops - [dict size $on_chain] }] scan flops on no chain"
}
# Chains of one clock are balanced against each other
set by_clock {}
foreach chain [dict get $target chains] length $lengths {
  if { $length != "" } {
    dict lappend by_clock [lindex $chain 2] $length
  }
}
dict for {clock clock_lengths} $by_clock {
  if { [tcl::mathfunc::max {*}$clock_lengths] - [tcl::mathfunc::min {*}$clock_lengths] > [llength $clock_lengths] } {
    lappend faults "chain lengths $clock_lengths on $clock are not balanced"
  }
}
result [expr { $faults == {} && $lengths != {} }] chains \
  "[llength $lengths] chains of $lengths flops, $scan_flops scan flops [lrange $faults 0 4]"

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set top_layer [limit $limits_file routing top_layer]
set configured [setting $settings_file MAX_ROUTING_LAYER]
set top_number [string range $top_layer 1 end]
set high {}
foreach bterm [$block getBTerms] {
  if { [[$bterm getNet] getSigType] in {POWER GROUND} } {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if { [string range $layer 1 end] > $top_number } {
        lappend high "[$bterm getName] on $layer"
      }
    }
  }
}
result [expr { $top_layer != "" && $configured == $top_layer && $high == {} }] routing_layers \
  "MAX_ROUTING_LAYER '$configured', specification's top layer '$top_layer', [llength $high] signal pins above it"

set supply_pins {}
foreach name [dict get $target supply_nets] {
  set net [$block findNet $name]
  set layers {}
  if { $net != "NULL" } {
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
          lappend layers [[$box getTechLayer] getName]
        }
      }
    }
  }
  lappend supply_pins "$name on {[lsort -unique $layers]}"
}
set pins_ok 1
foreach entry $supply_pins {
  if { ![string match "*$top_layer*" $entry] && $level == "oab_slice" } {
    set pins_ok 0
  }
}
result $pins_ok supply_pins [join $supply_pins ", "]

puts "$passed passed, $failed failed"
if { $failed } {
  exit 1
}
