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

# FANOUT OF THE TREE
# Over a small sink region the builder's H-tree can end with one buffer that
# drives 32 cluster buffers, four times the kit's fanout limit of 8. Such a
# net's loads are split by position into groups of at most 8, each behind a
# new buffer of the tree's own cell.
proc split_clock_net {net master} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $iterm $x $y]
    }
  }
  set groups [expr {([llength $loads] + 7) / 8}]
  set columns [expr {int(ceil(sqrt($groups)))}]
  set per_column [expr {int(ceil(double([llength $loads]) / $columns))}]
  set loads [lsort -integer -index 1 $loads]
  set added 0
  for {set c 0} {$c < $columns} {incr c} {
    set column [lsort -integer -index 2 [lrange $loads [expr {$c * $per_column}] [expr {($c + 1) * $per_column - 1}]]]
    for {set start 0} {$start < [llength $column]} {incr start 8} {
      set group [lrange $column $start [expr {$start + 7}]]
      set pins {}
      set sum_x 0
      set sum_y 0
      foreach load $group {
        lassign $load iterm x y
        lappend pins [get_pins [$iterm getName]]
        incr sum_x $x
        incr sum_y $y
      }
      set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
      set location [list [expr {$sum_x / [llength $group] / double($dbu)}] [expr {$sum_y / [llength $group] / double($dbu)}]]
      insert_buffer -buffer_cell $master -load_pins $pins -location $location \
        -buffer_name [$net getName]_split -net_name [$net getName]_split
      incr added
    }
  }
  return $added
}

set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set master [[$driver getInst] getMaster]
  if {![tree_cell [$master getName]] || [regexp {lgcp} [$master getName]]} {
    continue
  }
  set fanout 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr fanout
    }
  }
  if {$fanout > 8} {
    incr split [split_clock_net $net [$master getName]]
  }
}
utl::info FLW 943 "clock_repair: $split buffers added under tree nets over fanout 8"
detailed_placement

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
