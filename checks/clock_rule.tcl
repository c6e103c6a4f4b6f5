# Usage: CW_CHECK_DB=6_final.odb CW_CHECK_CONFIG=flow/shank_sorter/config.mk \
#        [CW_CLOCK_REPORT=offending.txt] [CW_CLOCK_SPACING_REPORT=spacing.txt] \
#        [CW_ACCESS_UM=2.0] \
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
  if {[$layer getSpacing] <= 0 || [$layer_rule getSpacing] < 2 * [$layer getSpacing]} {
    cannot_run "$rule_name is not of double spacing on $layer_name"
  }
  set double_spacing($layer_name) [expr {2 * [$layer getSpacing]}]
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

# What is left of the box after the access zones of the net's pins (each pin
# box grown by the access reach) are cut away
proc uncovered {box pins grow} {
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
  return $pieces
}

proc covered {box pins grow} {
  return [expr {[llength [uncovered $box $pins $grow]] == 0}]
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
set net_pins {}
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
  dict set net_pins [$net getName] $pins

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

# SPACING
# Every non-leaf shape on Metal4 and Metal5 (segment, via metal and patch) is
# measured against the shapes of every other net on its layer: wires, vias
# and patches of signal and clock nets, special wires, cell and macro pins,
# cell and macro obstructions, ports and fill. The part of a shape inside its
# net's pin access is exempt, as in the width rule. Routing blockages are
# not metal and are left out.
set wire_iterator [odb::dbWirePathItr]
set wire_path [odb::dbWirePath]
set wire_path_shape [odb::dbWirePathShape]
set wire_decoder [odb::dbWireDecoder]

# Metal of a via on the upper layers, relative to its origin
proc via_metal {via} {
  global via_cache upper_layers
  if {![info exists via_cache($via)]} {
    set boxes {}
    foreach box [$via getBoxes] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getName] in $upper_layers} {
        lappend boxes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    set via_cache($via) $boxes
  }
  return $via_cache($via)
}

proc placed_via {via x y kind} {
  set shapes {}
  foreach box [via_metal $via] {
    lassign $box layer x0 y0 x1 y1
    lappend shapes [list $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}] $kind]
  }
  return $shapes
}

# The decoder gives no patch offsets in Tcl, so they are read from the
# wire's opcodes (14 for a patch, then three operands of code 11) and
# matched to the decoder's patches in order.
proc wire_patches {wire} {
  set patches {}
  set count [$wire length]
  for {set index 0} {$index < $count} {incr index} {
    if {([$wire getOpcode $index] & 31) != 14} {
      continue
    }
    set deltas [list [$wire getData $index]]
    foreach next {1 2 3} {
      if {$index + $next >= $count || ([$wire getOpcode [expr {$index + $next}]] & 31) != 11} {
        error "patch at opcode $index of net [[$wire getNet] getName] has no four operands"
      }
      lappend deltas [$wire getData [expr {$index + $next}]]
    }
    lappend patches $deltas
    incr index 3
  }
  return $patches
}

