# ============================================================================
# cts.tcl
# Clock wires, scan enable tree and macro clock pins
# ============================================================================

# Clock wires
# The platform estimates clock wires at 51 ohm/um, while M5, which carries
# most of the tree, has 19.
set_wire_rc -clock -layer M5

# Scan enable tree
# Both modes hold scan_en constant, so the placement's repair leaves its
# net with one driver for every scan flop. The case analysis is lifted
# while repair_design builds a buffer tree for it.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design -verbose
set_case_analysis 0 [get_ports scan_en]

# Ungated registers
# Registers clocked straight from the macros' clock net are recorded here,
# because their leaf nets are where the macros join the tree afterwards.
set block [ord::get_db_block]
set ::slice_tree_registers {}
foreach register [all_registers -edge_triggered] {
  set inst [sta::sta_to_db_inst $register]
  if { [[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && [$net getName] == "clk" && [$iterm isInputSignal] } {
      lappend ::slice_tree_registers [list $inst $iterm]
    }
  }
}

# Macro clock pins
# The tree builder gives macros a tree of their own, clocked well before
# the registers that drive their inputs, which costs hold buffers on every
# macro input. Their clock pins therefore leave the clock net during the
# build (cts_repair.tcl hangs them on the register tree).
set ::slice_macro_clock_pins {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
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
    lappend ::slice_macro_clock_pins $iterm
    $iterm disconnect
  }
}

utl::info FLW 950 "[llength $::slice_macro_clock_pins] macro clock pins off the tree,\
  [llength $::slice_tree_registers] registers on the clock root"
