# ============================================================================
# stitch.tcl
# Scan chains of the slice by placement
# ============================================================================

# With every pin placed, the flow skips its placement without pins, so a
# quick placement gives the flops the locations that the stitcher orders
# them by. The chains then exist before the timing-driven placement and
# port buffering that follow.
set unplaced 0
foreach inst [[ord::get_db_block] getInsts] {
  if { ![$inst isPlaced] } {
    incr unplaced
  }
}
if { $unplaced } {
  global_placement -skip_io -density [place_density_with_lb_addon]
}

# Four chains on clk, one a strip from west to east
source $::env(OAB_ROOT)/scripts/scan_stitch.tcl
scan_stitch {
  {clk {scan_in[0] scan_in[1] scan_in[2] scan_in[3]} {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}}
}
