# Each propagated clock's register count and mean arrival in ns, one line a
# clock, from a session of one corner. The measure is the SDC's own
# (at_mean_arrival), which in OpenROAD leaves out the SRAM clock pins that
# the flat timer counts (5 of 6,388 clk_core sinks a partition). A clock without
# a tree gets a mean of 0.
proc cw_write_clock_means {file} {
  set channel [open $file w]
  foreach clock [all_clocks] {
    lassign [::clock_arrival::measure [get_property $clock name]] name pins means
    if {[dict size $means] > 1} {
      close $channel
      utl::error FLW 990 "clock_means: [dict size $means] corners loaded, one expected"
    }
    set mean [expr {[dict size $means] ? [sta::time_sta_ui [lindex [dict values $means] 0]] : 0.0}]
    puts $channel [format "%s %d %.4f" $name [dict size $pins] $mean]
    utl::info FLW 991 [format "clock_means: %s %d registers, mean arrival %.3f ns" $name [dict size $pins] $mean]
  }
  close $channel
}
