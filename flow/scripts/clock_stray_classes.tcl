# Usage: CW_CLASS_DB=6_final.odb CW_CLASS_GRT=5_1_grt.odb \
#        CW_CLASS_STRAYS=offending.txt CW_CLASS_CONFIG=flow/shank_sorter/config.mk \
#        CW_CLASS_OUT=classes.txt [CW_CLASS_LIST=strays.txt] \
#        openroad -no_init -threads 1 -exit flow/scripts/clock_stray_classes.tcl
# CW_CLASS_STRAYS is the offending list of checks/clock_rule.tcl for the same
# database. Exits 2 when it cannot run.

proc cannot_run {text} {
  puts "clock_stray_classes: FAIL, cannot run: $text"
  exit 2
}

# INPUTS
foreach name {CW_CLASS_DB CW_CLASS_GRT CW_CLASS_STRAYS CW_CLASS_CONFIG} {
  if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
    cannot_run "$name must name an existing file"
  }
}
if {![info exists ::env(CW_CLASS_OUT)] || ![file isdirectory [file dirname $::env(CW_CLASS_OUT)]]} {
  cannot_run "CW_CLASS_OUT must name a file in an existing folder"
}
set list_file [expr {[info exists ::env(CW_CLASS_LIST)] ? $::env(CW_CLASS_LIST)
                     : "[file rootname $::env(CW_CLASS_OUT)]_strays.txt"}]
set start [clock milliseconds]
set access_um 1.5  ;# pin access reach of the clock routing rule
set lower_layers {Metal1 Metal2 Metal3}

# FLOW SETTINGS
set channel [open $::env(CW_CLASS_CONFIG) r]
set config [string map {"\\\n" " "} [read $channel]]
close $channel
proc setting {config name} {
  if {![regexp -line "^\\s*(?:export\\s+)?$name\\s*\[:?\]?=(.*)$" $config -> value]} {
    return ""
  }
  return [string trim [regsub -all {\s+} $value " "]]
}
set clock_ports [setting $config CW_CLOCK_PORTS]
if {$clock_ports eq ""} {
  cannot_run "CW_CLOCK_PORTS is not set in $::env(CW_CLASS_CONFIG)"
}
set through [setting $config CW_CLOCK_THROUGH]

# STRAY LIST
set strays {}
set channel [open $::env(CW_CLASS_STRAYS) r]
set number 0
while {[gets $channel line] >= 0} {
  incr number
  if {[string trim $line] eq ""} {
    continue
  }
  if {![regexp {^(\S+)\s+(\S.*?)\s+([0-9.]+) um at \((-?[0-9.]+), (-?[0-9.]+)\)\s+reach (no pin|[0-9.]+ um)\s*$} \
          $line -> net_name label length x y reach]
      || ![regexp {^(\w+)(?:-(\w+))? (segment|via|patch)(?: [0-9.]+ um wide)?$} $label -> layer top kind]} {
    close $channel
    cannot_run "line $number of $::env(CW_CLASS_STRAYS) not understood: $line"
  }
  lappend strays [dict create net $net_name label $label kind $kind layer $layer top $top \
    length $length x $x y $y reach $reach]
}
close $channel
if {[llength $strays] == 0} {
  cannot_run "$::env(CW_CLASS_STRAYS) lists no stray shape"
}

# DATABASES
# The global route is read into a database of its own beside the final one.
if {[catch {read_db $::env(CW_CLASS_DB)} message]} {
  cannot_run $message
}
set route_db [odb::dbDatabase_create]
if {[catch {odb::read_db $route_db $::env(CW_CLASS_GRT)} message]} {
  cannot_run $message
}
set block [ord::get_db_block]
set route_block [[$route_db getChip] getBlock]
if {[$route_block getName] ne [$block getName]} {
  cannot_run "$::env(CW_CLASS_GRT) holds [$route_block getName], not [$block getName]"
}
set grid [$route_block getGCellGrid]
if {$grid eq "NULL"} {
  cannot_run "$::env(CW_CLASS_GRT) has no gcell grid"
}
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set access [expr {round($access_um * $dbu)}]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set metal4 [$tech findLayer Metal4]
set tracks [[$block findTrackGrid $metal4] getGridX]
set half_width [expr {[$metal4 getWidth] / 2}]

# TREE
set non_leaf {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] eq "CW_CLOCK_2W2S"} {
    dict set non_leaf [$net getName] $net
  }
}
if {[dict size $non_leaf] == 0} {
  cannot_run "no net carries CW_CLOCK_2W2S in $::env(CW_CLASS_DB)"
}

