# VERDICT

set ::check_faults {}
set ::check_misses {}
set ::check_lines {}

proc report_line {text} {
  puts $text
  lappend ::check_lines $text
}

# A miss is a limit that the layout breaks; a fault is anything that keeps the check from judging.
proc limit_miss {text} {
  report_line "MISS: $text"
  lappend ::check_misses $text
}

proc check_fault {text} {
  report_line "FAULT: $text"
  lappend ::check_faults $text
}

proc ns {value} {
  return [format %.3f $value]
}

# Exit 0 on a pass, 1 on a miss, 2 when the check could not judge.
proc finish_check {label {figures ""}} {
  if {[llength $::check_faults]} {
    set verdict "FAIL $label: [lindex $::check_faults 0]"
    set status 2
  } elseif {[llength $::check_misses]} {
    set verdict "FAIL $label: [lindex $::check_misses 0]"
    set status 1
  } else {
    set verdict "PASS $label: $figures"
    set status 0
  }
  lappend ::check_lines $verdict
  if {[info exists ::env(CW_CHECK_REPORT)] && $::env(CW_CHECK_REPORT) ne ""} {
    file mkdir [file dirname $::env(CW_CHECK_REPORT)]
    set channel [open $::env(CW_CHECK_REPORT) w]
    puts $channel [join $::check_lines "\n"]
    close $channel
  }
  puts $verdict
  exit $status
}

# Every pin on the pin's flat net, across the hierarchy.
proc connected_pins {pin} {
  set pins {}
  set iterator [$pin connected_pin_iterator]
  while {[$iterator has_next]} {
    lappend pins [$iterator next]
  }
  $iterator finish
  return $pins
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc required {name} {
  set value [setting $name]
  if {$value eq ""} {
    check_fault "$name is not set"
  }
  return $value
}

# SESSION

set check_design [required CW_CHECK_TOP]
set check_corner [required CW_CHECK_CORNER]
set check_mode [required CW_CHECK_MODE]
set check_session "$::check_name $check_design $check_mode $check_corner"
if {[llength $::check_faults]} {
  finish_check $check_session
}
set ::env(SIGNOFF_MODE) $check_mode
report_line "design $check_design, mode $check_mode, corner $check_corner"

# LIBRARIES AND NETLISTS

set libraries [required CW_CHECK_LIBERTY]
set netlists [required CW_CHECK_NETLISTS]
foreach file [concat $libraries $netlists] {
  if {![file readable $file]} {
    check_fault "missing input $file"
  }
}
if {[llength $::check_faults]} {
  finish_check $check_session
}
foreach library $libraries {
  report_line "liberty $library"
  read_liberty $library
}

# The partition links as a module of the top only if nothing else defines it, so any black box stops the check.
sta::redirect_string_begin
foreach netlist $netlists {
  read_verilog $netlist
}
set linked [catch {link_design $check_design} message]
set link_log [sta::redirect_string_end]
foreach netlist $netlists {
  report_line "netlist $netlist"
}
foreach line [split $link_log "\n"] {
  if {[regexp -nocase {black box|not found|already defined|redefin} $line]} {
    check_fault "link: [string trim $line]"
  }
}
if {$linked} {
  check_fault "link_design $check_design failed: $message"
}
if {[llength $::check_faults]} {
  finish_check $check_session
}

# PARASITICS

# Each copy of a partition gets its own SPEF by -path. CORNER in a file name stands for the corner's name.
set partitions [lsort -unique [concat [setting CW_CHECK_PARTITIONS] [dict keys [setting CW_CHECK_BLOCK_SPEF]]]]
foreach instance $partitions {
  set cell [get_cells -quiet $instance]
  if {$cell eq "" || ![get_property $cell is_hierarchical] || ![llength [get_cells -quiet $instance/*]]} {
    check_fault "$instance is not a module instance with cells in $check_design"
  }
}

proc read_parasitics {} {
  set files {}
  set top_file [string map [list CORNER $::check_corner] [setting CW_CHECK_SPEF]]
  lappend files $::check_design $top_file
  foreach {instance file} [setting CW_CHECK_BLOCK_SPEF] {
    lappend files $instance [string map [list CORNER $::check_corner] $file]
  }
  foreach {instance file} $files {
    set first [expr {![info exists ::check_parasitics_read]}]
    if {$file eq "" || ![file readable $file]} {
      if {$first} {
        check_fault "no parasitics for $instance: '$file' is missing"
      }
    } elseif {$instance eq $::check_design} {
      read_spef $file
    } else {
      read_spef -path $instance $file
    }
    if {$first} {
      report_line "parasitics $instance $file"
    }
  }
  set ::check_parasitics_read 1
}
read_parasitics

# Every driver with a load must be annotated. Outputs that drive nothing, such as the tree's dummy loads, are left out.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
set section ""
foreach line [split $annotation "\n"] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count section]} {
    continue
  }
  if {[regexp {^ (\S+)$} $line -> name]} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set port [get_ports -quiet $name]
      if {$port ne ""} {
        set pin [sta::get_port_pin $port]
      }
    }
    if {$pin eq ""} {
      check_fault "unannotated driver $name is not in the netlist"
      continue
    }
    set loads 0
    foreach other [connected_pins $pin] {
      incr loads [expr {[$other is_load] && ([$other is_leaf] || [$other is_top_level_port])}]
    }
    if {$section eq "unannotated" && !$loads} {
      continue
    }
    lappend unannotated "$name ($section)"
  } elseif {[regexp {^  \S+$} $line]} {
    continue
  } elseif {[string trim $line] ne ""} {
    check_fault "annotation report: unread line '$line'"
  }
}
if {[llength $unannotated]} {
  check_fault "[llength $unannotated] loaded drivers without parasitics, first [lindex $unannotated 0]"
  foreach name [lrange $unannotated 0 9] {
    report_line "  unannotated $name"
  }
}

# CONSTRAINTS

# The SDC propagates the clocks once the tree is built and picks each mode from SIGNOFF_MODE.
set sdc_files [required CW_CHECK_SDC]
set ::clock_tree_built 1
foreach sdc $sdc_files {
  if {![file readable $sdc]} {
    check_fault "missing input $sdc"
    finish_check $check_session
  }
  report_line "sdc $sdc"
  read_sdc $sdc
}
foreach clock [all_clocks] {
  if {![get_property $clock is_propagated]} {
    check_fault "clock [get_property $clock name] is not propagated"
  }
}

# The timing graph must exist before any arrival is read.
report_worst_slack -max -digits 3 > /dev/null
set ::check_loaded 1
