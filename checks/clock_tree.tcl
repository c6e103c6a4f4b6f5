if {![info exists ::check_loaded]} {
  set check_name "clock tree"
  source [file join [file dirname [file normalize [info script]]] timing_load.tcl]
}

set judgements [setting CW_CHECK_CLOCK "latency slew"]
set level [setting CW_CHECK_LEVEL partition]
set worst_count [setting CW_CHECK_WORST 10]

# CLOCK TREE WALK

# From the clock's source through buffers, inverters and clock gates to the register and macro clock pins. Each
# entry of sinks holds whether the pin sees the source's edge inverted.
proc walk_clock_tree {clock} {
  set tree {}
  set sinks {}
  set others {}
  set source [lindex [get_property $clock sources] 0]
  set visited [dict create $source 1]
  lappend tree $source
  set queue [list $source 0]
  while {[llength $queue]} {
    set queue [lassign $queue driver inverted]
    foreach pin [connected_pins $driver] {
      if {[dict exists $visited $pin]} continue
      dict set visited $pin 1
      if {[$pin is_top_level_port]} {
        if {[$pin is_load]} {
          lappend others $pin
        }
        continue
      }
      if {![$pin is_leaf] || ![$pin is_load]} continue
      set port [$pin liberty_port]
      if {$port eq "NULL"} {
        lappend others $pin
        continue
      }
      if {[get_property $port is_register_clock]} {
        lappend tree $pin
        dict set sinks $pin $inverted
        continue
      }
      # Antenna diodes load the net and pass nothing on.
      set instance [get_cells -of_objects $pin]
      set outputs [get_pins -of_objects $instance -filter "direction==output"]
      if {![llength $outputs]} continue
      set cell [get_lib_cells -of_objects $instance]
      set inverter [get_property $cell is_inverter]
      if {![get_property $cell is_buffer] && !$inverter && ![get_property $port is_clock]} {
        lappend others $pin
        continue
      }
      lappend tree $pin
      foreach output $outputs {
        dict set visited $output 1
        lappend tree $output
        lappend queue $output [expr {$inverted ^ $inverter}]
      }
    }
  }
  return [list $source $tree $sinks $others]
}

# LATENCY AND SKEW

if {"latency" in $judgements} {
  set clock_name [setting CW_CHECK_CLOCK_NAME clk_core]
  set insertion_limit [setting CW_CHECK_INSERTION_LIMIT 5.1]
  set skew_limit [setting CW_CHECK_SKEW_LIMIT 0.6]
  set clock [get_clocks -quiet $clock_name]
  if {$clock eq ""} {
    check_fault "no clock $clock_name in the SDC"
    finish_check $check_session
  }
  lassign [walk_clock_tree $clock] source tree sinks others

  # A register that the clock reaches by any other way would escape the figures.
  set registers 0
  foreach pin [all_registers -clock $clock_name -clock_pins] {
    incr registers
    if {![dict exists $sinks $pin]} {
      check_fault "register clock pin [get_full_name $pin] is clocked by $clock_name off the tree walk"
    }
  }
  foreach pin $others {
    check_fault "$clock_name reaches [get_full_name $pin], neither a tree cell nor a clock pin"
  }

  # Latency of the source's rising edge, counted from the port, late arrivals throughout.
  set start [get_property $source arrival_max_rise]
  set arrivals {}
  dict for {pin inverted} $sinks {
    set edge [expr {$inverted ? "arrival_max_fall" : "arrival_max_rise"}]
    set arrival [get_property $pin $edge]
    if {$arrival eq "" || abs($arrival) > 1e6} {
      check_fault "no arrival of $clock_name at [get_full_name $pin]"
      continue
    }
    lappend arrivals [list [expr {$arrival - $start}] [get_full_name $pin]]
  }
  if {![llength $arrivals]} {
    check_fault "$clock_name reaches no sink"
    finish_check $check_session
  }
  set arrivals [lsort -real -index 0 $arrivals]
  set earliest [lindex $arrivals 0 0]
  set latest [lindex $arrivals end 0]
  set insertion $latest
  set skew [expr {$latest - $earliest}]
  set gates 0
  foreach pin $tree {
    if {[$pin is_leaf] && [$pin is_load] && [get_property [$pin liberty_port] is_clock] && ![dict exists $sinks $pin]} {
      incr gates
    }
  }

  report_line ""
  report_line "$clock_name from port [get_full_name $source] to [dict size $sinks] sinks ($registers registers and macros) through $gates clock gates"
  report_line "arrivals are late, from the clock edge at the port, with the SDC's driving cell at the port"
  set port_delay 0.0
  foreach pin [connected_pins $source] {
    if {[$pin is_leaf] && [$pin is_load] && [lsearch -exact $tree $pin] >= 0} {
      set port_delay [expr {max($port_delay, [get_property $pin arrival_max_rise] - $start)}]
    }
  }
  report_line "driving cell and port wire [ns $port_delay] ns, counted in every arrival"
  report_line "insertion [ns $insertion] ns, limit $insertion_limit"
  report_line "skew [ns $skew] ns (earliest [ns $earliest], latest [ns $latest]), limit $skew_limit"
  if {$insertion > $insertion_limit} {
    limit_miss "insertion [ns $insertion] ns over $insertion_limit ns at [lindex $arrivals end 1]"
  }
  if {$skew > $skew_limit} {
    limit_miss "skew [ns $skew] ns over $skew_limit ns, [lindex $arrivals 0 1] to [lindex $arrivals end 1]"
  }

  # Budgets for a partition bind only when asked, since the specification's limits are those of the whole tree.
  set partition_insertion [setting CW_CHECK_PARTITION_INSERTION 2.3]
  set partition_skew [setting CW_CHECK_PARTITION_SKEW 0.35]
  set partition_binds [setting CW_CHECK_PARTITION_BINDS 0]
  set groups {}
  if {$level eq "partition"} {
    dict set groups $check_design $arrivals
  } else {
    foreach instance [setting CW_CHECK_PARTITIONS] {
      dict set groups $instance {}
    }
    dict set groups top {}
    foreach entry $arrivals {
      set group top
      foreach instance [setting CW_CHECK_PARTITIONS] {
        if {[string match "$instance/*" [lindex $entry 1]]} {
          set group $instance
        }
      }
      dict lappend groups $group $entry
    }
  }
  report_line ""
  report_line [format "%-18s %6s %9s %9s %7s" group sinks earliest latest skew]
  dict for {group entries} $groups {
    if {![llength $entries]} {
      report_line [format "%-18s %6d" $group 0]
      continue
    }
    set first [lindex $entries 0 0]
    set last [lindex $entries end 0]
    report_line [format "%-18s %6d %9.3f %9.3f %7.3f" $group [llength $entries] $first $last [expr {$last - $first}]]
  }
  if {$level eq "partition"} {
    set verdict [expr {$partition_binds ? "binding" : "for information"}]
    report_line "partition budget ($verdict): insertion [ns $insertion] of $partition_insertion ns, skew [ns $skew] of $partition_skew ns"
    if {$partition_binds && $insertion > $partition_insertion} {
      limit_miss "partition insertion [ns $insertion] ns over its budget of $partition_insertion ns"
    }
    if {$partition_binds && $skew > $partition_skew} {
      limit_miss "partition skew [ns $skew] ns over its budget of $partition_skew ns"
    }
  } elseif {$partition_binds} {
    foreach instance [setting CW_CHECK_PARTITIONS] {
      set entries [dict get $groups $instance]
      if {[llength $entries]} {
        set spread [expr {[lindex $entries end 0] - [lindex $entries 0 0]}]
        if {$spread > $partition_skew} {
          limit_miss "skew inside $instance [ns $spread] ns over its budget of $partition_skew ns"
        }
      }
    }
  }

  report_line ""
  report_line "latest sinks"
  foreach entry [lrange [lreverse $arrivals] 0 [expr {$worst_count - 1}]] {
    report_line [format "  %7.3f  %s" {*}$entry]
  }
  report_line "earliest sinks"
  foreach entry [lrange $arrivals 0 [expr {$worst_count / 2 - 1}]] {
    report_line [format "  %7.3f  %s" {*}$entry]
  }
  set latency_figures "insertion [ns $insertion] ns, skew [ns $skew] ns"
}