proc upper_wire_shapes {wire} {
  global upper_layers wire_iterator wire_path wire_path_shape wire_decoder
  set shapes {}
  $wire_iterator begin $wire
  while {[$wire_iterator getNextPath $wire_path]} {
    while {[$wire_iterator getNextShape $wire_path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $wire_path_shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        if {[llength [via_metal $via]] > 0} {
          set point [odb::dbWirePathShape_point_get $wire_path_shape]
          lappend shapes {*}[placed_via $via [$point getX] [$point getY] via]
        }
      } else {
        set layer [[$shape getTechLayer] getName]
        if {$layer in $upper_layers} {
          lappend shapes [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] segment]
        }
      }
    }
  }

  $wire_decoder begin $wire
  set layer ""
  set point {}
  set patches ""
  set patch 0
  while {1} {
    set opcode [$wire_decoder next]
    if {$opcode == $::odb::dbWireDecoder_END_DECODE} {
      break
    } elseif {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
      set layer [$wire_decoder getLayer]
    } elseif {$opcode == $::odb::dbWireDecoder_POINT} {
      set point [lrange [$wire_decoder getPoint] 0 1]
    } elseif {$opcode == $::odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$wire_decoder getPoint_ext] 0 1]
    } elseif {$opcode in [list $::odb::dbWireDecoder_TECH_VIA $::odb::dbWireDecoder_VIA]} {
      set via [expr {$opcode == $::odb::dbWireDecoder_TECH_VIA ? [$wire_decoder getTechVia] : [$wire_decoder getVia]}]
      set layer [expr {$layer eq [$via getBottomLayer] ? [$via getTopLayer] : [$via getBottomLayer]}]
    } elseif {$opcode == $::odb::dbWireDecoder_RECT} {
      if {$patches eq ""} {
        set patches [wire_patches $wire]
      }
      if {$patch >= [llength $patches]} {
        error "net [[$wire getNet] getName] has more patches than patch opcodes"
      }
      lassign [lindex $patches $patch] dx0 dy0 dx1 dy1
      incr patch
      if {[$layer getName] in $upper_layers} {
        lassign $point x y
        lappend shapes [list [$layer getName] [expr {$x + min($dx0, $dx1)}] [expr {$y + min($dy0, $dy1)}] \
          [expr {$x + max($dx0, $dx1)}] [expr {$y + max($dy0, $dy1)}] patch]
      }
    }
  }
  if {$patches ne "" && $patch != [llength $patches]} {
    error "net [[$wire getNet] getName] has [llength $patches] patch opcodes but $patch patches"
  }
  return $shapes
}

proc upper_special_shapes {net} {
  global upper_layers
  set shapes {}
  foreach special_wire [$net getSWires] {
    foreach box [$special_wire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        lassign [$box getViaXY] x y
        lappend shapes {*}[placed_via $via $x $y "special via"]
      } elseif {[[$box getTechLayer] getName] in $upper_layers} {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] "special wire"]
      }
    }
  }
  return $shapes
}

# Pin and obstruction shapes of a master on the upper layers; the pin's name
# is empty for an obstruction
proc master_shapes {master} {
  global master_cache upper_layers
  set name [$master getName]
  if {[info exists master_cache($name)]} {
    return $master_cache($name)
  }
  set boxes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend boxes [list [$mterm getName] $box]
      }
    }
  }
  foreach box [$master getObstructions] {
    lappend boxes [list {} $box]
  }
  set shapes {}
  foreach entry $boxes {
    lassign $entry pin box
    if {[$box isVia]} {
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      lassign [$box getViaXY] x y
      foreach shape [placed_via $via $x $y {}] {
        lappend shapes [list {*}[lrange $shape 0 4] $pin]
      }
    } elseif {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] in $upper_layers} {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $pin]
    }
  }
  set master_cache($name) $shapes
  return $shapes
}

# A master's box in the design, as dbTransform places it
proc placed_box {orient offset x0 y0 x1 y1} {
  lassign $offset dx dy
  switch $orient {
    R0 {set box [list $x0 $y0 $x1 $y1]}
    R90 {set box [list [expr {-$y1}] $x0 [expr {-$y0}] $x1]}
    R180 {set box [list [expr {-$x1}] [expr {-$y1}] [expr {-$x0}] [expr {-$y0}]]}
    R270 {set box [list $y0 [expr {-$x1}] $y1 [expr {-$x0}]]}
    MY {set box [list [expr {-$x1}] $y0 [expr {-$x0}] $y1]}
    MYR90 {set box [list [expr {-$y1}] [expr {-$x1}] [expr {-$y0}] [expr {-$x0}]]}
    MX {set box [list $x0 [expr {-$y1}] $x1 [expr {-$y0}]]}
    MXR90 {set box [list $y0 $x0 $y1 $x1]}
    default {error "unknown orientation $orient"}
  }
  lassign $box x0 y0 x1 y1
  return [list [expr {$x0 + $dx}] [expr {$y0 + $dy}] [expr {$x1 + $dx}] [expr {$y1 + $dy}]]
}

