# CLOCK NETS ROUTED AGAIN AFTER THE FULL ROUTE (clock routing rule,
# attempts 2 and 3 of the run record Clock routing rule; a trial, not part
# of the flow: flow/scripts/clock_reroute_trial.tcl runs it on a routed
# database, make clock-trial-shank).
# The detailed router takes guides only as a cost and joins nearby tree
# cells on Metal3; routed first with their wires fixed (attempt 1), the
# clock nets left the main route no way round them. Here every net is routed
# first. Then each non-leaf clock net with a shape below Metal4 away from its
# pins loses its wires, every other net keeps its wires as FIXED without
# guides, and the router connects those clock nets alone, kept above Metal3
# either by blockages on Metal1 to Metal3 outside a window at each of their
# pins (attempt 2) or, with CW_CLOCK_LAYERS_ONLY, by the router's layer range
# at Metal4-Metal5 (attempt 3). Everything is then put back and, unless
# CW_CLOCK_NO_CLEANUP is set, the router runs once more over the block.
# CW_CLOCK_PASS_ITER is the pass's iteration limit (20).

set ::cw_lower_layers {Metal1 Metal2 Metal3}

proc cw_clock_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq "CW_CLOCK_2W2S"} {
      lappend nets $net
    }
  }
  return $nets
}

proc cw_pin_windows {net reach} {
  set windows {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend windows [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
                          [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend windows [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
                          [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
  }
  return $windows
}

# Shapes of a routed net as {layer box} pairs, a via once a layer
proc cw_wire_shapes {wire} {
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
        lappend shapes [list [[$via getBottomLayer] getName] $box via]
        lappend shapes [list [[$via getTopLayer] getName] $box via]
      } else {
        lappend shapes [list [[$shape getTechLayer] getName] $box segment]
      }
    }
  }
  return $shapes
}

# Whether the windows together cover the box: what is left of the box after
# each window is cut away must be nothing
proc cw_covered {box windows} {
  set pieces [list $box]
  foreach window $windows {
    lassign $window wx0 wy0 wx1 wy1
    set next {}
    foreach piece $pieces {
      lassign $piece x0 y0 x1 y1
      if {$x1 <= $wx0 || $x0 >= $wx1 || $y1 <= $wy0 || $y0 >= $wy1} {
        lappend next $piece
        continue
      }
      if {$x0 < $wx0} {
        lappend next [list $x0 $y0 $wx0 $y1]
      }
      if {$x1 > $wx1} {
        lappend next [list $wx1 $y0 $x1 $y1]
      }
      set cx0 [expr {max($x0, $wx0)}]
      set cx1 [expr {min($x1, $wx1)}]
      if {$y0 < $wy0} {
        lappend next [list $cx0 $y0 $cx1 $wy0]
      }
      if {$y1 > $wy1} {
        lappend next [list $cx0 $wy1 $cx1 $y1]
      }
    }
    set pieces $next
    if {[llength $pieces] == 0} {
      return 1
    }
  }
  return [expr {[llength $pieces] == 0}]
}

# Nets with a shape below Metal4 outside their own pin windows
proc cw_clock_strays {nets reach} {
  set strays {}
  foreach net $nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      lappend strays $net
      continue
    }
    set windows [cw_pin_windows $net $reach]
    foreach shape [cw_wire_shapes $wire] {
      lassign $shape layer box
      if {$layer in $::cw_lower_layers && ![cw_covered $box $windows]} {
        lappend strays $net
        break
      }
    }
  }
  return $strays
}

# Rectangles over the area that leave out every opening, found band by band
# between the openings' top and bottom edges and merged upwards
proc cw_complement {area openings} {
  lassign $area cx0 cy0 cx1 cy1
  set edges [list $cy0 $cy1]
  foreach opening $openings {
    lassign $opening x0 y0 x1 y1
    lappend edges [expr {max($cy0, min($cy1, $y0))}] [expr {max($cy0, min($cy1, $y1))}]
  }
  set edges [lsort -integer -unique $edges]
  set rects {}
  set open [dict create]
  for {set i 0} {$i < [llength $edges] - 1} {incr i} {
    set ya [lindex $edges $i]
    set yb [lindex $edges [expr {$i + 1}]]
    set spans {}
    foreach opening $openings {
      lassign $opening x0 y0 x1 y1
      if {$y0 <= $ya && $y1 >= $yb} {
        lappend spans [list [expr {max($cx0, $x0)}] [expr {min($cx1, $x1)}]]
      }
    }
    set free {}
    set x $cx0
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span sx0 sx1
      if {$sx0 > $x} {
        lappend free [list $x $sx0]
      }
      set x [expr {max($x, $sx1)}]
    }
    if {$x < $cx1} {
      lappend free [list $x $cx1]
    }
    set next [dict create]
    foreach span $free {
      if {[dict exists $open $span]} {
        dict set next $span [dict get $open $span]
        dict unset open $span
      } else {
        dict set next $span $ya
      }
    }
    dict for {span start} $open {
      lappend rects [list [lindex $span 0] $start [lindex $span 1] $ya]
    }
    set open $next
  }
  dict for {span start} $open {
    lappend rects [list [lindex $span 0] $start [lindex $span 1] [lindex $edges end]]
  }
  return $rects
}

