# Usage: tclsh short_period.tcl IN.sdc OUT.sdc PERIOD
# Copies an SDC with clk_core's functional period set to PERIOD.

lassign $argv input output period
if {[llength $argv] != 3 || ![string is double -strict $period]} {
  puts stderr "usage: tclsh short_period.tcl IN.sdc OUT.sdc PERIOD"
  exit 2
}

set channel [open $input r]
set text [read $channel]
close $channel
if {[regsub -line {^set clk_period [0-9.]+} $text "set clk_period $period" text] != 1} {
  puts stderr "short_period: no single 'set clk_period' line in $input"
  exit 2
}
set channel [open $output w]
puts -nonewline $channel $text
close $channel
puts "short_period: clk_core at $period ns in $output"
