# Usage: tclsh long_clock_wire.tcl IN.spef OUT.spef NET_PATTERN FACTOR
# Copies a SPEF with the resistance and capacitance of the net of largest total capacitance among those that match
# NET_PATTERN multiplied by FACTOR, as if its wire were that much longer. The tree hook's short split-off nets also
# match the pattern, and one of them barely moves the skew.

lassign $argv input output pattern factor
if {[llength $argv] != 4 || ![string is double -strict $factor]} {
  puts stderr "usage: tclsh long_clock_wire.tcl IN.spef OUT.spef NET_PATTERN FACTOR"
  exit 2
}

# LARGEST MATCHING NET
set source [open $input r]
set names [dict create]
set index ""
set name ""
set largest -1
while {[gets $source line] >= 0} {
  if {[regexp {^(\*\d+) (\S+)$} $line -> key net] && [string match $pattern $net]} {
    dict set names $key $net
  } elseif {[regexp {^\*D_NET (\S+) (\S+)} $line -> key total]} {
    if {([dict exists $names $key] || [string match $pattern $key]) && $total > $largest} {
      set index $key
      set name [expr {[dict exists $names $key] ? [dict get $names $key] : $key}]
      set largest $total
    }
  }
}
close $source

set source [open $input r]
set target [open $output w]
set section ""
set scaled 0
while {[gets $source line] >= 0} {

  # NET SECTION
  if {[regexp {^\*D_NET (\S+) (\S+)} $line -> key total]} {
    set section [expr {$key eq $index || $key eq $name ? "net" : ""}]
    if {$section eq "net"} {
      set line "*D_NET $key [format %.6g [expr {$total * $factor}]]"
    }
  } elseif {$section ne "" && [regexp {^\*(CAP|RES|CONN|END)} $line -> part]} {
    set section [expr {$part eq "END" ? "" : "net $part"}]
  } elseif {$section in {"net CAP" "net RES"}} {
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] >= 3} {
      lset fields end [format %.6g [expr {[lindex $fields end] * $factor}]]
      set line [join $fields " "]
      incr scaled
    }
  }
  puts $target $line
}
close $source
close $target

if {$index eq "" || !$scaled} {
  puts stderr "long_clock_wire: no net matching '$pattern' with parasitics in $input"
  file delete $output
  exit 2
}
puts "long_clock_wire: $name ($index) scaled by $factor in $scaled values"