proc cell_type {inst through} {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  foreach {pattern type} {
    *_port_buffer* "port buffer" *_split_buffer* "split buffer" *_far_buffer* "far buffer"
    *_clock_balance* "partition balance buffer" *_balance_buffer* "gate balance buffer"
    *_leaf_buffer* "leaf balance buffer" *_clock_buffer "SRAM clock buffer"
    clkbuf_leaf_* "cluster buffer" delaybuf_* "delay buffer" clkload* "dummy load"
    clkbuf_* "tree buffer" wire* "repair buffer" max_length* "repair buffer"
  } {
    if {[string match $pattern $name]} {
      return $type
    }
  }
  if {[string match *lgcp* $master]} {
    return "clock gate"
  } elseif {$master in $through} {
    return partition
  } elseif {[string match RM_* $master]} {
    return SRAM
  } elseif {[string match *antenna* $master]} {
    return antenna
  }
  return $master
}

proc tree_master {master} {
  return [regexp {^sg13g2_(s?lgcp|buf|clkbuf|inv|clkinv|dlygate\w*)_\d+$} $master]
}

proc drives_sram {inst depth} {
  set output [$inst findITerm X]
  if {$output eq "NULL" || [$output getNet] eq "NULL" || $depth > 2} {
    return 0
  }
  foreach iterm [[$output getNet] getITerms] {
    set load [$iterm getInst]
    if {[string match RM_* [[$load getMaster] getName]]
        || ([$iterm isInputSignal] && [drives_sram $load [expr {$depth + 1}]])} {
      return 1
    }
  }
  return 0
}

# Nets from the clock ports to the partition clock pins
set partition_path {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $through} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    while {$net ne "NULL" && [dict exists $non_leaf [$net getName]] && ![dict exists $partition_path [$net getName]]} {
      dict set partition_path [$net getName] 1
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set input [[$driver getInst] findITerm A]
      set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    }
  }
}

set class_rules {
  "port buffer"        "net on a clock port, or driven by a *_port_buffer cell"
  "partition pin"      "net into a CW_CLOCK_THROUGH clock pin (*_far nets there), or *_clock_balance net or cell"
  "partition trunk"    "any other net on the way from a clock port to a CW_CLOCK_THROUGH clock pin"
  "fanout split"       "net named *_splitN, driven by a *_split_buffer cell, or driving one"
  "SRAM leaf"          "net driving a *_clock_buffer cell that clocks an SRAM, or driven by one"
  "distant load"       "net named *_farN or driven by a *_far_buffer cell, not into a partition"
  "branch balance"     "net named *_balanceN or *_leafN, or driven by a *_balance_buffer or *_leaf_buffer cell"
  "clock-gate input"   "net driving the CLK pin of an *lgcp* cell"
  "cluster level"      "net driving a clkbuf_leaf_* cell, or a tree cell whose output net is leaf"
  "root and trunk"     "net driven by a builder cell (clkbuf_*, delaybuf_*, wire*, max_length*) or a clock gate, driving only tree cells of non-leaf nets"
  "other"              "none of the above"
}

proc net_class {net} {
  global non_leaf through partition_path clock_ports
  set name [$net getName]
  set driver [$net getFirstOutput]
  set driver_type [expr {$driver eq "NULL" ? "" : [cell_type [$driver getInst] $through]}]
  set driver_name [expr {$driver eq "NULL" ? "" : [[$driver getInst] getName]}]
  set load_types {}
  set into_partition 0
  set to_sram 0
  set gate_clock 0
  set leaf_output 0
  set all_tree 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set type [cell_type $inst $through]
    dict set load_types $type 1
    if {$type eq "partition"} {
      set into_partition 1
    } elseif {$type eq "SRAM clock buffer" && [drives_sram $inst 0]} {
      set to_sram 1
    } elseif {$type eq "clock gate" && [[$iterm getMTerm] getName] eq "CLK"} {
      set gate_clock 1
    }
    if {$type in {antenna "dummy load"}} {
      continue
    }
    if {![tree_master [[$inst getMaster] getName]]} {
      set all_tree 0
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL" && ![dict exists $non_leaf [[$output getNet] getName]]} {
        set leaf_output 1
      }
    }
  }
  set on_port 0
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] in $clock_ports} {
      set on_port 1
    }
  }

  if {$on_port || $driver_type eq "port buffer"} {
    return "port buffer"
  } elseif {$into_partition || [string match *_clock_balance* $name] || $driver_type eq "partition balance buffer"} {
    return "partition pin"
  } elseif {[dict exists $partition_path $name]} {
    return "partition trunk"
  } elseif {[regexp {_split\d+$} $name] || $driver_type eq "split buffer" || [dict exists $load_types "split buffer"]} {
    return "fanout split"
  } elseif {$to_sram || $driver_type eq "SRAM clock buffer"} {
    return "SRAM leaf"
  } elseif {[regexp {_far\d+$} $name] || $driver_type eq "far buffer"} {
    return "distant load"
  } elseif {[regexp {_(balance|leaf)\d+$} $name] || $driver_type in {"gate balance buffer" "leaf balance buffer"}} {
    return "branch balance"
  } elseif {$gate_clock} {
    return "clock-gate input"
  } elseif {[dict exists $load_types "cluster buffer"] || $leaf_output} {
    return "cluster level"
  } elseif {$all_tree && ($driver_type in {"tree buffer" "delay buffer" "repair buffer" "clock gate"}
                          || [string match clkbuf_* $driver_name])} {
    return "root and trunk"
  }
  return other
}

