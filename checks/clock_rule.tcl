# Usage: CW_CHECK_DB=6_final.odb CW_CHECK_CONFIG=flow/shank_sorter/config.mk \
#        [CW_CLOCK_REPORT=offending.txt] [CW_ACCESS_UM=2.0] \
#        openroad -no_init -exit checks/clock_rule.tcl
# Exits 1 on any miss and 2 when it cannot run.

set misses 0
proc miss {text} {
  global misses
  puts "MISS: $text"
  incr misses
}
proc pass {text} {
  puts "ok:   $text"
}
proc cannot_run {text} {
  puts "clock_rule: FAIL, cannot run: $text"
  exit 2
}

foreach name {CW_CHECK_DB CW_CHECK_CONFIG} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    cannot_run "$name must name an existing file"
  }
}
# Every point of a lower-layer shape must lie within this reach of a pin of
# its own net:
# the via stack over the pin and a Metal3 jog across the three 0.48 um
# Metal4 tracks that a double-width wire with its spacing takes, 1.44 um,
# rounded to 1.5 um (specification, Clock routing).
set access_um [expr {[info exists ::env(CW_ACCESS_UM)] ? $::env(CW_ACCESS_UM) : 1.5}]
set rule_name CW_CLOCK_2W2S
set upper_layers {Metal4 Metal5}

# FLOW SETTINGS
set settings {}
set channel [open $::env(CW_CHECK_CONFIG) r]
set text [string map {"\\\n" " "} [read $channel]]
close $channel
foreach line [split $text "\n"] {
  if {[regexp {^\s*(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name [regsub -all {\s+} $value " "]
  }
}
if {![dict exists $settings CW_CLOCK_PORTS]} {
  cannot_run "CW_CLOCK_PORTS is not set in $::env(CW_CHECK_CONFIG)"
}
set clock_ports [dict get $settings CW_CLOCK_PORTS]
set through [expr {[dict exists $settings CW_CLOCK_THROUGH] ? [dict get $settings CW_CLOCK_THROUGH] : {}}]

set start [clock milliseconds]
if {[catch {read_db $::env(CW_CHECK_DB)} message]} {
  cannot_run $message
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set access [expr {round($access_um * $dbu)}]

set rule [$tech findNonDefaultRule $rule_name]
if {$rule eq "NULL"} {
  cannot_run "the technology has no $rule_name rule"
}
foreach layer_name $upper_layers {
  set layer [$tech findLayer $layer_name]
  set layer_rule [$rule getLayerRule $layer]
  if {$layer_rule eq "NULL" || [$layer_rule getWidth] < 2 * [$layer getWidth]} {
    cannot_run "$rule_name is not of double width on $layer_name"
  }
  set double_width($layer_name) [expr {2 * [$layer getWidth]}]
}

# NON-LEAF NETS
# The same walk as the flow's clock hook: from each clock port through
# buffers, inverters, delay cells and clock gates. A net with no other
# input on it is non-leaf. Antenna cells and hardened partitions
# (CW_CLOCK_THROUGH) are no sinks, since the tree goes on past them.
proc tree_cell {master} {
  return [regexp {^sg13g2_(buf|inv|clkbuf|clkinv|dlygate\w*|s?lgcp)_} $master]
}

set pending {}
foreach port $clock_ports {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    cannot_run "clock port $port is missing or unconnected"
  }
  lappend pending [$bterm getNet]
}
set seen {}
set non_leaf {}
set leaf_count 0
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
    set master [[$iterm getInst] getMaster]
    if {[$master getName] in $through || [$master getType] eq "CORE_ANTENNACELL"} {
      continue
    }
    if {[tree_cell [$master getName]]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    } else {
      incr sinks
    }
  }
  if {$sinks == 0} {
    lappend non_leaf $net
  } else {
    incr leaf_count
  }
}
if {[llength $non_leaf] == 0} {
  cannot_run "no non-leaf clock net found from $clock_ports"
}

# WIRE SHAPES
# Segments and vias come from the path iterator, with the widths that the
# router gave them. Patches (RECT) are skipped there, so a second pass with
# the decoder places each one at the point it hangs from.
proc wire_shapes {wire} {
  set shapes {}
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lappend shapes [list via [[$via getBottomLayer] getName] [[$via getTopLayer] getName] $box]
      } else {
        lappend shapes [list segment [[$shape getTechLayer] getName] {} $box]
      }
    }
  }

  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set point {}
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $::odb::dbWireDecoder_END_DECODE} {
      break
    } elseif {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
      set layer [$decoder getLayer]
    } elseif {$opcode == $::odb::dbWireDecoder_POINT} {
      set point [lrange [$decoder getPoint] 0 1]
    } elseif {$opcode == $::odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint_ext] 0 1]
    } elseif {$opcode in [list $::odb::dbWireDecoder_TECH_VIA $::odb::dbWireDecoder_VIA]} {
      set via [expr {$opcode == $::odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
      set layer [expr {$layer eq [$via getBottomLayer] ? [$via getTopLayer] : [$via getBottomLayer]}]
    } elseif {$opcode == $::odb::dbWireDecoder_RECT} {
      lassign $point x y
      lappend shapes [list patch [$layer getName] {} [list $x $y $x $y]]
    }
  }
  return $shapes
}