proc measure {layer x0 y0 x1 y1 net owner} {
  global grid cell shape_net shape_box shape_pieces nearest nearest_outside far other_shapes
  incr other_shapes($layer)
  set i1 [expr {$x1 / $cell}]
  set j0 [expr {$y0 / $cell}]
  set j1 [expr {$y1 / $cell}]
  for {set i [expr {$x0 / $cell}]} {$i <= $i1} {incr i} {
    for {set j $j0} {$j <= $j1} {incr j} {
      if {![info exists grid($layer,$i,$j)]} {
        continue
      }
      foreach id $grid($layer,$i,$j) {
        if {$shape_net($id) eq $net} {
          continue
        }
        lassign $shape_box($id) a0 b0 a1 b1
        set dx [expr {max(0, $a0 - $x1, $x0 - $a1)}]
        set dy [expr {max(0, $b0 - $y1, $y0 - $b1)}]
        set gap [expr {$dx * $dx + $dy * $dy}]
        if {$gap >= $far($layer)} {
          continue
        }
        if {$gap < [lindex $nearest($id) 0]} {
          set nearest($id) [list $gap $owner]
        }
        foreach piece $shape_pieces($id) {
          lassign $piece a0 b0 a1 b1
          set dx [expr {max(0, $a0 - $x1, $x0 - $a1)}]
          set dy [expr {max(0, $b0 - $y1, $y0 - $b1)}]
          set gap [expr {$dx * $dx + $dy * $dy}]
          if {$gap < [lindex $nearest_outside($id) 0]} {
            set nearest_outside($id) [list $gap $owner]
          }
        }
      }
    }
  }
}