set net_classes {}
dict for {name net} $non_leaf {
  dict set net_classes $name [net_class $net]
}

# Tree cells: every buffer, inverter and gate on a non-leaf net
set tree_cells {}
dict for {name net} $non_leaf {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[tree_master [[$inst getMaster] getName]]} {
      set box [$inst getBBox]
      dict set tree_cells [$inst getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

# GEOMETRY HELPERS
proc gcell {x y} {
  global grid_x grid_y
  return [list [expr {max(0, [lsearch -bisect -integer $grid_x $x])}] [expr {max(0, [lsearch -bisect -integer $grid_y $y])}]]
}

proc box_gap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set dx [expr {max(0, $bx0 - $ax1, $ax0 - $bx1)}]
  set dy [expr {max(0, $by0 - $ay1, $ay0 - $by1)}]
  return [expr {hypot($dx, $dy)}]
}

# Gcells touched by a box, as "column,row" keys
proc box_gcells {box} {
  lassign $box x0 y0 x1 y1
  lassign [gcell $x0 $y0] column0 row0
  lassign [gcell [expr {max($x0, $x1 - 1)}] [expr {max($y0, $y1 - 1)}]] column1 row1
  set keys {}
  for {set column $column0} {$column <= $column1} {incr column} {
    for {set row $row0} {$row <= $row1} {incr row} {
      lappend keys "$column,$row"
    }
  }
  return $keys
}

proc net_pins {net} {
  global through
  set pins {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set inst [$iterm getInst]
    lappend pins [dict create name "[$inst getName]/[[$iterm getMTerm] getName]" \
      cell [$inst getName] master [[$inst getMaster] getName] type [cell_type $inst $through] \
      role [expr {[$iterm isOutputSignal] ? "driver" : "load"}] \
      box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend pins [dict create name "port [$bterm getName]" cell "" master port type port \
      role [expr {[$bterm getIoType] eq "INPUT" ? "driver" : "load"}] \
      box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
  }
  return $pins
}

# Segments and vias of a net as {kind layer top box}
proc routed_shapes {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $shapes
  }
  set walker [odb::dbWirePathItr]
  $walker begin $wire
  set path [odb::dbWirePath]
  set step [odb::dbWirePathShape]
  while {[$walker getNextPath $path]} {
    while {[$walker getNextShape $step]} {
      set shape [odb::dbWirePathShape_shape_get $step]
      set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      if {![$shape isVia]} {
        lappend shapes [list segment [[$shape getTechLayer] getName] {} $box]
        continue
      }
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lappend shapes [list via [[$via getBottomLayer] getName] [[$via getTopLayer] getName] $box]
    }
  }
  return $shapes
}

# The lower-layer piece that holds a stray: its shapes below Metal4 joined
# by overlap on a shared layer. It links two pins, ends at one pin, or hangs
# from Metal4 at both ends.
proc lower_piece {shapes pins box layer} {
  global lower_layers
  if {$layer ni $lower_layers} {
    return [list "narrow Metal4" {}]
  }
  set members {}
  foreach shape $shapes {
    lassign $shape kind bottom top shape_box
    set layers {}
    foreach name [list $bottom $top] {
      if {$name in $lower_layers} {
        lappend layers $name
      }
    }
    if {[llength $layers] > 0} {
      lappend members [list $layers $shape_box]
    }
  }
  set pending {}
  set index 0
  foreach member $members {
    lassign $member layers member_box
    if {$layer in $layers && [box_gap $box $member_box] == 0} {
      lappend pending $index
    }
    incr index
  }
  if {[llength $pending] == 0} {
    return [list unknown {}]
  }
  set reached {}
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    if {[dict exists $reached $current]} {
      continue
    }
    dict set reached $current 1
    lassign [lindex $members $current] layers member_box
    set index 0
    foreach member $members {
      if {![dict exists $reached $index] && [box_gap $member_box [lindex $member 1]] == 0} {
        foreach name [lindex $member 0] {
          if {$name in $layers} {
            lappend pending $index
            break
          }
        }
      }
      incr index
    }
  }
  set linked {}
  foreach pin $pins {
    dict for {current flag} $reached {
      lassign [lindex $members $current] layers member_box
      if {"Metal1" in $layers && [box_gap $member_box [dict get $pin box]] == 0} {
        lappend linked [dict get $pin name]
        break
      }
    }
  }
  return [list [lindex {"no pin" "one pin" "pin to pin"} [expr {min([llength $linked], 2)}]] $linked]
}

# STRAY SHAPES
# A patch is listed at the point it hangs from, so that point stands for it.
set tolerance 6  ;# the list gives 0.01 um
set net_facts {}
set results {}
foreach stray $strays {
  set name [dict get $stray net]
  if {![dict exists $non_leaf $name]} {
    cannot_run "stray net $name is not a non-leaf clock net of $::env(CW_CLASS_DB)"
  }
  set net [dict get $non_leaf $name]
  if {![dict exists $net_facts $name]} {
    dict set net_facts $name [dict create pins [net_pins $net] shapes [routed_shapes $net]]
  }
  set x [expr {round([dict get $stray x] * $dbu)}]
  set y [expr {round([dict get $stray y] * $dbu)}]
  set box {}
  if {[dict get $stray kind] eq "patch"} {
    set box [list $x $y $x $y]
  } else {
    set length [expr {round([dict get $stray length] * $dbu)}]
    foreach shape [dict get $net_facts $name shapes] {
      lassign $shape kind layer top candidate
      lassign $candidate x0 y0 x1 y1
      if {$kind eq [dict get $stray kind] && $layer eq [dict get $stray layer] && $top eq [dict get $stray top]
          && abs($x0 - $x) <= $tolerance && abs($y0 - $y) <= $tolerance
          && ($kind eq "via" || abs(max($x1 - $x0, $y1 - $y0) - $length) <= $tolerance)} {
        set box $candidate
        break
      }
    }
  }
  if {$box eq {}} {
    cannot_run "no [dict get $stray label] of $name at ([dict get $stray x], [dict get $stray y]) in $::env(CW_CLASS_DB)"
  }

  set ranked {}
  foreach pin [dict get $net_facts $name pins] {
    lappend ranked [list [box_gap $box [dict get $pin box]] $pin]
  }
  set ranked [lsort -real -index 0 $ranked]
  if {[llength $ranked] < 2} {
    cannot_run "net $name has fewer than two pins"
  }
  set first [lindex $ranked 0 1]
  set second [lindex $ranked 1 1]
  lassign [dict get $first box] ax0 ay0 ax1 ay1
  lassign [dict get $second box] bx0 by0 bx1 by1
  set pin_distance [expr {hypot(($ax0 + $ax1 - $bx0 - $bx1) / 2.0, ($ay0 + $ay1 - $by0 - $by1) / 2.0) / $dbu}]
  lassign [gcell [expr {($ax0 + $ax1) / 2}] [expr {($ay0 + $ay1) / 2}]] column0 row0
  lassign [gcell [expr {($bx0 + $bx1) / 2}] [expr {($by0 + $by1) / 2}]] column1 row1
  set step [expr {max(abs($column0 - $column1), abs($row0 - $row1))}]
  set gcells [expr {$step == 0 ? "same" : ($step == 1 ? "adjacent" : "apart")}]
  lassign [lower_piece [dict get $net_facts $name shapes] [dict get $net_facts $name pins] $box [dict get $stray layer]] piece linked
  dict set stray piece $piece
  dict set stray linked $linked
  dict set stray box $box
  dict set stray class [dict get $net_classes $name]
  dict set stray pins [list $first $second]
  dict set stray distance $pin_distance
  dict set stray gcells $gcells
  lappend results $stray
}

# GLOBAL ROUTE GUIDES
# Guides are whole gcells, so the access zones (pins grown by the access
# reach) are compared at gcell resolution: a lower-layer guide reaches
# beyond access where it covers a gcell that no access zone of the net
# touches.
set guide_missing {}
dict for {name facts} $net_facts {
  set access_cells {}
  foreach pin [dict get $facts pins] {
    lassign [dict get $pin box] x0 y0 x1 y1
    foreach key [box_gcells [list [expr {$x0 - $access}] [expr {$y0 - $access}] [expr {$x1 + $access}] [expr {$y1 + $access}]]] {
      dict set access_cells $key 1
    }
  }
  set route_net [$route_block findNet $name]
  set guides [expr {$route_net eq "NULL" ? {} : [$route_net getGuides]}]
  if {[llength $guides] == 0} {
    lappend guide_missing $name
  }
  set covered {}
  set beyond 0
  foreach guide $guides {
    set layer [[$guide getLayer] getName]
    set box [$guide getBox]
    foreach key [box_gcells [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]] {
      dict set covered "$layer,$key" 1
      if {$layer in $lower_layers && ![dict exists $access_cells $key]} {
        set beyond 1
      }
    }
  }
  dict set net_facts $name guided [expr {[llength $guides] > 0}]
  dict set net_facts $name covered $covered
  dict set net_facts $name beyond $beyond
}

# Line-end extensions and via pads hang over a guide edge, so a stray counts
# as inside when it lies in the net's guides on its layer once it is shrunk
# by half a micron at each side.
set margin [expr {$dbu / 2}]
set index 0
foreach stray $results {
  set name [dict get $stray net]
  set inside [dict get $net_facts $name guided]
  lassign [dict get $stray box] x0 y0 x1 y1
  set core [list [expr {min($x0 + $margin, ($x0 + $x1) / 2)}] [expr {min($y0 + $margin, ($y0 + $y1) / 2)}] \
                 [expr {max($x1 - $margin, ($x0 + $x1) / 2)}] [expr {max($y1 - $margin, ($y0 + $y1) / 2)}]]
  foreach key [box_gcells $core] {
    if {![dict exists $net_facts $name covered "[dict get $stray layer],$key"]} {
      set inside 0
    }
  }
  lset results $index [dict set stray inside $inside]
  incr index
}

# METAL4 OCCUPANCY
# Shapes are kept only in the 10 um bins that a pin window touches.
set bin [expr {10 * $dbu}]
proc bins {box} {
  global bin
  lassign $box x0 y0 x1 y1
  set keys {}
  for {set column [expr {$x0 / $bin}]} {$column <= $x1 / $bin} {incr column} {
    for {set row [expr {$y0 / $bin}]} {$row <= $y1 / $bin} {incr row} {
      lappend keys "$column,$row"
    }
  }
  return $keys
}
proc pin_window {pin} {
  global access
  lassign [dict get $pin box] x0 y0 x1 y1
  return [list [expr {$x0 - $access}] [expr {$y0 - $access}] [expr {$x1 + $access}] [expr {$y1 + $access}]]
}
set wanted {}
foreach stray $results {
  foreach pin [dict get $stray pins] {
    foreach key [bins [pin_window $pin]] {
      dict set wanted $key {}
    }
  }
}
proc occupy {box kind owner} {
  global wanted bin
  lassign $box x0 y0 x1 y1
  if {($x1 / $bin - $x0 / $bin + 1) * ($y1 / $bin - $y0 / $bin + 1) > [dict size $wanted]} {
    set keys {}
    foreach key [dict keys $wanted] {
      lassign [split $key ,] column row
      if {$column >= $x0 / $bin && $column <= $x1 / $bin && $row >= $y0 / $bin && $row <= $y1 / $bin} {
        lappend keys $key
      }
    }
  } else {
    set keys [bins $box]
  }
  foreach key $keys {
    if {[dict exists $wanted $key]} {
      dict lappend wanted $key [list $box $kind $owner]
    }
  }
}

foreach net [$block getNets] {
  if {[$net isSpecial]} {
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
          set on_layer [expr {"Metal4" in [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]}]
        } else {
          set on_layer [expr {[[$sbox getTechLayer] getName] eq "Metal4"}]
        }
        if {$on_layer} {
          occupy [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]] "power wire" [$net getName]
        }
      }
    }
  }
  set kind [expr {[$net getSigType] eq "CLOCK" ? "other clock net" : ([$net getSigType] in {POWER GROUND} ? "power wire" : "signal wire")}]
  foreach shape [routed_shapes $net] {
    lassign $shape type layer top box
    if {$layer eq "Metal4" || $top eq "Metal4"} {
      occupy $box $kind [$net getName]
    }
  }
}

