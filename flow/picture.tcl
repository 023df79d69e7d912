# ============================================================================
# picture.tcl
# Layout picture of a placed level
# ============================================================================

read_db $::env(OAB_PICTURE_ODB)

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Instances/Pins" visible true
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::fit

# Image height in pixels
set pixels 1400
if { [info exists ::env(OAB_PICTURE_PIXELS)] } {
  set pixels $::env(OAB_PICTURE_PIXELS)
}
set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
save_image -resolution [expr { $height / double($pixels) }] $::env(OAB_PICTURE)
