# Entries into hardened partitions' clock pins at the rule's width.
# The detailed router narrows a non-default-rule wire to the layer's own
# width near each pin it reaches (its taper). At a standard cell the narrow
# part stays inside the pin access of the clock routing rule, but at a
# partition's Metal4 clock pin it ran 1.78 um out of the partition's edge
# (4 shapes at the top, run record Clock routing rule). The clock pass
# therefore gives the rule's width to the narrow Metal4 and Metal5 paths
# that start or end on a partition's pin, and to the narrow paths joined to
# them in turn, wherever the wide wire keeps the rule's spacing from the
# partition's outline. Nearer the outline they stay narrow: the entry is
# not centred on every pin, and the partition's obstruction covers all of
# its Metal4 but the pins (a first version that widened the whole entry
# left 7 shorts and 2 spacing misses with the partitions at sign-off), and
# each narrow part is long enough that the wide piece's overhang keeps the
# layer's spacing from a narrow jog before it.

# Pin boxes {layer x0 y0 x1 y1} and outlines {x0 y0 x1 y1} of the
# hardened blocks that the net reaches
proc cw_block_pins {net} {
  set boxes {}
  set outlines {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set outline [$inst getBBox]
    lappend outlines [list [$outline xMin] [$outline yMin] [$outline xMax] [$outline yMax]]
    # Tcl cannot pass the Rect reference of dbTransform apply, so the
    # orientations that the floorplan uses are applied here
    set master [$inst getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    lassign [$inst getLocation] left bottom
    set orient [$inst getOrient]
    if {$orient ni {R0 MX MY R180}} {
      error "[$inst getName]: orientation $orient not handled"
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL"} {
          continue
        }
        set x0 [$box xMin]
        set y0 [$box yMin]
        set x1 [$box xMax]
        set y1 [$box yMax]
        if {$orient in {MY R180}} {
          lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
        }
        if {$orient in {MX R180}} {
          lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
        }
        lappend boxes [list [$layer getName] [expr {$left + $x0}] [expr {$bottom + $y0}] \
          [expr {$left + $x1}] [expr {$bottom + $y1}]]
      }
    }
  }
  return [list $boxes $outlines]
}