# Obstructions and pins of macros and partitions, placed by orientation
proc placed {inst box} {
  lassign [$inst getOrigin] ox oy
  lassign $box x0 y0 x1 y1
  switch [$inst getOrient] {
    R0 {return [list [expr {$ox + $x0}] [expr {$oy + $y0}] [expr {$ox + $x1}] [expr {$oy + $y1}]]}
    MX {return [list [expr {$ox + $x0}] [expr {$oy - $y1}] [expr {$ox + $x1}] [expr {$oy - $y0}]]}
    MY {return [list [expr {$ox - $x1}] [expr {$oy + $y0}] [expr {$ox - $x0}] [expr {$oy + $y1}]]}
    R180 {return [list [expr {$ox - $x1}] [expr {$oy - $y1}] [expr {$ox - $x0}] [expr {$oy - $y0}]]}
  }
  cannot_run "[$inst getName] is placed in [$inst getOrient]"
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  foreach obstruction [$master getObstructions] {
    if {[[$obstruction getTechLayer] getName] eq "Metal4"} {
      occupy [placed $inst [list [$obstruction xMin] [$obstruction yMin] [$obstruction xMax] [$obstruction yMax]]] \
        "macro obstruction" [$inst getName]
    }
  }
  foreach iterm [$inst getITerms] {
    set owner [expr {[$iterm getNet] eq "NULL" ? [$inst getName] : [[$iterm getNet] getName]}]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getName] eq "Metal4"} {
          occupy [placed $inst [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]] "macro obstruction" $owner
        }
      }
    }
  }
}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "Metal4"} {
    occupy [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] "macro obstruction" block
  }
}

