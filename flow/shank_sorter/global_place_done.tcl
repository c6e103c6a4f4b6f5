# CHANNEL DENSITY RELEASED
# The detailed placer stalls on partial blockages (over ten minutes on
# this design, against a second without them), and no later stage needs
# them once global placement has kept the channels sparse.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

source [file join [file dirname [file normalize [info script]]] sram_capture.tcl]
source [file join [file dirname [file normalize [info script]]] .. common scan_stitch.tcl]
