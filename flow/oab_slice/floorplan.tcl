# ============================================================================
# floorplan.tcl
# Slice outline and utilization report
# ============================================================================

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

set cell_area 0
set macro_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [$master getWidth] * double([$master getHeight]) / $dbu / $dbu }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } else {
    set cell_area [expr { $cell_area + $area }]
  }
}
set core_area [expr { [$core dx] * double([$core dy]) / $dbu / $dbu }]

utl::info FLW 920 [format "slice die %.2f x %.2f um, core %.2f x %.2f um" \
  [expr { [$die dx] / double($dbu) }] [expr { [$die dy] / double($dbu) }] \
  [expr { [$core dx] / double($dbu) }] [expr { [$core dy] / double($dbu) }]]
utl::info FLW 921 [format "cells %.1f um2, macros %.1f um2, utilization %.1f%%" \
  $cell_area $macro_area [expr { 100 * ($cell_area + $macro_area) / $core_area }]]