# A double-width wire with double spacing takes three adjacent tracks. A
# track is taken where another net's shape crosses its centre line, widened
# by half the default width, within the window's height.
proc free_track {pin own} {
  global wanted tracks half_width
  lassign [pin_window $pin] x0 y0 x1 y1
  set first [expr {[lsearch -bisect -integer $tracks [expr {$x0 - 1}]] + 1}]
  set last [lsearch -bisect -integer $tracks $x1]
  set found {}
  foreach key [bins [list $x0 $y0 $x1 $y1]] {
    foreach entry [dict get $wanted $key] {
      lassign $entry box kind owner
      lassign $box bx0 by0 bx1 by1
      if {$owner ne $own && $by1 > $y0 && $by0 < $y1 && $bx1 > $x0 - $half_width && $bx0 < $x1 + $half_width} {
        lappend found $entry
      }
    }
  }
  set run 0
  set takers {}
  for {set index $first} {$index <= $last} {incr index} {
    set track [lindex $tracks $index]
    set taken {}
    foreach entry $found {
      lassign $entry box kind
      if {[lindex $box 2] > $track - $half_width && [lindex $box 0] < $track + $half_width} {
        dict set taken $kind 1
      }
    }
    if {[dict size $taken] == 0} {
      incr run
      if {$run >= 3} {
        return free
      }
      continue
    }
    set run 0
    foreach kind [dict keys $taken] {
      dict incr takers $kind
    }
  }
  if {[dict size $takers] == 0} {
    return "too few tracks"
  }
  return [lindex [lsort -stride 2 -index 1 -integer -decreasing $takers] 0]
}

