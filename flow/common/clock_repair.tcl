# Runs after the tree, in place of the flow's own repair: the port budgets
# follow the tree, so the SDC is read again with the tree marked as built.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tree_master [[ord::get_db] findMaster sg13g2_buf_16]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set through [expr {[info exists ::env(CW_CLOCK_THROUGH)] ? $::env(CW_CLOCK_THROUGH) : {}}]

proc tree_cell {master} {
  return [regexp {^sg13g2_(buf|inv|clkbuf|clkinv|dlygate\w*|s?lgcp)_} $master]
}

# Nets of the clock trees, from the clock ports through buffers, inverters
# and gates, each with its count of sinks (register, SRAM and other pins).
# A hardened partition (CW_CLOCK_THROUGH) carries the tree on, so its clock
# pin is not counted as a sink.
proc tree_nets {block through} {
  set pending {}
  foreach port $::env(CW_CLOCK_PORTS) {
    set bterm [$block findBTerm $port]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
      lappend pending [$bterm getNet]
    }
  }
  set nets {}
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {[dict exists $nets $net]} {
      continue
    }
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
    dict set nets $net $sinks
  }
  return $nets
}

proc input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# FANOUT OF THE TREE
# Over a small sink region the builder's H-tree can end with one buffer that
# drives 32 cluster buffers, four times the kit's fanout limit of 8. Such a
# net's loads are split by position into groups of at most 8, each behind a
# new buffer of the tree's own cell.
proc split_clock_net {net dbu} {
  set loads {}
  foreach iterm [input_loads $net] {
    lassign [$iterm getAvgXY] found x y
    lappend loads [list $iterm $x $y]
  }
  set groups [expr {([llength $loads] + 7) / 8}]
  set columns [expr {int(ceil(sqrt($groups)))}]
  set per_column [expr {int(ceil(double([llength $loads]) / $columns))}]
  set loads [lsort -integer -index 1 $loads]
  set added 0
  for {set c 0} {$c < $columns} {incr c} {
    set column [lrange $loads [expr {$c * $per_column}] [expr {($c + 1) * $per_column - 1}]]
    set column [lsort -integer -index 2 $column]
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
      set count [llength $group]
      set location [list [expr {$sum_x / $count / double($dbu)}] [expr {$sum_y / $count / double($dbu)}]]
      insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $pins -location $location \
        -buffer_name [$net getName]_split_buffer -net_name [$net getName]_split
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
  set master [[[$driver getInst] getMaster] getName]
  if {![tree_cell $master] || [regexp {lgcp} $master]} {
    continue
  }
  if {[llength [input_loads $net]] > 8} {
    incr split [split_clock_net $net $dbu]
  }
}
utl::info FLW 943 "clock_repair: $split buffers added under tree nets over fanout 8"

# DISTANT LOADS
# The builder's macro tree ended with one buffer for two partitions 1.6 mm
# apart (1.03 ns of slew at a partition's clock pin), and a top leaf for
# the clk_smp reset stages spans the die (0.60 ns at a register). Every
# partition clock pin, and every load over 400 um from its driver, gets a
# buffer of its own beside it. A partition pin's buffer stands just outside
# the pin's edge. Levels without partitions leave CW_CLOCK_FAR_UM unset.
set far_buffers 0
set far_limit [expr {[info exists ::env(CW_CLOCK_FAR_UM)] ? $::env(CW_CLOCK_FAR_UM) * $dbu : -1}]
dict for {net sinks} [expr {$far_limit < 0 ? {} : [tree_nets $block $through]}] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  foreach iterm [input_loads $net] {
    set inst [$iterm getInst]
    lassign [$iterm getAvgXY] found x y
    set partition [expr {[[$inst getMaster] getName] in $through}]
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {!$partition && $distance <= $far_limit} {
      continue
    }
    if {$partition} {
      set box [$inst getBBox]
      if {$y > ([$box yMin] + [$box yMax]) / 2} {
        set y [expr {[$box yMax] + $row_height}]
      } else {
        set y [expr {[$box yMin] - 2 * $row_height}]
      }
    }
    insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [get_pins [$iterm getName]] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name [$net getName]_far_buffer -net_name [$net getName]_far
    incr far_buffers
  }
}
utl::info FLW 944 "clock_repair: $far_buffers buffers beside partition clock pins and distant loads"

# WEAK TREE BUFFERS
# The builder's wire repair breaks long tree wires with small buffers. Where
# CW_CLOCK_FAR_UM is set, every buffer in the tree takes the tree's own cell.
set swapped 0
dict for {net sinks} [expr {$far_limit < 0 ? {} : [tree_nets $block $through]}] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  if {[regexp {^sg13g2_buf_(1|2|4|8)$} [[$inst getMaster] getName]]} {
    $inst swapMaster $tree_master
    incr swapped
  }
}
utl::info FLW 945 "clock_repair: $swapped small tree buffers sized to sg13g2_buf_16"
detailed_placement

# CLOCK RULE
# Every net of the tree that reaches no register or SRAM clock pin is
# non-leaf. It takes the double-width, double-spacing rule of the platform
# copy, and global routing keeps it on Metal4 and Metal5.
set rule [[[ord::get_db] getTech] findNonDefaultRule CW_CLOCK_2W2S]
if {$rule eq "NULL"} {
  utl::error FLW 941 "clock_repair: the platform copy has no CW_CLOCK_2W2S rule"
}
set non_leaf 0
set leaf 0
dict for {net sinks} [tree_nets $block $through] {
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
