# ============================================================================
# supplies.tcl
# Supply connection check of the top
# ============================================================================

set block [ord::get_db_block]

# Every supply pin on its net: the slices' VDD_AGG on VDD_AGG, every other
# power pin on VDD, every ground pin on VSS. Each net is then one grid.
set faults 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    set type [$mterm getSigType]
    if { $type ni {POWER GROUND} } {
      continue
    }
    if { $type == "GROUND" } {
      set want VSS
    } elseif { [$mterm getName] == "VDD_AGG" } {
      set want VDD_AGG
    } else {
      set want VDD
    }
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getName] != $want } {
      if { $faults < 20 } {
        puts "  [$inst getName]/[$mterm getName] is not on $want"
      }
      incr faults
    }
  }
}
if { $faults } {
  utl::error FLW 970 "$faults supply pins are not connected"
}
# Tie cells stand at the core's corner, under SW, until global placement
# moves them, so only fixed instances are held to the grid here.
foreach net {VDD VDD_AGG VSS} {
  check_power_grid -net $net -floorplanning
}
utl::info FLW 971 "every supply pin is on VDD, VDD_AGG or VSS"
