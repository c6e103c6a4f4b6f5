set here [file dirname [file normalize [info script]]]
set check_name "flat timing"
sta::set_gated_clk_checks_enabled 1
set sta_recovery_removal_checks_enabled 1
source [file join $here timing_load.tcl]

# OpenSTA times a set_load that comes after the parasitics wrongly, so they are read once more after the SDC.
read_parasitics
set worst_count [setting CW_CHECK_WORST 10]

# SLACK
# Setup must not be negative, and hold must keep the floor that covers the small differences between this
# session's parasitics and sign-off's. Endpoints counts the paths below the floor.
set hold_floor [setting CW_CHECK_HOLD_FLOOR 0.010]
if {![string is double -strict $hold_floor]} {
  check_fault "CW_CHECK_HOLD_FLOOR is not a number: $hold_floor"
  set hold_floor 0.0
}

report_line ""
report_line [format "%-6s %9s %11s %10s %9s" check "WNS (ns)" "TNS (ns)" endpoints "floor"]
set slack_figures {}
foreach {check side floor} [list setup max 0.0 hold min $hold_floor] {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  set failing 0
  foreach path [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 \
                  -slack_max [expr {$floor - 1e-6}]] {
    incr failing
  }
  report_line [format "%-6s %9.3f %11.3f %10d %9.3f" $check $worst $total $failing $floor]
  lappend slack_figures "$check WNS [ns $worst] TNS [ns $total]"
  if {$worst < $floor} {
    limit_miss "$check WNS [ns $worst] ns below [ns $floor] ns, TNS [ns $total] ns, $failing endpoints below the floor"
  }
}

# WORST ENDPOINTS

foreach {check side} {setup max hold min} {
  report_line ""
  report_line "worst $check endpoints"
  set entries {}
  foreach path [find_timing_paths -path_delay $side -group_path_count $worst_count -endpoint_path_count 1] {
    set end [get_full_name [get_property $path endpoint]]
    set start [get_full_name [get_property $path startpoint]]
    lappend entries [list [get_property $path slack] $end $start]
  }
  foreach entry [lrange [lsort -real -index 0 $entries] 0 [expr {$worst_count - 1}]] {
    report_line [format "  %7.3f  %s from %s" {*}$entry]
  }
}
foreach side {max min} {
  sta::redirect_string_begin
  report_checks -path_delay $side -format full -fields {slew cap fanout} -digits 3
  foreach line [split [sta::redirect_string_end] "\n"] {
    if {![string match "Warning 1010:*" $line]} {
      lappend ::check_lines $line
    }
  }
}

# Clock latency and transition in the same session, when asked.
if {[setting CW_CHECK_CLOCK] ne ""} {
  set ::check_flat 1
  source [file join $here clock_tree.tcl]
  set check_session "flat timing and clock [join $judgements " and "] $check_design $check_mode $check_corner"
  set slack_figures [concat $slack_figures $clock_figures]
}
finish_check $check_session [join $slack_figures "; "]