# Whether the access zones of the net's pins (each pin box grown by the
# access reach) together cover the box: what is left of it after each zone
# is cut away must be nothing
proc covered {box pins grow} {
  set pieces [list $box]
  foreach pin $pins {
    lassign $pin px0 py0 px1 py1
    set zx0 [expr {$px0 - $grow}]
    set zy0 [expr {$py0 - $grow}]
    set zx1 [expr {$px1 + $grow}]
    set zy1 [expr {$py1 + $grow}]
    set next {}
    foreach piece $pieces {
      lassign $piece x0 y0 x1 y1
      if {$x1 <= $zx0 || $x0 >= $zx1 || $y1 <= $zy0 || $y0 >= $zy1} {
        lappend next $piece
        continue
      }
      if {$x0 < $zx0} {
        lappend next [list $x0 $y0 $zx0 $y1]
      }
      if {$x1 > $zx1} {
        lappend next [list $zx1 $y0 $x1 $y1]
      }
      set cx0 [expr {max($x0, $zx0)}]
      set cx1 [expr {min($x1, $zx1)}]
      if {$y0 < $zy0} {
        lappend next [list $cx0 $y0 $cx1 $zy0]
      }
      if {$y1 > $zy1} {
        lappend next [list $cx0 $zy1 $cx1 $y1]
      }
    }
    set pieces $next
  }
  return [expr {[llength $pieces] == 0}]
}

# How far a shape reaches beyond the nearest pin box of its net
proc pin_reach {box pins} {
  lassign $box x0 y0 x1 y1
  set best ""
  foreach pin $pins {
    lassign $pin px0 py0 px1 py1
    set reach [expr {max(0, $px0 - $x0, $x1 - $px1, $py0 - $y0, $y1 - $py1)}]
    if {$best eq "" || $reach < $best} {
      set best $reach
    }
  }
  return $best
}

