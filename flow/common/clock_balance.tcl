# BRANCH BALANCE
# Registers that the builder hangs straight on a branch buffer arrive one
# stage early (0.11 to 0.15 ns at the slow corner in r4), and the window and
# MAC result gates have no delay buffer ahead of them. A shallow register
# gets a leaf buffer of the tree's cell, and a buffer goes in front of a
# gate's CLK pin while its earliest register is more than CW_BALANCE_SKEW
# below the latest register of the clock. Judged on placement estimates.
proc branch_depth {iterm} {
  set depth 0
  set gate ""
  set current $iterm
  while {1} {
    set driver [[$current getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[string match *lgcp* [[$inst getMaster] getName]]} {
      set gate $inst
      break
    }
    incr depth
    set current [$inst findITerm A]
    if {$current eq "NULL"} {
      break
    }
  }
  return [list $gate $depth]
}

# A sink behind an odd count of inverters, such as a latch under a gate on
# the inverted clock, sees the clock's rising edge as its falling one.
proc sink_inverted {iterm} {
  set inverted 0
  set current $iterm
  while {1} {
    set driver [[$current getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match *_inv_* $master]} {
      set inverted [expr {!$inverted}]
    }
    set current [$inst findITerm [expr {[string match *lgcp* $master] ? "CLK" : "A"}]]
    if {$current eq "NULL" || [$current getNet] eq "NULL"} {
      break
    }
  }
  return $inverted
}

proc rise_arrival {iterm} {
  set edge [expr {[sink_inverted $iterm] ? "arrival_max_fall" : "arrival_max_rise"}]
  return [get_property [get_pins [$iterm getName]] $edge]
}

proc clock_sinks {block} {
  set sinks {}
  foreach pin [all_registers -clock clk_core -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} {
      continue
    }
    lassign [branch_depth $iterm] gate depth
    set key [expr {$gate eq "" ? "free" : [$gate getName]}]
    dict lappend sinks $key [list $iterm $depth]
  }
  return $sinks
}

set ::clock_tree_built 1
source $::env(CW_SDC_FILE)
set dbu [$block getDbUnitsPerMicron]

# SHALLOW REGISTERS
set leaf_buffers 0
dict for {branch members} [clock_sinks $block] {
  set deepest 0
  foreach member $members {
    set deepest [expr {max($deepest, [lindex $member 1])}]
  }
  set shallow {}
  foreach member $members {
    lassign $member iterm depth
    if {$depth < $deepest} {
      dict lappend shallow [[$iterm getNet] getName] $iterm
    }
  }
  dict for {net iterms} $shallow {
    set pins {}
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
      lappend pins [get_pins [$iterm getName]]
      lassign [$iterm getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength $iterms]
    insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $pins \
      -location [list [expr {$sum_x / $count / double($dbu)}] [expr {$sum_y / $count / double($dbu)}]] \
      -buffer_name ${net}_leaf_buffer -net_name ${net}_leaf
    incr leaf_buffers
  }
}
utl::info FLW 972 "clock_balance: $leaf_buffers leaf buffers under shallow registers"

# REGISTER TREE
# The registers on no gate (CW_REGISTER_TREE_NET, the builder's register
# tree) are delayed to the lane and window gates, whose own trees are about
# as deep: a buffer goes in front of that tree's root while its latest
# register is more than half a buffer's delay before the latest sink that
# sees the clock's rising edge. The latch words do not count, since the
# balance below delays them.
set limit [expr {[info exists ::env(CW_BALANCE_SKEW)] ? $::env(CW_BALANCE_SKEW) : 0.30}]
set rounds [expr {[info exists ::env(CW_BALANCE_ROUNDS)] ? $::env(CW_BALANCE_ROUNDS) : 3}]
set root_buffers 0
if {[info exists ::env(CW_REGISTER_TREE_NET)]} {
  for {set round 0} {$round < $rounds} {incr round} {
    estimate_parasitics -placement
    set latest 0
    set free_latest 0
    dict for {branch members} [clock_sinks $block] {
      foreach member $members {
        set iterm [lindex $member 0]
        if {[sink_inverted $iterm]} {
          continue
        }
        set arrival [rise_arrival $iterm]
        set latest [expr {max($latest, $arrival)}]
        if {$branch eq "free"} {
          set free_latest [expr {max($free_latest, $arrival)}]
        }
      }
    }
    set tree_root [[$block findNet $::env(CW_REGISTER_TREE_NET)] getFirstOutput]
    set step [expr {[get_property [get_pins [$tree_root getName]] arrival_max_rise]
                    - [get_property [get_pins [[[$tree_root getInst] findITerm A] getName]] arrival_max_rise]}]
    if {$latest - $free_latest <= $step / 2} {
      break
    }
    set tree_net [$block findNet $::env(CW_REGISTER_TREE_NET)]
    if {$tree_net eq "NULL"} {
      utl::error FLW 975 "clock_balance: no net $::env(CW_REGISTER_TREE_NET)"
    }
    set root [$tree_net getFirstOutput]
    set root_pin [[$root getInst] findITerm A]
    lassign [$root_pin getAvgXY] found x y
    insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [get_pins [$root_pin getName]] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name register_tree_buffer -net_name register_tree_delay
    utl::info FLW 976 "clock_balance: registers on no gate by [format %.3f $free_latest] ns against [format %.3f $latest] ns, root buffer $round added"
    incr root_buffers
    detailed_placement
  }
}

