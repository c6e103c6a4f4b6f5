# Runs after the tree, in place of the flow's own repair: the port budgets
# follow the tree, so the SDC is read again with the tree marked as built.

set block [ord::get_db_block]

# CLOCK RULE
# Every net of the tree that reaches no register or SRAM clock pin is
# non-leaf. It takes the double-width, double-spacing rule of the platform
# copy, and global routing keeps it on Metal4 and Metal5. A hardened
# partition (CW_CLOCK_THROUGH) carries the tree on, so a net into it is
# non-leaf too.
set rule [[[ord::get_db] getTech] findNonDefaultRule CW_CLOCK_2W2S]
if {$rule eq "NULL"} {
  utl::error FLW 941 "clock_repair: the platform copy has no CW_CLOCK_2W2S rule"
}

proc tree_cell {master} {
  return [regexp {^sg13g2_(buf|inv|clkbuf|clkinv|dlygate\w*|s?lgcp)_} $master]
}
set through [expr {[info exists ::env(CW_CLOCK_THROUGH)] ? $::env(CW_CLOCK_THROUGH) : {}}]

set pending {}
foreach port $::env(CW_CLOCK_PORTS) {
  set bterm [$block findBTerm $port]
  if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
    lappend pending [$bterm getNet]
  }
}
set seen {}
set non_leaf 0
set leaf 0
while {[llength $pending] > 0} {
  set pending [lassign $pending net]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {$master in $through} {
      continue
    }
    if {[tree_cell $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    } else {
      incr sinks
    }
  }
  if {$sinks == 0} {
    $net setNonDefaultRule $rule
    incr non_leaf
  } else {
    incr leaf
  }
}
utl::info FLW 942 "clock_repair: CW_CLOCK_2W2S on $non_leaf non-leaf clock nets, $leaf leaf nets on the default rule"

# CONSTRAINTS AFTER THE TREE
set ::clock_tree_built 1
source $::env(CW_SDC_FILE)

# The test controls stay free while repairing, so that shift paths get their
# hold repair too. Sign-off holds them per mode by case analysis.
unset_case_analysis [get_ports {scan_mode scan_en}]

# REPAIR
estimate_parasitics -placement
repair_timing_helper
global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