# SEGMENTS
set segments 0
set layer_length {}
set vias 0
set access_shapes 0
set bad_nets {}
set offending {}
set no_rule {}
set unrouted {}
foreach net $non_leaf {
  if {[$net getNonDefaultRule] eq "NULL" || [[$net getNonDefaultRule] getName] ne $rule_name} {
    lappend no_rule [$net getName]
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    lappend unrouted [$net getName]
    continue
  }
  set pins {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  foreach shape [wire_shapes $wire] {
    lassign $shape kind layer top box
    lassign $box x0 y0 x1 y1
    set width [expr {min($x1 - $x0, $y1 - $y0)}]
    set length [expr {max($x1 - $x0, $y1 - $y0)}]
    if {$kind eq "segment"} {
      incr segments
      dict incr layer_length $layer $length
      if {$layer in $upper_layers && $width >= $double_width($layer)} {
        continue
      }
    } elseif {$kind eq "via"} {
      incr vias
      if {$layer in $upper_layers && $top in $upper_layers} {
        continue
      }
    } elseif {$layer in $upper_layers} {
      continue
    }
    set reach [pin_reach $box $pins]
    if {$reach ne "" && [covered $box $pins $access]} {
      incr access_shapes
      continue
    }
    set label [expr {$kind eq "via" ? "$layer-$top via" : "$layer $kind"}]
    if {$kind eq "segment" && $layer in $upper_layers} {
      set label "$layer segment [format %.2f [expr {double($width) / $dbu}]] um wide"
    }
    if {$kind eq "via"} {
      set length 0
    }
    lappend offending [list [$net getName] $label [expr {double($length) / $dbu}] \
      [format "(%.2f, %.2f)" [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}]] \
      [expr {$reach eq "" ? "no pin" : [format "%.2f um" [expr {double($reach) / $dbu}]]}]]
    dict set bad_nets [$net getName] 1
  }
}

# REPORT
puts [format "clock_rule: %d non-leaf and %d leaf clock nets from %s, %d segments and %d vias on non-leaf nets, %d shapes at pin access (within %.2f um)" \
  [llength $non_leaf] $leaf_count $clock_ports $segments $vias $access_shapes $access_um]
set lengths {}
foreach layer [lsort [dict keys $layer_length]] {
  lappend lengths [format "%s %.1f um" $layer [expr {double([dict get $layer_length $layer]) / $dbu}]]
}
puts "clock_rule: non-leaf segment length [join $lengths {, }]"
if {[llength $no_rule] == 0} {
  pass "every non-leaf net carries $rule_name"
} else {
  miss "[llength $no_rule] non-leaf nets without $rule_name: [lrange $no_rule 0 9]"
}
if {[llength $unrouted] == 0} {
  pass "every non-leaf net is routed"
} else {
  miss "[llength $unrouted] non-leaf nets have no routed wire: [lrange $unrouted 0 9]"
}

set by_label {}
foreach entry $offending {
  lassign $entry name label length
  dict update by_label $label totals {
    if {![info exists totals]} {
      set totals {0 0.0}
    }
    lassign $totals count sum
    set totals [list [incr count] [expr {$sum + $length}]]
  }
}
if {[llength $offending] == 0} {
  pass "every non-leaf segment on [join $upper_layers { or }] at double width, lower layers only at pin access"
} else {
  miss "[llength $offending] shapes on [dict size $bad_nets] non-leaf nets break the rule"
  foreach label [lsort [dict keys $by_label]] {
    lassign [dict get $by_label $label] count sum
    if {[string match "* via" $label] || [string match "* patch" $label]} {
      puts [format "        %-34s %6d" $label $count]
    } else {
      puts [format "        %-34s %6d %10.1f um" $label $count $sum]
    }
  }
}
if {[info exists ::env(CW_CLOCK_REPORT)]} {
  set report [open $::env(CW_CLOCK_REPORT) w]
  foreach entry [lsort -index 0 $offending] {
    lassign $entry name label length place reach
    puts $report [format "%-48s %-34s %9.2f um at %-22s reach %s" $name $label $length $place $reach]
  }
  close $report
  puts "clock_rule: offending shapes listed in $::env(CW_CLOCK_REPORT)"
}

puts [format "clock_rule: %.0f s" [expr {([clock milliseconds] - $start) / 1000.0}]]
set figures [format "%d non-leaf nets, %d offending shapes on %d of them, %d without the rule, %d unrouted" \
  [llength $non_leaf] [llength $offending] [dict size $bad_nets] [llength $no_rule] [llength $unrouted]]
if {$misses > 0} {
  puts "clock_rule: FAIL, $figures"
  exit 1
}
puts "clock_rule: PASS, $figures"
exit 0
