# Usage: CW_DB=x.odb CW_LIBERTY="libs" CW_SDC=x.sdc PLATFORM_DIR=build/platform/ihp-sg13g2 \
#          openroad -no_init -exit -threads 1 flow/scripts/clock_arrivals.tcl
# clk_core arrivals at the partition's registers and latches on a database
# after the tree stage, with placement parasitics at the corner of the
# Liberty given. A register counts at its clock's rising edge and a latch
# word's latch (sg13g2_dlhq, on the inverted clock) at its gate's falling
# edge, where it closes; SRAM clock pins are left out. A trial's figure for
# comparison with another database read the same way, not a sign-off figure.
read_db $::env(CW_DB)
foreach library $::env(CW_LIBERTY) { read_liberty $library }
source [file join [file dirname [file normalize [info script]]] .. common set_rc.tcl]
read_sdc $::env(CW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set all {}
foreach pin [all_registers -clock clk_core -clock_pins] {
  set ref [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match RM_* $ref]} { continue }
  if {[string match sg13g2_dlhq* $ref]} {
    lappend all [list [get_property $pin arrival_max_fall] [get_full_name $pin] L]
  } else {
    lappend all [list [get_property $pin arrival_max_rise] [get_full_name $pin] R]
  }
}
set all [lsort -real -index 0 $all]
set lo [lindex $all 0 0]; set hi [lindex $all end 0]
puts [format "clock_arrivals: sinks %d earliest %.3f latest %.3f spread %.3f" [llength $all] $lo $hi [expr {$hi-$lo}]]
foreach r [lrange $all end-3 end] { puts "late $r" }
foreach r [lrange $all 0 2] { puts "early $r" }
set n 0
foreach r $all { if {[lindex $r 0] > $hi - 0.05} { incr n } }
puts "within 50 ps of latest: $n"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
