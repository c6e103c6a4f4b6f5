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

# SRAM CLOCKS
# Each SRAM set aside before the tree (sram_clock.tcl) gets a buffer of the
# tree's cell at its clock pin, driven from the input of the nearest leaf
# buffer of its own ungated clock. It then arrives with the registers, and
# shares their tree but for the last stage.
proc ungated_leaf_buffers {block port} {
  set pending [list [[$block findBTerm $port] getNet]]
  set leaves {}
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach iterm [input_loads $net] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^sg13g2_(buf|clkbuf)_} $master]} {
        continue
      }
      set output [$inst findITerm X]
      set out_net [$output getNet]
      if {$out_net eq "NULL"} {
        continue
      }
      set registers 0
      foreach load [input_loads $out_net] {
        if {![tree_cell [[[$load getInst] getMaster] getName]]} {
          incr registers
        }
      }
      if {$registers > 0} {
        lappend leaves [list $inst $net]
      }
      lappend pending $out_net
    }
  }
  return $leaves
}

set hung 0
if {[info exists ::cw_sram_clocks]} {
  foreach entry $::cw_sram_clocks {
    lassign $entry sram_name port
    set sram [$block findInst $sram_name]
    set pin [$sram findITerm A_CLK]
    lassign [$pin getAvgXY] found pin_x pin_y
    set best {}
    set best_distance -1
    foreach leaf [ungated_leaf_buffers $block $port] {
      lassign $leaf buffer parent
      if {[llength [input_loads $parent]] >= 8} {
        continue
      }
      lassign [$buffer getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $parent
        set best_distance $distance
      }
    }
    if {$best eq {}} {
      utl::error FLW 962 "clock_repair: no leaf buffer of $port with room for $sram_name"
    }
    set name [string map {. _} $sram_name]_clock
    set buffer [odb::dbInst_create $block $tree_master ${name}_buffer]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $best
    [$buffer findITerm X] connect $net
    $pin connect $net
    set box [$sram getBBox]
    if {$pin_y > ([$box yMin] + [$box yMax]) / 2} {
      set y [expr {[$box yMax] + $row_height}]
    } else {
      set y [expr {[$box yMin] - 2 * $row_height}]
    }
    $buffer setLocation [expr {$pin_x - [$tree_master getWidth] / 2}] $y
    $buffer setPlacementStatus PLACED
    utl::info FLW 963 "clock_repair: $sram_name hung on [$best getName], leaf [expr {$best_distance / $dbu}] um away"
    incr hung
  }
}
global_connect

# The edits above bypass the resizer, which refuses insert_buffer (EST-0104)
# until the parasitics are estimated again.
estimate_parasitics -placement

# PORT BUFFERS
# The clock ports' budget driver reached the root buffers in the middle of
# the core over 0.18 pF of wire (0.58 ns of slew), and the chain stitch joins
# scan ports straight to their flops. Each port named in CW_PORT_BUFFERS gets
# a buffer beside it. Repair leaves clock nets alone, so the clock ports'
# buffers stay; a dont-touch mark would keep global_connect off them too.
set port_buffers 0
foreach port [expr {[info exists ::env(CW_PORT_BUFFERS)] ? $::env(CW_PORT_BUFFERS) : {}}] {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    utl::error FLW 964 "clock_repair: no port $port to buffer"
  }
  set net [$bterm getNet]
  set box [$bterm getBBox]
  set location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
  set name [regsub -all {[][]} $port _]
  if {[$bterm getIoType] eq "INPUT"} {
    set loads [input_loads $net]
    set clock [expr {$port in $::env(CW_CLOCK_PORTS)}]
    if {!$clock && [llength $loads] == 1
        && [regexp {^sg13g2_(buf|dlygate)} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      continue
    }
    set cell [expr {$clock ? "sg13g2_buf_16" : "sg13g2_buf_4"}]
    insert_buffer -buffer_cell $cell -net [$net getName] -location $location \
      -buffer_name ${name}_port_buffer -net_name ${name}_port
  } else {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [llength [$net getITerms]] == 1
        && [regexp {^sg13g2_buf} [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] -load_pins [get_ports $port] \
      -location $location -buffer_name ${name}_port_buffer
  }
  incr port_buffers
}
utl::info FLW 965 "clock_repair: $port_buffers port buffers added"

# GATE BRANCHES
# The builder stops at an inverter, so it hangs the inverter in front of each
# latch word's gate on a register leaf, and it puts the lane and window gates
# on a macro tree behind eight delay buffers. The latch words' inverters then
# sat below the register tree's root, and the balance delayed both with each
# root buffer (0.6 ns of them in release 1.3). Each gate's branch now starts
# at the clock port's buffer: the inverter in front of a latch word's gate, or
# the gate's own CLK pin, is moved there behind a buffer of the tree's cell
# for each group of up to 8 by position, placed at the group's centre. The
# branch balance then delays each gate to the registers on no gate.
set branch_port [expr {[info exists ::env(CW_GATE_BRANCH_PORT)] ? $::env(CW_GATE_BRANCH_PORT) : ""}]
set latch_gates {}
set branch_pins {}
foreach inst [$block getInsts] {
  if {![string match *lgcp* [[$inst getMaster] getName]]} {
    continue
  }
  set attach [$inst findITerm CLK]
  set current $attach
  set inverter ""
  while {1} {
    set net [$current getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match sg13g2_inv_* $master] && $inverter eq ""} {
      set inverter [$driver getInst]
      set attach [$inverter findITerm A]
    } elseif {![regexp {^sg13g2_(buf|clkbuf)_} $master]} {
      utl::error FLW 1022 "clock_repair: [$inst getName] is clocked through [[$driver getInst] getName] ($master)"
    }
    set current [[$driver getInst] findITerm A]
  }
  if {$inverter ne ""} {
    lappend latch_gates [list $inst $inverter]
  }
  set source [expr {[llength [$net getBTerms]] == 1 ? [[lindex [$net getBTerms] 0] getName] : ""}]
  if {$branch_port eq "" || $source ne $branch_port} {
    continue
  }
  dict set branch_pins [$attach getName] $attach
}