set index 0
foreach stray $results {
  set states {}
  foreach pin [dict get $stray pins] {
    lappend states [free_track $pin [dict get $stray net]]
  }
  lset results $index [dict set stray tracks $states]
  incr index
}

# TREE CELL SPACING
set nearest_cache {}
proc nearest_tree_cell {name} {
  global tree_cells nearest_cache dbu
  if {![dict exists $tree_cells $name]} {
    return ""
  }
  if {![dict exists $nearest_cache $name]} {
    set box [dict get $tree_cells $name]
    set best ""
    dict for {other other_box} $tree_cells {
      if {$other ne $name} {
        set gap [expr {[box_gap $box $other_box] / $dbu}]
        if {$best eq "" || $gap < $best} {
          set best $gap
        }
      }
    }
    dict set nearest_cache $name $best
  }
  return [dict get $nearest_cache $name]
}
set index 0
foreach stray $results {
  set near {}
  foreach pin [dict get $stray pins] {
    lappend near [nearest_tree_cell [dict get $pin cell]]
  }
  lset results $index [dict set stray near $near]
  incr index
}

# PER-STRAY LISTING
proc pair_label {pins} {
  set parts {}
  foreach pin [lsort -command {apply {{a b} {string compare [dict get $a role] [dict get $b role]}}} $pins] {
    lappend parts "[dict get $pin role] [dict get $pin type]"
  }
  return [join $parts " + "]
}
proc gap_text {gap} {
  return [expr {$gap eq "" ? "-" : [format %.2f $gap]}]
}

set listing [open $list_file w]
set layout "%-48s %-16s %-27s %6s %-20s %-8s | %-44s %-44s %7s %-8s | %-3s %-3s | %-17s %-17s | %6s %6s | %-10s %s"
puts $listing [format $layout net class shape um "lower left" reach "nearest pin" "second pin" "pins um" gcells \
  out in "nearest pin M4" "second pin M4" gap1 gap2 piece "pins linked below Metal4"]
