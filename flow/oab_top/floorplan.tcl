# ============================================================================
# floorplan.tcl
# Scan flops and the top outline from the slice
# ============================================================================

# The swap comes ahead of the outline, so the cell area counts the larger
# scan flops.
source $::env(OAB_FLOW)/scan.tcl
source $::env(OAB_FLOW)/layout.tcl

set block [ord::get_db_block]

# Clamp cells
# The clamps are kit AND cells that dont_touch keeps through synthesis.
# Each clamp enable drives 576 of them and must be buffered, which the
# resizer refuses while its loads are dont_touch (RSZ-3006), so the mark
# is cleared here. Sizing a clamp keeps its function.
set released 0
foreach inst [$block getInsts] {
  if { [$inst isDoNotTouch] && [string match *u_clamp* [$inst getName]] } {
    $inst setDoNotTouch 0
    incr released
  }
}
utl::info FLW 954 "dont_touch cleared on $released clamp cells"
set dbu [expr { double([$block getDbUnitsPerMicron]) }]
set margin $::env(CORE_MARGIN)
set row_height 0.270
set site_width 0.054

# Outline
# The width is two slices, the 12 um channel and the egress column, whose
# bands hold the two macro stacks with their pin and register bands. The
# height follows from the 1.2:1 aspect, and the spine takes what is left
# between the slices, at least 50 um for the wires that cross the centre.
lassign [top_master_size oab_slice] slice_width slice_height
lassign [top_master_size fakeram_256x64] sequence_width sequence_height
lassign [top_master_size fakeram7_64x256] fifo_width fifo_height
set column [expr { $::top_pin_band + $sequence_width + $::top_register_band + $fifo_width + $::top_output_band }]
set core_width [expr { 2 * $slice_width + $::top_channel + $column }]
set core_height [expr { ($core_width + 2 * $margin) / $::top_aspect - 2 * $margin }]
if { $core_height - 2 * $slice_height < $::top_spine_least } {
  set core_height [expr { 2 * $slice_height + $::top_spine_least }]
  set core_width [expr { $::top_aspect * ($core_height + 2 * $margin) - 2 * $margin }]
}
set core_width [expr { ceil($core_width / $site_width - 1e-6) * $site_width }]
set core_height [expr { ceil($core_height / $row_height - 1e-6) * $row_height }]
set die_width [expr { $core_width + 2 * $margin }]
set die_height [expr { $core_height + 2 * $margin }]
set spine [expr { $core_height - 2 * $slice_height }]
set column [expr { $core_width - 2 * $slice_width - $::top_channel }]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr { $die_width - $margin }] [expr { $die_height - $margin }]]

# Utilization of the top's own area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [$master getWidth] * double([$master getHeight]) / $dbu / $dbu }]
  if { [$master getName] == "oab_slice" } {
    continue
  } elseif { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } else {
    set cell_area [expr { $cell_area + $area }]
  }
}
set top_area [expr { $spine * ($core_width - $column) + $column * $core_height - $::top_keepout * $::top_keepout }]

utl::info FLW 951 [format "slice %.3f x %.3f um, column %.2f um, spine %.2f um" \
  $slice_width $slice_height $column $spine]
utl::info FLW 952 [format "die %.3f x %.3f um (%.4f:1), core %.3f x %.3f um" \
  $die_width $die_height [expr { $die_width / $die_height }] $core_width $core_height]
utl::info FLW 953 [format "top cells %.0f um2 and memories %.0f um2 in %.0f um2 of spine and column (%.1f%%)" \
  $cell_area $macro_area $top_area [expr { 100 * ($cell_area + $macro_area) / $top_area }]]
