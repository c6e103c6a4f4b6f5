# HOLD AGAINST THE FLAT REFERENCE
# At the top the partitions are views, so at_mean_arrival refers the ports
# in CW_FLAT_REFERENCE_PORTS to the top's own registers. Flat, the mean also
# takes every partition register, which the top's tree clocks later (by
# 0.116 ns at the fast corner in release 1.5), and the ports' hold then
# missed by 0.050 ns. Their minimum output delay is lowered here by the
# largest gap over the corners, so that the repair that follows meets hold
# against the flat reference. Sourced just after the SDC, in its scope, for
# its event_output_min, and needs the register counts and mean arrivals that
# abstract.tcl writes beside each partition view (CW_SHANK_VIEWS).
proc cw_flat_reference {output_min} {
  set clock $::env(CW_FLAT_REFERENCE_CLOCK)

  # Top registers, with the partitions left out as macros
  lassign [::clock_arrival::measure $clock] name top_pins top_means
  if {![dict size $top_means]} {
    utl::error FLW 993 "flat_reference: $clock has no propagated tree"
  }
  set top_count [dict size $top_pins]
  lassign [at_mean_arrival $clock] -> -> -> reference
  set reference_times [dict get [::clock_arrival::at_vertex [lindex [$reference vertices] 0] rise 1] $name]

  # Partition registers, each at its clock pin's arrival plus its own mean
  set partitions {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $::env(CW_CLOCK_THROUGH)} {
      lappend partitions [$inst getName]
    }
  }
  set extra 0.0
  dict for {corner top_mean} $top_means {
    set view [file join $::env(CW_SHANK_VIEWS) shank_sorter_${corner}_clocks.txt]
    if {![file readable $view]} {
      utl::error FLW 994 "flat_reference: no clock means $view"
    }
    set channel [open $view]
    set lines [split [string trim [read $channel]] "\n"]
    close $channel
    set found [lsearch -inline -index 0 $lines $name]
    if {$found eq ""} {
      utl::error FLW 995 "flat_reference: $name not in $view"
    }
    lassign $found -> count mean
    set sum [expr {$top_count * [sta::time_sta_ui $top_mean]}]
    set total $top_count
    foreach partition $partitions {
      set pin [get_pins $partition/$name]
      set arrival [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] $name $corner]
      set sum [expr {$sum + $count * ([sta::time_sta_ui $arrival] + $mean)}]
      incr total $count
    }
    set flat_mean [expr {$sum / $total}]
    set reference_time [sta::time_sta_ui [dict get $reference_times $corner]]
    set gap [expr {$flat_mean - $reference_time}]
    utl::info FLW 996 [format "flat_reference: %s %s top reference %.3f ns, flat mean %.3f ns, gap %.3f ns" \
      $name $corner $reference_time $flat_mean $gap]
    set extra [expr {max($extra, $gap)}]
  }

  set ports [get_ports $::env(CW_FLAT_REFERENCE_PORTS)]
  set_output_delay {*}[at_mean_arrival $clock] -min [expr {$output_min - $extra}] $ports
  utl::info FLW 997 [format "flat_reference: %d ports hold to a minimum output delay of %.3f ns" \
    [llength $ports] [expr {$output_min - $extra}]]
}

if {[info exists ::env(CW_FLAT_REFERENCE_PORTS)]} {
  if {![info exists event_output_min]} {
    utl::error FLW 992 "flat_reference: the SDC sets no event_output_min"
  }
  cw_flat_reference $event_output_min
}
