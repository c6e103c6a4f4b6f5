# Usage: CW_PICTURE_DB=x.odb CW_PICTURE=x.png openroad -no_init -exit layout_picture.tcl
# save_image only draws inside a GUI session, so the script opens an
# off-screen one and sources itself there.

if {![info exists ::cw_picture_in_gui]} {
  set ::cw_picture_in_gui 1
  set ::env(QT_QPA_PLATFORM) offscreen
  read_db $::env(CW_PICTURE_DB)
  gui::show "source [file normalize [info script]]" false
  exit
}

gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Nets/Clock" visible true
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Misc/Scale bar" visible true
set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
save_image -resolution [expr {$height / 1200.0}] $::env(CW_PICTURE)
