# Usage: CW_PICTURE_DB=x.odb CW_PICTURE=x.png [CW_PICTURE_AREA="x0 y0 x1 y1"] \
#        openroad -no_init -exit picture.tcl
# save_image draws only inside a GUI session, so the script opens an
# off-screen one and sources itself there. The supply grid is left out, so
# that the cells in the strips show.

if {![info exists ::cw_picture_in_gui]} {
  set ::cw_picture_in_gui 1
  set ::env(QT_QPA_PLATFORM) offscreen
  read_db $::env(CW_PICTURE_DB)
  gui::show "source [file normalize [info script]]" false
  exit
}

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Layers/TopMetal1" visible false
gui::set_display_controls "Layers/TopMetal2" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Nets/Signal" visible true
gui::set_display_controls "Nets/Clock" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Instances/*" visible true
gui::set_display_controls "Misc/Scale bar" visible true

if {[info exists ::env(CW_PICTURE_AREA)]} {
  set area $::env(CW_PICTURE_AREA)
} else {
  set box [[ord::get_db_block] getBBox]
  set area [list 0 0 [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}
set resolution [expr {([lindex $area 2] - [lindex $area 0]) / 2400.0}]
save_image -area $area -resolution $resolution $::env(CW_PICTURE)