# The pass on the given stray nets
proc cw_clock_reroute_pass {block strays reach} {
  set tech [[ord::get_db] getTech]
  set rerouted [dict create]
  foreach net $strays {
    dict set rerouted [$net getName] 1
    odb::dbWire_destroy [$net getWire]
  }

  # OTHER NETS FIXED, WITHOUT GUIDES
  set frozen {}
  set guides {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $rerouted [$net getName]]} {
      continue
    }
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list $net [$guide getLayer] [$guide getViaLayer] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }
    $net clearGuides
    if {[$net getWire] ne "NULL" && [$net getWireType] ne "FIXED"} {
      lappend frozen $net [$net getWireType]
      $net setWireType FIXED
    }
  }

  # BLOCKAGES
  set windows {}
  foreach net $strays {
    lappend windows {*}[cw_pin_windows $net $reach]
  }
  set die [$block getDieArea]
  set rects [cw_complement [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] $windows]
  set blockages {}
  foreach layer_name [expr {[info exists ::env(CW_CLOCK_LAYERS_ONLY)] ? {} : $::cw_lower_layers}] {
    set layer [$tech findLayer $layer_name]
    foreach rect $rects {
      lassign $rect x0 y0 x1 y1
      lappend blockages [odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1]
    }
  }
  utl::info FLW 991 "clock_reroute: [llength $strays] clock nets routed again, [llength $blockages] blockages on Metal1 to Metal3, [expr {[llength $frozen] / 2}] nets fixed"

  set iterations [expr {[info exists ::env(CW_CLOCK_PASS_ITER)] ? $::env(CW_CLOCK_PASS_ITER) : 20}]
  if {[info exists ::env(CW_CLOCK_LAYERS_ONLY)]} {
    set_routing_layers -signal Metal4-Metal5 -clock Metal4-Metal5
    detailed_route -output_drc $::env(REPORTS_DIR)/5_route_clock_drc.rpt -verbose 1 -droute_end_iter $iterations
    set_routing_layers -signal Metal1-Metal5 -clock Metal4-Metal5
  } else {
    detailed_route -output_drc $::env(REPORTS_DIR)/5_route_clock_drc.rpt -verbose 1 -droute_end_iter $iterations
  }

  # EVERYTHING BACK
  foreach blockage $blockages {
    odb::dbObstruction_destroy $blockage
  }
  foreach {net type} $frozen {
    $net setWireType $type
  }
  set box [odb::Rect]
  foreach saved $guides {
    lassign $saved net layer via_layer x0 y0 x1 y1 congested jumper at_term
    $box init $x0 $y0 $x1 $y1
    set guide [odb::dbGuide_create $net $layer $via_layer $box $congested]
    $guide setIsJumper $jumper
    $guide setIsConnectedToTerm $at_term
  }
}

# The windows are smaller than the rule's pin access, since the router lets
# a segment's end reach up to 0.16 um into a blockage.
proc cw_clock_reroute {block} {
  set dbu [$block getDbUnitsPerMicron]
  set access [expr {round($::env(CW_CLOCK_ACCESS_UM) * $dbu)}]
  set reach [expr {round($::env(CW_CLOCK_WINDOW_UM) * $dbu)}]
  set clock_nets [cw_clock_nets $block]
  set strays [cw_clock_strays $clock_nets $access]
  utl::info FLW 990 "clock_reroute: [llength $strays] of [llength $clock_nets] clock nets below Metal4 away from their pins after the main route"
  if {[llength $strays] == 0} {
    return
  }
  cw_clock_reroute_pass $block $strays $reach
  set left [cw_clock_strays $clock_nets $access]
  utl::info FLW 992 "clock_reroute: [llength $left] of [llength $clock_nets] clock nets below Metal4 away from their pins after the pass"
  if {[info exists ::env(CW_CLOCK_NO_CLEANUP)]} {
    return
  }
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1
  set left [cw_clock_strays $clock_nets $access]
  utl::info FLW 993 "clock_reroute: [llength $left] of [llength $clock_nets] clock nets below Metal4 away from their pins after the last route"
}

if {![info exists ::cw_clock_reroute_procs_only]} {
  cw_clock_reroute [ord::get_db_block]
}
