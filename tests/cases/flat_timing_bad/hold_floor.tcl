# Usage: tclsh hold_floor.tcl IN.sdc OUT.sdc REPORT TARGET
# Copies an SDC with its hold uncertainty raised so that the worst hold slack of REPORT, a flat timing
# report of the same mode and corner, falls to TARGET ns.

lassign $argv input output report target
if {[llength $argv] != 4 || ![string is double -strict $target]} {
  puts stderr "usage: tclsh hold_floor.tcl IN.sdc OUT.sdc REPORT TARGET"
  exit 2
}

set channel [open $report r]
set lines [split [read $channel] "\n"]
close $channel
set found {}
foreach line $lines {
  if {[regexp {^hold\s+(-?[0-9]+\.[0-9]+)\s} $line -> slack]} {
    lappend found $slack
  }
}
if {[llength $found] != 1} {
  puts stderr "hold_floor: [llength $found] hold slack lines in $report, not one"
  exit 2
}
set worst [lindex $found 0]
if {$worst <= $target} {
  puts stderr "hold_floor: worst hold slack $worst ns in $report is already at or below $target ns"
  exit 2
}

set channel [open $input r]
set text [read $channel]
close $channel
if {![regexp -line {^set hold_uncertainty ([0-9.]+)} $text -> uncertainty]} {
  puts stderr "hold_floor: no single 'set hold_uncertainty' line in $input"
  exit 2
}
set raised [format %.4f [expr {$uncertainty + $worst - $target}]]
if {[regsub -line {^set hold_uncertainty [0-9.]+} $text "set hold_uncertainty $raised" text] != 1} {
  puts stderr "hold_floor: no single 'set hold_uncertainty' line in $input"
  exit 2
}
set channel [open $output w]
puts -nonewline $channel $text
close $channel
puts "hold_floor: hold uncertainty $uncertainty -> $raised ns, worst hold $worst -> $target ns, in $output"