set branch_buffers 0
set emptied 0
if {$branch_port ne ""} {
  set port_loads [input_loads [[$block findBTerm $branch_port] getNet]]
  if {[llength $port_loads] != 1} {
    utl::error FLW 1016 "clock_repair: $branch_port drives [llength $port_loads] loads, not its port buffer alone"
  }
  set trunk [[[[lindex $port_loads 0] getInst] findITerm X] getNet]
  set placed {}
  dict for {name pin} $branch_pins {
    $pin disconnect
    lassign [$pin getAvgXY] found x y
    lappend placed [list $pin $x $y]
  }

  # Tree buffers that the moves left without a load come out, up the tree,
  # since the clock pass must route every net that it holds. The builder's
  # dummy loads (an inverter whose output is open) count as no load, and go
  # with their buffer.
  proc dummy_load {inst} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        return 0
      }
    }
    return 1
  }
  while {1} {
    set empty {}
    foreach inst [$block getInsts] {
      if {![regexp {^sg13g2_(buf|clkbuf)_} [[$inst getMaster] getName]]} {
        continue
      }
      set out [[$inst findITerm X] getNet]
      if {$out eq "NULL" || [$out getSigType] ne "CLOCK" || [llength [$out getBTerms]] > 0} {
        continue
      }
      set dummies {}
      foreach load [input_loads $out] {
        if {[dummy_load [$load getInst]]} {
          lappend dummies [$load getInst]
        }
      }
      if {[llength $dummies] == [llength [input_loads $out]]} {
        lappend empty [list $inst $out $dummies]
      }
    }
    if {[llength $empty] == 0} {
      break
    }
    foreach entry $empty {
      lassign $entry inst out dummies
      foreach dummy $dummies {
        odb::dbInst_destroy $dummy
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $out
      incr emptied
    }
  }

  # Groups by position, in columns of x and then runs of y, as for a split
  set groups {}
  set columns [expr {int(ceil(sqrt(([llength $placed] + 7) / 8)))}]
  set per_column [expr {int(ceil(double([llength $placed]) / $columns))}]
  set placed [lsort -integer -index 1 $placed]
  for {set c 0} {$c < $columns} {incr c} {
    set column [lrange $placed [expr {$c * $per_column}] [expr {($c + 1) * $per_column - 1}]]
    set column [lsort -integer -index 2 $column]
    for {set start 0} {$start < [llength $column]} {incr start 8} {
      lappend groups [lrange $column $start [expr {$start + 7}]]
    }
  }
  foreach group $groups {
    set sum_x 0
    set sum_y 0
    foreach member $group {
      incr sum_x [lindex $member 1]
      incr sum_y [lindex $member 2]
    }
    set count [llength $group]
    set name gate_branch_$branch_buffers
    set buffer [odb::dbInst_create $block $tree_master ${name}_buffer]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $trunk
    [$buffer findITerm X] connect $net
    foreach member $group {
      [lindex $member 0] connect $net
    }
    $buffer setLocation [expr {$sum_x / $count - [$tree_master getWidth] / 2}] [expr {$sum_y / $count}]
    $buffer setPlacementStatus PLACED
    incr branch_buffers
  }
  global_connect
  detailed_placement
}
utl::info FLW 1017 "clock_repair: [dict size $branch_pins] gate branches moved to $branch_port behind $branch_buffers buffers, $emptied emptied tree buffers removed"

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