# openroad exits with 1 on a Tcl error, as on a miss, so an error here is
# turned into a failure to run
if {[catch {
  # Distances are measured up to twice the rule's spacing, on a grid of 10 um
  # cells that holds each non-leaf shape grown by that reach
  set cell [expr {10 * $dbu}]
  foreach layer_name $upper_layers {
    set limit($layer_name) [expr {$double_spacing($layer_name) * $double_spacing($layer_name)}]
    set search_reach($layer_name) [expr {2 * $double_spacing($layer_name)}]
    set far($layer_name) [expr {$search_reach($layer_name) * $search_reach($layer_name)}]
    set other_shapes($layer_name) 0
  }
  set spacing_start [clock milliseconds]
  set non_leaf_names {}
  foreach net $non_leaf {
    dict set non_leaf_names [$net getName] 1
  }

  # Non-leaf shapes
  set shape_count 0
  foreach net $non_leaf {
    set name [$net getName]
    set shapes [upper_special_shapes $net]
    if {[$net getWire] ne "NULL"} {
      lappend shapes {*}[upper_wire_shapes [$net getWire]]
    }
    set pins [expr {[dict exists $net_pins $name] ? [dict get $net_pins $name] : {}}]
    foreach shape $shapes {
      lassign $shape layer x0 y0 x1 y1 kind
      set id [incr shape_count]
      set shape_net($id) $name
      set shape_layer($id) $layer
      set shape_kind($id) $kind
      set shape_box($id) [list $x0 $y0 $x1 $y1]
      set shape_pieces($id) [uncovered $shape_box($id) $pins $access]
      set nearest($id) [list $far($layer) {}]
      set nearest_outside($id) [list $far($layer) {}]
      set grow $search_reach($layer)
      for {set i [expr {($x0 - $grow) / $cell}]} {$i <= ($x1 + $grow) / $cell} {incr i} {
        for {set j [expr {($y0 - $grow) / $cell}]} {$j <= ($y1 + $grow) / $cell} {incr j} {
          lappend grid($layer,$i,$j) $id
        }
      }
    }
  }
  if {$shape_count == 0} {
    cannot_run "no non-leaf shape on [join $upper_layers { or }]"
  }

  # Wires of every net
  foreach net [$block getNets] {
    set name [$net getName]
    set owner [list [expr {[dict exists $non_leaf_names $name] ? "non-leaf net" : [$net isSpecial] ? "special net" : "net"}] $name]
    set shapes [upper_special_shapes $net]
    if {[$net getWire] ne "NULL"} {
      lappend shapes {*}[upper_wire_shapes [$net getWire]]
    }
    foreach shape $shapes {
      measure {*}[lrange $shape 0 4] $name $owner
    }
  }

  # Pins and obstructions of cells and macros
  foreach inst [$block getInsts] {
    set shapes [master_shapes [$inst getMaster]]
    if {[llength $shapes] == 0} {
      continue
    }
    set transform [$inst getTransform]
    set orient [$transform getOrient]
    set offset [$transform getOffset]
    set master [$inst getMaster]
    set outline [$inst getBBox]
    if {[placed_box $orient $offset 0 0 [$master getWidth] [$master getHeight]] ne \
        [list [$outline xMin] [$outline yMin] [$outline xMax] [$outline yMax]]} {
      error "[$inst getName] is not placed where its transform puts it"
    }
    foreach shape $shapes {
      lassign $shape layer x0 y0 x1 y1 pin
      set box [placed_box $orient $offset $x0 $y0 $x1 $y1]
      if {$pin eq ""} {
        measure $layer {*}$box {} [list obstruction "[$inst getName] ([$master getName])"]
      } else {
        set iterm [$inst findITerm $pin]
        set net [expr {$iterm eq "NULL" || [$iterm getNet] eq "NULL" ? {} : [[$iterm getNet] getName]}]
        measure $layer {*}$box $net [list pin "[$inst getName]/$pin"]
      }
    }
  }

  # Ports and fill
  foreach bterm [$block getBTerms] {
    set net [expr {[$bterm getNet] eq "NULL" ? {} : [[$bterm getNet] getName]}]
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getName] in $upper_layers} {
          measure [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $net [list port [$bterm getName]]
        }
      }
    }
  }
  foreach fill [$block getFills] {
    set layer [[$fill getTechLayer] getName]
    if {$layer in $upper_layers} {
      set box [$fill getRect]
      measure $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] {} [list fill $layer]
    }
  }
  set other_count 0
  foreach layer_name $upper_layers {
    incr other_count $other_shapes($layer_name)
  }
  if {$other_count == 0} {
    cannot_run "no shape of another net on [join $upper_layers { or }]"
  }
  set spacing_seconds [expr {([clock milliseconds] - $spacing_start) / 1000.0}]
} message]} {
  cannot_run "spacing: $message"
}

