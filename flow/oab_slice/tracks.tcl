# ============================================================================
# tracks.tcl
# M4 tracks through the macro pins
# ============================================================================

# The macros stand on the row grid, which leaves the record macros' M4
# pins 12 nm and the descriptor macros' pins 18 nm off the platform's M4
# tracks, and the router then finds no path into some of them. M4 tracks
# 12 nm higher run through the record pins' centres and inside the
# descriptor pins.
set block [ord::get_db_block]
set layer [[[ord::get_db] getTech] findLayer M4]
set grid [$block findTrackGrid $layer]
set x_origin [lindex [$grid getGridPatternX 0] 0]
set x_step [lindex [$grid getGridPatternX 0] 2]
set y_origin [lindex [$grid getGridPatternY 0] 0]
set y_step [lindex [$grid getGridPatternY 0] 2]
set dbu [$block getDbUnitsPerMicron]
odb::dbTrackGrid_destroy $grid
make_tracks M4 -x_offset [expr { $x_origin / double($dbu) }] -x_pitch [expr { $x_step / double($dbu) }] \
  -y_offset [expr { ($y_origin + 12) / double($dbu) }] -y_pitch [expr { $y_step / double($dbu) }]

