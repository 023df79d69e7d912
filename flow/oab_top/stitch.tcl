# ============================================================================
# stitch.tcl
# Scan chains of the top by placement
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

# Three chains on clk, one a strip from west to east, and one on pclk
source $::env(OAB_ROOT)/scripts/scan_stitch.tcl
scan_stitch {
  {clk {scan_in[16] scan_in[17] scan_in[18]} {scan_out[16] scan_out[17] scan_out[18]}}
  {pclk {scan_in[19]} {scan_out[19]}}
}