estimate_parasitics -placement
set latch_buffers 0
foreach entry $latch_gates {
  set gate [lindex $entry 0]
  set net [[$gate findITerm GCLK] getNet]
  $net setSigType CLOCK
  lassign [[$gate findITerm GCLK] getAvgXY] found x y
  insert_buffer -buffer_cell sg13g2_buf_16 -net [$net getName] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name [$net getName]_root_buffer -net_name [$net getName]_root
  incr latch_buffers
  set net [[[[lindex [input_loads [[$gate findITerm GCLK] getNet]] 0] getInst] findITerm X] getNet]
  $net setSigType CLOCK
  while {[llength [input_loads $net]] > 8} {
    incr latch_buffers [split_clock_net $net $dbu]
  }
}
utl::info FLW 1012 "clock_repair: [llength $latch_gates] latch word gates, $latch_buffers buffers under them"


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

# BRANCH BALANCE
if {[info exists ::env(CW_BALANCE_ROUNDS)]} {
  source [file join [file dirname [info script]] clock_balance.tcl]
}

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

# PARTITION BALANCE
# The builder balances a partition's clock pin with its view's clock tree
# path, and the first top's registers came out later than every partition
# register (flat at the slow corner, 3.34 to 3.59 ns against 2.81 to
# 3.41 ns). Buffers go in front of each partition's clk_core pin until the
# middle of its registers' range, from the view's shortest and longest
# clock tree path, is within 60 ps of the middle of the top registers'
# range. This is judged in func, whose derates the views share.
proc view_clock_paths {view} {
  set channel [open $view]
  set text [read $channel]
  close $channel
  set start [string first {pin("clk_core")} $text]
  set body [string range $text $start [expr {$start + 4000}]]
  if {$start < 0 || ![regexp {min_clock_tree_path;[^"]*"([0-9.]+)"} $body -> shortest]
      || ![regexp {max_clock_tree_path;[^"]*"([0-9.]+)"} $body -> longest]} {
    utl::error FLW 966 "clock_repair: no clock tree path of clk_core in $view"
  }
  return [list $shortest $longest]
}

set balanced 0
if {[info exists ::env(CW_BALANCE_VIEW)]} {
  lassign [view_clock_paths $::env(CW_BALANCE_VIEW)] view_shortest view_longest
  set ::clock_tree_built 1
  source $::env(CW_SDC_FILE)
  estimate_parasitics -placement
  set arrivals {}
  foreach pin [all_registers -clock clk_core -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ni $through} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  set arrivals [lsort -real $arrivals]
  set top_middle [expr {([lindex $arrivals 0] + [lindex $arrivals end]) / 2}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $through} {
      continue
    }
    set pin [get_pins [$inst getName]/clk_core]
    for {set count 0} {$count < 8} {incr count} {
      set middle [expr {[get_property $pin arrival_max_rise] + ($view_shortest + $view_longest) / 2}]
      if {$top_middle - $middle < 0.06} {
        break
      }
      set driver [[[$inst findITerm clk_core] getNet] getFirstOutput]
      lassign [$driver getAvgXY] found x y
      insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $pin \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name [$inst getName]_clock_balance -net_name [$inst getName]_clock_balance
      [[$inst findITerm clk_core] getNet] setNonDefaultRule $rule
      estimate_parasitics -placement
      incr balanced
    }
    utl::info FLW 967 "clock_repair: [$inst getName] clk_core middle [format %.3f $middle] ns against the top's [format %.3f $top_middle] ns after $count buffers"
  }
}
utl::info FLW 968 "clock_repair: $balanced buffers balance the partitions to the top's registers"

# CONSTRAINTS AFTER THE TREE
# Repair takes the aging mode where CW_REPAIR_MODE says so. Its late derate
# binds setup and its late capture clocks bind hold, so func is met with it.
set ::clock_tree_built 1
if {[info exists ::env(CW_REPAIR_MODE)]} {
  set ::SIGNOFF_MODE $::env(CW_REPAIR_MODE)
}
source $::env(CW_SDC_FILE)
source [file join [file dirname [file normalize [info script]]] flat_reference.tcl]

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