# GATE BRANCH GROUPS
# The gate branches start at the port buffer (clock_repair.tcl) and reach
# their sinks up to 0.7 ns before the registers. A buffer goes in front of a
# group's buffer while the group's latest sink stays more than half a
# buffer's delay before the latest sink that sees the clock's rising edge. The buffers
# are legalized each round, so that the next round reads them where they
# stand: stacked at one spot, four buffers read 0.3 ns short once placed.
proc branch_group {gate} {
  set current [$gate findITerm CLK]
  while {1} {
    set driver [[$current getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match gate_branch_*_buffer* [$inst getName]]} {
      return $inst
    }
    set current [$inst findITerm A]
    if {$current eq "NULL"} {
      return ""
    }
  }
}

set group_buffers 0
for {set round 0} {$round < 12} {incr round} {
  estimate_parasitics -placement
  set free_latest 0
  set group_latest {}
  dict for {branch members} [clock_sinks $block] {
    set branch_latest 0
    foreach member $members {
      set arrival [rise_arrival [lindex $member 0]]
      set branch_latest [expr {max($branch_latest, $arrival)}]
      if {![sink_inverted [lindex $member 0]]} {
        set free_latest [expr {max($free_latest, $arrival)}]
      }
    }
    if {$branch eq "free"} {
      continue
    }
    set group [branch_group [$block findInst $branch]]
    if {$group eq ""} {
      continue
    }
    set name [$group getName]
    if {![dict exists $group_latest $name] || [dict get $group_latest $name] < $branch_latest} {
      dict set group_latest $name $branch_latest
    }
  }
  set added 0
  dict for {name latest} $group_latest {
    set group [$block findInst $name]
    set input [get_pins [[$group findITerm A] getName]]
    set step [expr {[get_property [get_pins [[$group findITerm X] getName]] arrival_max_rise]
                    - [get_property $input arrival_max_rise]}]
    if {$free_latest - $latest <= $step / 2} {
      continue
    }
    lassign [[$group findITerm A] getAvgXY] found x y
    insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $input \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name ${name}_delay_buffer -net_name ${name}_delay
    utl::info FLW 1018 "clock_balance: group $name latest [format %.3f $latest] ns against [format %.3f $free_latest] ns, buffer $round added"
    incr added
  }
  incr group_buffers $added
  if {$added == 0} {
    break
  }
  detailed_placement
}
if {$round == 12} {
  utl::warn FLW 1023 "clock_balance: gate branch groups still early after 12 rounds"
}
utl::info FLW 1019 "clock_balance: $group_buffers buffers in front of gate branch groups"

# GATED BRANCHES
# A buffer goes in front of a gate while its earliest sink is more than
# CW_BALANCE_SKEW before the latest sink of the first round. A gate whose own
# latest sink would then pass that latest by more than half a buffer's delay
# takes none: the lane gate's own tree can spread by more than the limit, and
# it would otherwise take a buffer each round and drag every other gate
# along (latest 1.882 to 2.147 ns in six rounds on the first release 1.4
# build).
set gate_buffers 0
set tree_root [[$block findNet $::env(CW_REGISTER_TREE_NET)] getFirstOutput]
set step [expr {[get_property [get_pins [$tree_root getName]] arrival_max_rise]
                - [get_property [get_pins [[[$tree_root getInst] findITerm A] getName]] arrival_max_rise]}]
set target ""
for {set round 0} {$round < $rounds} {incr round} {
  estimate_parasitics -placement
  set sinks [clock_sinks $block]
  if {$target eq ""} {
    set target 0
    dict for {branch members} $sinks {
      foreach member $members {
        set target [expr {max($target, [rise_arrival [lindex $member 0]])}]
      }
    }
  }
  set latest $target
  set added 0
  dict for {branch members} $sinks {
    if {$branch eq "free"} {
      continue
    }
    set earliest 1e9
    set branch_latest 0
    foreach member $members {
      set arrival [rise_arrival [lindex $member 0]]
      set earliest [expr {min($earliest, $arrival)}]
      set branch_latest [expr {max($branch_latest, $arrival)}]
    }
    if {$latest - $earliest <= $limit} {
      continue
    }
    if {$branch_latest + $step / 2 > $target} {
      continue
    }
    set gate [$block findInst $branch]
    set clock_pin [$gate findITerm CLK]
    lassign [$clock_pin getAvgXY] found x y
    insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [get_pins [$clock_pin getName]] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name [string map {. _} $branch]_balance_buffer -net_name [string map {. _} $branch]_balance
    utl::info FLW 973 "clock_balance: $branch earliest [format %.3f $earliest] ns against [format %.3f $latest] ns, buffer $round added"
    incr added
  }
  incr gate_buffers $added
  if {$added == 0} {
    break
  }
  detailed_placement
}
utl::info FLW 974 "clock_balance: $gate_buffers buffers in front of clock gates"
detailed_placement
estimate_parasitics -placement
