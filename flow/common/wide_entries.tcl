# Entries into hardened partitions' clock pins at the rule's width.
# The detailed router narrows a non-default-rule wire to the layer's own
# width near each pin it reaches (its taper). At a standard cell the narrow
# part stays inside the pin access of the clock routing rule, but at a
# partition's Metal4 clock pin it ran 1.78 um out of the partition's edge
# (4 shapes at the top, run record Clock routing rule). The clock pass
# therefore gives each narrow Metal4 or Metal5 path of a non-leaf net that
# starts or ends on a partition's pin of the same layer the rule's width.
# The pin is as wide as the rule's wire, so the wide path covers it exactly,
# and the clock pass's spacing obstructions are then drawn around the wide
# path.

# Pin boxes {layer x0 y0 x1 y1} of the net's pins on hardened blocks
proc cw_block_pin_boxes {net} {
  set boxes {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock]} {
      continue
    }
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
  return $boxes
}

# The ops of cw_wire_ops with those paths given the rule, and every narrow
# path joined to them in turn (an off-track pin is left by a wrong-way jog
# to the wide wire's track); returns {ops count}
proc cw_wide_entries {net ops rule_name} {
  set pins [cw_block_pin_boxes $net]
  if {[llength $pins] == 0} {
    return [list $ops 0]
  }
  # Paths as {index kind layer rule points viaed}, a junction's path
  # starting at its junction's point
  set places [dict create]
  set paths {}
  set current {}
  for {set index 0} {$index < [llength $ops]} {incr index} {
    set op [lindex $ops $index]
    set kind [lindex $op 0]
    switch -- $kind {
      path - junction - short - vwire {
        if {[llength $current] > 0} {
          lappend paths $current
        }
        set layer [expr {$kind eq "path" ? [lindex $op 1] : [lindex $op 2]}]
        set start {}
        if {$kind ne "path"} {
          if {![dict exists $places [lindex $op 1]]} {
            error "wire of [$net getName]: junction [lindex $op 1] before its point"
          }
          set start [list [dict get $places [lindex $op 1]]]
        }
        set current [list $index $kind $layer [lindex $op end] $start 0]
      }
      point - point_ext {
        set place [lrange $op 1 2]
        dict set places [lindex $op end] $place
        lset current 4 [concat [lindex $current 4] [list $place]]
      }
      tech_via - via {
        dict set places [lindex $op end] [lindex [lindex $current 4] end]
        lset current 5 1
      }
      rect {
        lset current 5 1
      }
    }
  }
  if {[llength $current] > 0} {
    lappend paths $current
  }
  # Narrow Metal4 and Metal5 paths, each a run of points and nothing else
  set narrow {}
  foreach path $paths {
    lassign $path index kind layer rule points other
    if {$kind in {path junction} && $rule eq "" && !$other && $layer in {Metal4 Metal5}
        && [llength $points] >= 2} {
      lappend narrow $path
    }
  }
  set reached {}
  set widened {}
  set grown 1
  while {$grown} {
    set grown 0
    foreach path $narrow {
      lassign $path index kind layer rule points
      if {$index in $widened} {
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
        lappend widened $index
        foreach point $points {
          lappend reached [list $layer {*}$point]
        }
        set grown 1
      }
    }
  }
  foreach index $widened {
    set op [lindex $ops $index]
    lset op end $rule_name
    lset ops $index $op
  }
  return [list $ops [llength $widened]]
}