foreach stray $results {
  lassign [dict get $stray pins] first second
  lassign [dict get $stray near] near_first near_second
  lassign [dict get $stray tracks] track_first track_second
  puts $listing [format $layout [dict get $stray net] [dict get $stray class] [dict get $stray label] \
    [dict get $stray length] "([dict get $stray x], [dict get $stray y])" [dict get $stray reach] \
    "[dict get $first name] [dict get $first master]" "[dict get $second name] [dict get $second master]" \
    [format %.2f [dict get $stray distance]] [dict get $stray gcells] \
    [expr {[dict get $net_facts [dict get $stray net] beyond] ? "yes" : "no"}] [expr {[dict get $stray inside] ? "yes" : "no"}] \
    $track_first $track_second [gap_text $near_first] [gap_text $near_second] [dict get $stray piece] \
    [join [dict get $stray linked] ", "]]
}

# PER-NET LISTING
set per_net {}
foreach stray $results {
  dict lappend per_net [dict get $stray net] $stray
}
puts $listing ""
puts $listing [format "%-48s %-16s %6s %-13s %-3s %6s %-14s %s" net class shapes "pin/one/none" out inside "M4 both/one/no" "pins linked below Metal4"]
dict for {name members} $per_net {
  set counts [dict create "pin to pin" 0 "one pin" 0 "no pin" 0 "narrow Metal4" 0 unknown 0 inside 0 both 0 one 0 none 0]
  set links {}
  foreach stray $members {
    dict incr counts [dict get $stray piece]
    dict incr counts inside [dict get $stray inside]
    dict incr counts [lindex {none one both} [llength [lsearch -all [dict get $stray tracks] free]]]
    if {[dict get $stray piece] eq "pin to pin"} {
      dict set links [join [lsort [dict get $stray linked]] " - "] 1
    }
  }
  puts $listing [format "%-48s %-16s %6d %-13s %-3s %6d %-14s %s" $name [dict get $net_classes $name] [llength $members] \
    "[dict get $counts {pin to pin}]/[dict get $counts {one pin}]/[dict get $counts {no pin}]" \
    [expr {[dict get $net_facts $name beyond] ? "yes" : "no"}] [dict get $counts inside] \
    "[dict get $counts both]/[dict get $counts one]/[dict get $counts none]" [join [dict keys $links] {; }]]
}
close $listing

# TABLES
proc share {count total} {
  return [expr {$total == 0 ? "-" : [format "%.0f%%" [expr {100.0 * $count / $total}]]}]
}
proc count {key} {
  global rows
  return [expr {[dict exists $rows $key] ? [dict get $rows $key] : 0}]
}
proc median {values} {
  if {[llength $values] == 0} {
    return "-"
  }
  set values [lsort -real $values]
  return [format %.2f [lindex $values [expr {[llength $values] / 2}]]]
}

set rows {}
set groups {}
foreach stray $results {
  foreach group [list [dict get $stray class] [dict get $stray piece] total] {
    dict set groups $group 1
    dict incr rows $group,shapes
    dict set rows $group,net,[dict get $stray net] 1
    if {[regexp {^([0-9.]+) um$} [dict get $stray reach] -> reach]} {
      dict lappend rows $group,reach $reach
    }
    dict incr rows $group,[dict get $stray piece]
    dict incr rows $group,[dict get $stray gcells]
    set distance [dict get $stray distance]
    dict incr rows $group,bin[expr {$distance < 3 ? 0 : ($distance < 7.2 ? 1 : ($distance < 20 ? 2 : 3))}]
    dict incr rows $group,inside [dict get $stray inside]
    dict incr rows $group,[lindex {none one both} [llength [lsearch -all [dict get $stray tracks] free]]]
    dict incr rows $group,nearest [expr {[lindex [dict get $stray tracks] 0] eq "free"}]
    foreach state [dict get $stray tracks] {
      if {$state ne "free"} {
        dict incr rows $group,blocked
        dict incr rows $group,taker,$state
      }
    }
    dict incr rows $group,pair,[pair_label [dict get $stray pins]]
    foreach gap [dict get $stray near] {
      if {$gap ne ""} {
        dict lappend rows $group,gaps $gap
        dict incr rows $group,beside [expr {$gap <= 1.0}]
      }
    }
  }
}
foreach group [dict keys $groups] {
  foreach key [dict keys $rows $group,net,*] {
    dict incr rows $group,nets
    dict incr rows $group,beyond [dict get $net_facts [string range $key [string length $group,net,] end] beyond]
  }
}
dict for {name class} $net_classes {
  dict incr rows $class,all
  dict incr rows total,all
}

set classes {}
foreach {class rule} $class_rules {
  if {[dict exists $groups $class]} {
    lappend classes $class
  }
}
set class_rows [concat $classes total]
set piece_rows {}
foreach piece {"pin to pin" "one pin" "no pin" "narrow Metal4" unknown} {
  if {[dict exists $groups $piece]} {
    lappend piece_rows $piece
  }
}