# Distance of a point from the nearest outline
proc cw_outline_distance {x y outlines} {
  set nearest {}
  foreach outline $outlines {
    lassign $outline x0 y0 x1 y1
    set dx [expr {max($x0 - $x, $x - $x1, 0)}]
    set dy [expr {max($y0 - $y, $y - $y1, 0)}]
    set distance [expr {hypot($dx, $dy)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  return $nearest
}

# A segment's pieces {wide x0 y0 x1 y1}: wide where its centre line lies
# farther than keep from every outline, sampled every 5 nm; a segment that
# comes near an outline only in its middle stays narrow, and a narrow part
# is at least min_narrow long
proc cw_segment_pieces {x0 y0 x1 y1 outlines keep min_narrow} {
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set steps [expr {max(1, $length / 5)}]
  set far {}
  for {set k 0} {$k <= $steps} {incr k} {
    set x [expr {$x0 + ($x1 - $x0) * $k / $steps}]
    set y [expr {$y0 + ($y1 - $y0) * $k / $steps}]
    lappend far [expr {[cw_outline_distance $x $y $outlines] > $keep}]
  }
  set first [lsearch $far 1]
  set last [lsearch -all $far 1]
  set last [lindex $last end]
  if {$first < 0} {
    return [list [list 0 $x0 $y0 $x1 $y1]]
  }
  set near_inside [lsearch [lrange $far $first $last] 0]
  if {$near_inside >= 0} {
    return [list [list 0 $x0 $y0 $x1 $y1]]
  }
  # A narrow part keeps at least min_narrow, so that the wide piece's
  # overhang stands the layer's spacing off a narrow jog at the segment's
  # end (a notch of 0.105 um broke the spacing rule at two entries)
  set least [expr {int(ceil($min_narrow / 5.0))}]
  if {$first > 0 && $first < $least} {
    set first $least
  }
  if {$last < $steps && $steps - $last < $least} {
    set last [expr {$steps - $least}]
  }
  if {$first > $last} {
    return [list [list 0 $x0 $y0 $x1 $y1]]
  }
  set pieces {}
  set xa [expr {$x0 + ($x1 - $x0) * $first / $steps}]
  set ya [expr {$y0 + ($y1 - $y0) * $first / $steps}]
  set xb [expr {$x0 + ($x1 - $x0) * $last / $steps}]
  set yb [expr {$y0 + ($y1 - $y0) * $last / $steps}]
  if {$first > 0} {
    lappend pieces [list 0 $x0 $y0 $xa $ya]
  }
  lappend pieces [list 1 $xa $ya $xb $yb]
  if {$last < $steps} {
    lappend pieces [list 0 $xb $yb $x1 $y1]
  }
  return $pieces
}

# The ops of cw_wire_ops with the entries widened; returns {ops count},
# count being the wide pieces made
proc cw_wide_entries {net ops rule_name} {
  lassign [cw_block_pins $net] pins outlines
  if {[llength $pins] == 0} {
    return [list $ops 0]
  }
  set tech [[ord::get_db] getTech]
  set rule [$tech findNonDefaultRule $rule_name]
  # Paths as {first last kind layer rule points viaed}, points as
  # {x y op}; a junction's path starts at its junction's point
  set places [dict create]
  set paths {}
  set current {}
  for {set index 0} {$index < [llength $ops]} {incr index} {
    set op [lindex $ops $index]
    set kind [lindex $op 0]
    switch -- $kind {
      path - junction - short - vwire {
        if {[llength $current] > 0} {
          lset current 1 [expr {$index - 1}]
          lappend paths $current
        }
        set layer [expr {$kind eq "path" ? [lindex $op 1] : [lindex $op 2]}]
        set start {}
        if {$kind ne "path"} {
          if {![dict exists $places [lindex $op 1]]} {
            error "wire of [$net getName]: junction [lindex $op 1] before its point"
          }
          set start [list [concat [dict get $places [lindex $op 1]] [list {}]]]
        }
        set current [list $index {} $kind $layer [lindex $op end] $start 0]
      }
      point - point_ext {
        set place [lrange $op 1 2]
        dict set places [lindex $op end] $place
        lset current 5 [concat [lindex $current 5] [list [concat $place [list $op]]]]
      }
      tech_via - via {
        dict set places [lindex $op end] [lrange [lindex [lindex $current 5] end] 0 1]
        lset current 6 1
      }
      rect {
        lset current 6 1
      }
    }
  }
  if {[llength $current] > 0} {
    lset current 1 [expr {[llength $ops] - 1}]
    lappend paths $current
  }
  # Narrow Metal4 and Metal5 paths of points alone, joined to a pin in turn
  set chain {}
  set reached {}
  set grown 1
  while {$grown} {
    set grown 0
    foreach path $paths {
      lassign $path first last kind layer path_rule points other
      if {$kind ne "path" || $path_rule ne "" || $other || $layer ni {Metal4 Metal5}
          || [llength $points] < 2 || $first in $chain} {
        continue
      }
      set joined 0
      foreach point $points {
        lassign $point x y
        if {[list $layer $x $y] in $reached} {
          set joined 1
        }
        foreach pin $pins {
          lassign $pin pin_layer x0 y0 x1 y1
          if {$pin_layer eq $layer && $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            set joined 1
          }
        }
      }
      if {$joined} {
        lappend chain $first
        foreach point $points {
          lappend reached [list $layer {*}[lrange $point 0 1]]
        }
        set grown 1
      }
    }
  }
  # Rebuilt ops: each path of the chain as one path a piece; the wide piece
  # ends without extension where it meets a narrow one, and each point of
  # the path keeps its op (its extension and its id for later junctions)
  set wide 0
  set fresh 0
  set result {}
  foreach path $paths {
    lassign $path first last kind layer path_rule points
    if {$first ni $chain} {
      lappend result {*}[lrange $ops $first $last]
      continue
    }
    set layer_rule [$rule getLayerRule [$tech findLayer $layer]]
    set keep [expr {[$layer_rule getSpacing] + [$layer_rule getWidth] / 2}]
    set tech_layer [$tech findLayer $layer]
    set min_narrow [expr {[$tech_layer getSpacing] + [$tech_layer getWidth] / 2}]
    set used {}
    for {set k 0} {$k + 1 < [llength $points]} {incr k} {
      lassign [lindex $points $k] xa ya op_a
      lassign [lindex $points [expr {$k + 1}]] xb yb op_b
      foreach piece [cw_segment_pieces $xa $ya $xb $yb $outlines $keep $min_narrow] {
        lassign $piece is_wide x0 y0 x1 y1
        lappend result [list path $layer ROUTED [expr {$is_wide ? $rule_name : ""}]]
        foreach {x y} [list $x0 $y0 $x1 $y1] end_op [list $op_a $op_b] {
          if {[list $x $y] eq [lrange $end_op 1 2] && [lindex $end_op end] ni $used} {
            # the path's own point, once with its id
            lappend result $end_op
            lappend used [lindex $end_op end]
          } elseif {$is_wide && [list $x $y] ne [lrange $end_op 1 2]} {
            lappend result [list point_ext $x $y 0 wide[incr fresh]]
          } else {
            lappend result [list point $x $y wide[incr fresh]]
          }
        }
        incr wide $is_wide
      }
    }
  }
  return [list $result $wide]
}