# Shapes below double spacing, outside pin access and at it
set crowded {}
set crowded_nets {}
set access_close {}
foreach layer_name $upper_layers {
  set layer_shapes($layer_name) 0
  set layer_crowded($layer_name) 0
  set layer_crowded_nets($layer_name) {}
  set layer_access($layer_name) 0
  set smallest($layer_name) ""
  set smallest_access($layer_name) ""
}
for {set id 1} {$id <= $shape_count} {incr id} {
  set layer $shape_layer($id)
  incr layer_shapes($layer)
  lassign $nearest_outside($id) gap owner
  if {$owner ne "" && ($smallest($layer) eq "" || $gap < $smallest($layer))} {
    set smallest($layer) $gap
  }
  lassign $shape_box($id) x0 y0
  set place [format "(%.2f, %.2f)" [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}]]
  if {$gap < $limit($layer)} {
    incr layer_crowded($layer)
    dict set layer_crowded_nets($layer) $shape_net($id) 1
    dict set crowded_nets $shape_net($id) 1
    lappend crowded [list $shape_net($id) "$layer $shape_kind($id)" [expr {sqrt($gap) / $dbu}] $place $owner]
    continue
  }
  lassign $nearest($id) gap owner
  if {$gap < $limit($layer)} {
    incr layer_access($layer)
    if {$smallest_access($layer) eq "" || $gap < $smallest_access($layer)} {
      set smallest_access($layer) $gap
    }
    lappend access_close [list $shape_net($id) "$layer $shape_kind($id)" [expr {sqrt($gap) / $dbu}] $place $owner]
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
proc microns {gap} {
  global dbu
  return [format "%.3f um" [expr {sqrt($gap) / $dbu}]]
}
set limits {}
foreach layer_name $upper_layers {
  lappend limits [format "%s %.2f um" $layer_name [expr {double($double_spacing($layer_name)) / $dbu}]]
}
puts [format "clock_rule: spacing against twice the technology's spacing (%s), each measured up to twice its limit, %d non-leaf shapes against %d shapes of other nets, special nets, pins, obstructions, ports and fill in %.0f s" \
  [join $limits {, }] $shape_count $other_count $spacing_seconds]
foreach layer_name $upper_layers {
  set reach_text [format "none within %.2f um" [expr {double($search_reach($layer_name)) / $dbu}]]
  puts [format "clock_rule: spacing %s, %d non-leaf shapes against %d others, %d shapes on %d nets below %.2f um outside pin access, smallest %s; %d shapes below it only at pin access, smallest %s" \
    $layer_name $layer_shapes($layer_name) $other_shapes($layer_name) $layer_crowded($layer_name) \
    [dict size $layer_crowded_nets($layer_name)] [expr {double($double_spacing($layer_name)) / $dbu}] \
    [expr {$smallest($layer_name) eq "" ? $reach_text : [microns $smallest($layer_name)]}] \
    $layer_access($layer_name) \
    [expr {$smallest_access($layer_name) eq "" ? "none" : [microns $smallest_access($layer_name)]}]]
}
if {[llength $crowded] == 0} {
  pass "every non-leaf shape on [join $upper_layers { and }] at double spacing outside pin access"
} else {
  miss "[llength $crowded] shapes on [dict size $crowded_nets] non-leaf nets below double spacing outside pin access"
  set by_label {}
  foreach entry $crowded {
    lassign $entry name label distance place owner
    set key "[lindex $label 0] to [lindex $owner 0]"
    dict update by_label $key totals {
      if {![info exists totals]} {
        set totals [list 0 $distance]
      }
      lassign $totals count least
      set totals [list [incr count] [expr {min($least, $distance)}]]
    }
  }
  foreach key [lsort [dict keys $by_label]] {
    lassign [dict get $by_label $key] count least
    puts [format "        %-34s %6d %10.3f um smallest" $key $count $least]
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
if {[info exists ::env(CW_CLOCK_SPACING_REPORT)]} {
  set report [open $::env(CW_CLOCK_SPACING_REPORT) w]
  foreach entry [lsort -index 0 $crowded] {
    lassign $entry name label distance place owner
    puts $report [format "%-48s %-22s %7.3f um at %-22s from %s" $name $label $distance $place [join $owner " "]]
  }
  foreach entry [lsort -index 0 $access_close] {
    lassign $entry name label distance place owner
    puts $report [format "%-48s %-22s %7.3f um at %-22s from %s, at pin access" $name $label $distance $place [join $owner " "]]
  }
  close $report
  puts "clock_rule: shapes below double spacing listed in $::env(CW_CLOCK_SPACING_REPORT)"
}

puts [format "clock_rule: %.0f s" [expr {([clock milliseconds] - $start) / 1000.0}]]
set figures [format "%d non-leaf nets, %d offending shapes on %d of them, %d without the rule, %d unrouted, %d shapes below double spacing on %d of them" \
  [llength $non_leaf] [llength $offending] [dict size $bad_nets] [llength $no_rule] [llength $unrouted] \
  [llength $crowded] [dict size $crowded_nets]]
if {$misses > 0} {
  puts "clock_rule: FAIL, $figures"
  exit 1
}
puts "clock_rule: PASS, $figures"
exit 0