set report {}
lappend report [format "clock_stray_classes: %s, %d stray shapes on %d of %d non-leaf nets (%s)" \
  [$block getName] [llength $results] [dict size $per_net] [dict size $non_leaf] [file tail $::env(CW_CLASS_STRAYS)]]
lappend report "" "CLASS RULES (first match, in this order)"
foreach {class rule} $class_rules {
  lappend report [format "  %-18s %s" $class $rule]
}

lappend report "" "TREE POSITION (shapes; piece = what the stray's shapes below Metal4 connect)"
set layout "%-18s %6s %9s %6s | %10s %7s %7s | %5s %5s %5s | %5s %6s %6s %5s"
set header [format $layout class shapes nets reach "pin to pin" "one pin" "no pin" same adj apart "0-3" "3-7.2" "7.2-20" ">20"]
lappend report [format "%-18s %6s %9s %6s | %-26s | %-17s | %s" "" "" "stray/all" median "lower-layer piece" "gcells of 2 pins" "2 pins apart, um"]
lappend report $header [string repeat - [string length $header]]
foreach group $class_rows {
  set shapes [count $group,shapes]
  lappend report [format $layout $group $shapes "[count $group,nets]/[count $group,all]" \
    [median [expr {[dict exists $rows $group,reach] ? [dict get $rows $group,reach] : {}}]] \
    [share [count "$group,pin to pin"] $shapes] [share [count "$group,one pin"] $shapes] [share [count "$group,no pin"] $shapes] \
    [share [count $group,same] $shapes] [share [count $group,adjacent] $shapes] [share [count $group,apart] $shapes] \
    [count $group,bin0] [count $group,bin1] [count $group,bin2] [count $group,bin3]]
}

set takers {"signal wire" "other clock net" "power wire" "macro obstruction"}
set layout "%-18s %6s | %6s %6s | %5s %5s %5s %7s | %6s %6s %6s %6s"
set header [format $layout group shapes beyond inside both one none nearest signal clock power macro]
foreach {title names} [list "ROUTE BY CLASS" $class_rows "ROUTE BY LOWER-LAYER PIECE" [concat $piece_rows total]] {
  lappend report "" "$title (guides: net has a lower-layer guide beyond access, share of nets; stray inside own guide)"
  lappend report [format "%-18s %6s | %-13s | %-25s | %s" "" "" guides "free M4 run over the pins" "pins without: main taker"]
  lappend report $header [string repeat - [string length $header]]
  foreach group $names {
    set shapes [count $group,shapes]
    set blocked [count $group,blocked]
    set cells {}
    foreach taker $takers {
      lappend cells [share [count $group,taker,$taker] $blocked]
    }
    lappend report [format $layout $group $shapes [share [count $group,beyond] [count $group,nets]] \
      [share [count $group,inside] $shapes] [share [count $group,both] $shapes] [share [count $group,one] $shapes] \
      [share [count $group,none] $shapes] [share [count $group,nearest] $shapes] {*}$cells]
  }
}

lappend report "" "CELLS AT THE TWO PINS (shapes; gap from each tree cell there to the nearest other tree cell, counted per shape)"
foreach group $classes {
  set gaps [expr {[dict exists $rows $group,gaps] ? [dict get $rows $group,gaps] : {}}]
  lappend report [format "  %-18s %4d tree cells, median gap %s um, %s within 1 um" $group [llength $gaps] \
    [median $gaps] [share [count $group,beside] [llength $gaps]]]
  set pairs {}
  foreach key [dict keys $rows $group,pair,*] {
    lappend pairs [list [string range $key [string length $group,pair,] end] [dict get $rows $key]]
  }
  foreach pair [lsort -integer -decreasing -index 1 $pairs] {
    lappend report [format "    %5d  %s" [lindex $pair 1] [lindex $pair 0]]
  }
}

set others {}
dict for {name class} $net_classes {
  if {$class eq "other"} {
    lappend others $name
  }
}
lappend report "" "OTHER: [expr {[llength $others] == 0 ? "none" : [join $others {, }]}]"
if {[llength $guide_missing] > 0} {
  lappend report "NO GUIDES IN THE GLOBAL ROUTE: [join $guide_missing {, }]"
}
lappend report "" [format "clock_stray_classes: per-stray and per-net listing in %s, %.0f s" \
  $list_file [expr {([clock milliseconds] - $start) / 1000.0}]]

set channel [open $::env(CW_CLASS_OUT) w]
puts $channel [join $report "\n"]
close $channel
foreach line $report {
  puts $line
}
