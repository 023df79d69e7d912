# ============================================================================
# layout.tcl
# Regions of the top floorplan, found from the database
# ============================================================================

# Bands of the egress column from west to east, in um: the sequence macros'
# pin band, the register band between the two stacks, and the output
# register band beside the east pins
set ::top_pin_band 4.0
set ::top_register_band 10.5
set ::top_output_band 4.0
set ::top_channel 12.0
set ::top_keepout 40.0
set ::top_spine_least 50.0
set ::top_aspect 1.2

proc top_master_size { name } {
  set master [[ord::get_db] findMaster $name]
  if { $master == "NULL" } {
    utl::error FLW 950 "layout.tcl: no master $name"
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr { [$master getWidth] / double($dbu) }] [expr { [$master getHeight] / double($dbu) }]]
}

# Region corners in um, from the core and the slice's size
proc top_regions { } {
  set block [ord::get_db_block]
  set dbu [expr { double([$block getDbUnitsPerMicron]) }]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  lassign [top_master_size oab_slice] slice_width slice_height
  set x0 [expr { [$core xMin] / $dbu }]
  set y0 [expr { [$core yMin] / $dbu }]
  set x1 [expr { [$core xMax] / $dbu }]
  set y1 [expr { [$core yMax] / $dbu }]
  set west_end [expr { $x0 + $slice_width }]
  set east_start [expr { $west_end + $::top_channel }]
  set column [expr { $east_start + $slice_width }]
  set spine_south [expr { $y0 + $slice_height }]
  set spine_north [expr { $y1 - $slice_height }]
  return [dict create \
    die_width [expr { [$die xMax] / $dbu }] die_height [expr { [$die yMax] / $dbu }] \
    x0 $x0 y0 $y0 x1 $x1 y1 $y1 \
    slice_width $slice_width slice_height $slice_height \
    west_end $west_end east_start $east_start column $column \
    spine_south $spine_south spine_north $spine_north \
    spine_centre [expr { ($spine_south + $spine_north) / 2 }]]
}