# CLOCK TRANSITION

if {"slew" in $judgements} {
  set slew_limit [setting CW_CHECK_SLEW_LIMIT 0.5]
  set slew_typical [setting CW_CHECK_SLEW_TYPICAL 0.15]
  set slews {}
  set pins 0
  set clock_pins_over 0
  report_line ""
  report_line [format "%-10s %6s %6s %9s %s" clock pins sinks "max slew" "worst pin"]
  foreach clock [all_clocks] {
    lassign [walk_clock_tree $clock] source tree sinks others
    set worst {0 ""}
    foreach pin $tree {
      set slew [get_property $pin slew_max]
      if {$slew eq "" || abs($slew) > 1e6} {
        check_fault "no slew at [get_full_name $pin]"
        continue
      }
      lappend slews [list $slew [get_full_name $pin]]
      if {$slew > [lindex $worst 0]} {
        set worst [list $slew [get_full_name $pin]]
      }
      if {[dict exists $sinks $pin] && $slew > $slew_typical} {
        incr clock_pins_over
      }
    }
    incr pins [llength $tree]
    report_line [format "%-10s %6d %6d %9.3f %s" [get_property $clock name] [llength $tree] [dict size $sinks] {*}$worst]
    foreach pin $others {
      report_line "  [get_property $clock name] also reaches [get_full_name $pin], not judged here"
    }
  }
  set slews [lsort -real -decreasing -index 0 $slews]
  set over 0
  set over_typical 0
  foreach entry $slews {
    if {[lindex $entry 0] > $slew_limit} {
      incr over
    }
    if {[lindex $entry 0] > $slew_typical} {
      incr over_typical
    }
  }
  set slew_max [expr {[llength $slews] ? [lindex $slews 0 0] : 0.0}]
  report_line "clock tree pins $pins, max slew [ns $slew_max] ns, limit $slew_limit, over it $over"
  report_line "over $slew_typical ns (for information): $over_typical tree pins, $clock_pins_over of them clock pins"
  if {$over} {
    limit_miss "$over clock tree pins over $slew_limit ns, worst [ns $slew_max] ns at [lindex $slews 0 1]"
  }
  report_line "slowest clock tree pins"
  foreach entry [lrange $slews 0 [expr {$worst_count - 1}]] {
    report_line [format "  %7.3f  %s" {*}$entry]
  }
  set slew_figures "max clock slew [ns $slew_max] ns, $clock_pins_over clock pins over $slew_typical ns"
}

set clock_figures {}
foreach name {latency_figures slew_figures} {
  if {[info exists $name]} {
    lappend clock_figures [set $name]
  }
}
if {[info exists ::check_flat]} return
finish_check "clock [join $judgements " and "] $check_design $check_mode $check_corner" [join $clock_figures "; "]
