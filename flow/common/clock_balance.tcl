# BRANCH BALANCE
# Registers that the builder hangs straight on a branch buffer arrive one
# stage early (0.11 to 0.15 ns at the slow corner in r4), and the window and
# MAC result gates have no delay buffer ahead of them. A shallow register
# gets a leaf buffer of the tree's cell, the register tree and the gate
# branch groups take buffers at their roots, and each gate takes buffers in
# front of its CLK pin until its latest sink is within one buffer's delay
# below the clock's latest sink. Judged on placement estimates, with the
# clock's wires at CW_BALANCE_CLOCK_RC (below).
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

# CLOCK WIRES
# The flow estimates every clock wire as single-width Metal4
# (LAYER_PARASITICS_FILE). The tree's delay lies in its non-leaf nets, which
# the hook routes on Metal4 and Metal5 at the double width of CW_CLOCK_2W2S,
# so that estimate puts branches with long non-leaf nets (the builder's own
# trees) late against branches whose delay is in stacked buffers (the latch
# words). The balance therefore reads clock wires at CW_BALANCE_CLOCK_RC,
# resistance and capacitance per um, and the flow's estimate is restored at
# the end.
if {![info exists ::env(CW_BALANCE_CLOCK_RC)] || [llength $::env(CW_BALANCE_CLOCK_RC)] != 2} {
  utl::error FLW 1024 "clock_balance: CW_BALANCE_CLOCK_RC must give a resistance and a capacitance per um"
}
if {![info exists ::env(LAYER_PARASITICS_FILE)]} {
  utl::error FLW 1025 "clock_balance: no LAYER_PARASITICS_FILE to restore the flow's wire estimate from"
}
lassign $::env(CW_BALANCE_CLOCK_RC) clock_resistance clock_capacitance
set_wire_rc -clock -resistance $clock_resistance -capacitance $clock_capacitance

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
# group's buffer while the group's latest sink, one buffer's delay later,
# would still be at or before the latest sink that sees the clock's rising
# edge, so that no group passes the registers on no gate. The buffers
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
    if {$latest + $step > $free_latest} {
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
# The target is the clock's latest sink in the first round. Each round, a
# gate takes a buffer in front of its CLK pin where either
#   - its latest sink, one buffer's delay later, is still at or before the
#     target; or
#   - the gate holds the clock's earliest sink, and the skew, read with its
#     branch one buffer's delay later, would be smaller: a gate whose own
#     tree spreads widely (the lane gate) may then pass the target.
# The buffers are legalized and the branches read again. A new buffer whose
# branch now passes both the target and the round's latest sink is taken
# out again, and its gate takes no more, unless the skew is smaller with it
# than it would be with that branch back by the delay that it gained. One buffer's delay is read at the register tree's root,
# but a buffer legalized away from its gate in a dense bank delays more. So
# no gate drags the target after it, and the latest sink moves only where
# the skew falls.
proc branch_spans {sinks} {
  set spans {}
  dict for {branch members} $sinks {
    set earliest 1e9
    set latest -1e9
    foreach member $members {
      set arrival [rise_arrival [lindex $member 0]]
      set earliest [expr {min($earliest, $arrival)}]
      set latest [expr {max($latest, $arrival)}]
    }
    dict set spans $branch [list $earliest $latest]
  }
  return $spans
}

proc clock_span {spans} {
  set earliest 1e9
  set latest -1e9
  dict for {branch span} $spans {
    set earliest [expr {min($earliest, [lindex $span 0])}]
    set latest [expr {max($latest, [lindex $span 1])}]
  }
  return [list $earliest $latest]
}

# Where a gate's CLK pin hangs alone on an inverter (a latch word's gate,
# on the inverted clock), its buffers go in front of the inverter: a
# buffer's input behind the inverter loads it, and one buffer there moved a
# template gate's branch by 0.2 ns.
proc balance_pin {gate} {
  set clock_pin [$gate findITerm CLK]
  set driver [[$clock_pin getNet] getFirstOutput]
  if {$driver ne "NULL" && [string match *_inv_* [[[$driver getInst] getMaster] getName]]
      && [llength [[$clock_pin getNet] getITerms]] == 2} {
    return [[$driver getInst] findITerm A]
  }
  return $clock_pin
}

# Takes a balance buffer out again: its loads go back on its input net.
proc remove_balance_buffer {buffer} {
  set input [[$buffer findITerm A] getNet]
  set output_iterm [$buffer findITerm X]
  set output [$output_iterm getNet]
  foreach iterm [$output getITerms] {
    if {$iterm ne $output_iterm} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}

set gate_buffers 0
set gate_buffers_removed 0
set tree_root [[$block findNet $::env(CW_REGISTER_TREE_NET)] getFirstOutput]
set step [expr {[get_property [get_pins [$tree_root getName]] arrival_max_rise]
                - [get_property [get_pins [[[$tree_root getInst] findITerm A] getName]] arrival_max_rise]}]
set closed {}
estimate_parasitics -placement
set spans [branch_spans [clock_sinks $block]]
set target [lindex [clock_span $spans] 1]
for {set round 0} {$round < $rounds} {incr round} {
  lassign [clock_span $spans] clock_earliest clock_latest
  set skew [expr {$clock_latest - $clock_earliest}]
  set added {}
  dict for {branch span} $spans {
    if {$branch eq "free" || [lsearch -exact $closed $branch] >= 0} {
      continue
    }
    lassign $span earliest latest
    set reason fit
    if {$latest + $step > $target} {
      if {$earliest > $clock_earliest} {
        continue
      }
      set others 1e9
      dict for {other other_span} $spans {
        if {$other ne $branch} {
          set others [expr {min($others, [lindex $other_span 0])}]
        }
      }
      set moved [expr {max($clock_latest, $latest + $step) - min($others, $earliest + $step)}]
      if {$moved >= $skew} {
        continue
      }
      set reason skew
    }
    set clock_pin [balance_pin [$block findInst $branch]]
    lassign [$clock_pin getAvgXY] found x y
    insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [get_pins [$clock_pin getName]] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name [string map {. _} $branch]_balance_buffer -net_name [string map {. _} $branch]_balance
    dict set added $branch [list [[[$clock_pin getNet] getFirstOutput] getInst] $reason]
    utl::info FLW 973 "clock_balance: $branch sinks [format %.3f $earliest] to [format %.3f $latest] ns against [format %.3f $clock_earliest] to [format %.3f $clock_latest] ns, buffer $round added ($reason)"
  }
  if {![dict size $added]} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
  set previous $spans
  set spans [branch_spans [clock_sinks $block]]
  lassign [clock_span $spans] new_earliest new_latest
  set new_skew [expr {$new_latest - $new_earliest}]
  set removed 0
  dict for {branch entry} $added {
    lassign $entry buffer reason
    lassign [dict get $spans $branch] earliest latest
    if {$latest <= max($target, $clock_latest)} {
      continue
    }
    # The skew without this buffer: its branch back by the delay it gained
    set shift [expr {$latest - [lindex [dict get $previous $branch] 1]}]
    set others_earliest 1e9
    set others_latest -1e9
    dict for {other other_span} $spans {
      if {$other ne $branch} {
        set others_earliest [expr {min($others_earliest, [lindex $other_span 0])}]
        set others_latest [expr {max($others_latest, [lindex $other_span 1])}]
      }
    }
    set without [expr {max($others_latest, $latest - $shift) - min($others_earliest, $earliest - $shift)}]
    if {$new_skew < $without} {
      continue
    }
    utl::info FLW 1027 "clock_balance: $branch reached [format %.3f $latest] ns past [format %.3f [expr {max($target, $clock_latest)}]] ns, skew [format %.3f $new_skew] ns with its buffer against [format %.3f $without] ns without, buffer $round taken out, no more buffers"
    remove_balance_buffer $buffer
    lappend closed $branch
    incr removed
  }
  if {$removed} {
    detailed_placement
    estimate_parasitics -placement
    set spans [branch_spans [clock_sinks $block]]
  }
  incr gate_buffers [expr {[dict size $added] - $removed}]
  incr gate_buffers_removed $removed
}
if {$round == $rounds} {
  utl::warn FLW 1026 "clock_balance: gates took buffers in each of $rounds rounds"
}
lassign [clock_span $spans] clock_earliest clock_latest
utl::info FLW 1028 "clock_balance: sinks [format %.3f $clock_earliest] to [format %.3f $clock_latest] ns, skew [format %.3f [expr {$clock_latest - $clock_earliest}]] ns on placement estimates, $gate_buffers_removed buffers taken out again"
utl::info FLW 974 "clock_balance: $gate_buffers buffers in front of clock gates"
detailed_placement
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
