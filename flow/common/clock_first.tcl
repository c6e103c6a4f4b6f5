# CLOCK NETS FIRST
# The detailed router takes guides only as a cost, so it joined nearby tree
# cells on Metal3 and left stubs outside the clock guides (626 shapes in r4).
# The non-leaf clock nets are therefore routed alone before any other net,
# with Metal1 to Metal3 blocked except in a window at each of their pins,
# which is the pin access of the specification's clock routing rule.
# The router routes again every net that has guides and takes wires of the
# FIXED type as obstructions, so a finished clock net keeps its wires as
# FIXED and loses its guides until routing is over (cw_release_clocks).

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

# One routing pass of the given clock nets. Metal1 to Metal3 are open only
# at their pin windows. Every other signal net is taken off its pins for the pass,
# with its guides, since the router stops on a guide that meets no pin of
# its net (DRT-0218) and fails to write access points when the nets are
# only marked special.
proc cw_clock_pass {block nets reach label} {
  set tech [[ord::get_db] getTech]
  set routing [dict create]
  foreach net $nets {
    dict set routing [$net getName] 1
  }
  set clock_names [dict create]
  foreach net [cw_clock_nets $block] {
    dict set clock_names [$net getName] 1
  }

  # BLOCKAGES
  set windows {}
  foreach net $nets {
    lappend windows {*}[cw_pin_windows $net $reach]
  }
  set die [$block getDieArea]
  set area [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  set rects [cw_complement $area $windows]
  set blockages {}
  foreach layer_name $::cw_lower_layers {
    set layer [$tech findLayer $layer_name]
    foreach rect $rects {
      lassign $rect x0 y0 x1 y1
      lappend blockages [odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1]
    }
  }

  # OTHER NETS ASIDE
  set aside {}
  set guides {}
  set kept {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $routing [$net getName]]} {
      continue
    }
    # clock nets already routed stay; those that wait for a later pass go aside
    if {[dict exists $clock_names [$net getName]] && [$net getWire] ne "NULL"} {
      continue
    }
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list $net [$guide getLayer] [$guide getViaLayer] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }
    $net clearGuides
    if {[$net isDoNotTouch]} {
      lappend kept $net
      $net setDoNotTouch 0
    }
    foreach iterm [$net getITerms] {
      lappend aside $iterm $net
      $iterm disconnect
    }
  }
  utl::info FLW 993 "clock_first: $label, [llength $nets] clock nets, [llength $blockages] blockages on Metal1 to Metal3, [expr {[llength $aside] / 2}] other pins set aside"

  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_clock_drc.rpt -verbose 1 -droute_end_iter 20

  # EVERYTHING BACK
  foreach {iterm net} $aside {
    $iterm connect $net
  }
  foreach net $kept {
    $net setDoNotTouch 1
  }
  set box [odb::Rect]
  foreach saved $guides {
    lassign $saved net layer via_layer x0 y0 x1 y1 congested jumper at_term
    $box init $x0 $y0 $x1 $y1
    set guide [odb::dbGuide_create $net $layer $via_layer $box $congested]
    $guide setIsJumper $jumper
    $guide setIsConnectedToTerm $at_term
  }
  foreach blockage $blockages {
    odb::dbObstruction_destroy $blockage
  }
}

# Finished clock nets keep their wires and lose their guides, which are kept
# here for a net that is routed again
proc cw_freeze {nets} {
  foreach net $nets {
    set saved {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend saved [list [$guide getLayer] [$guide getViaLayer] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }
    if {[llength $saved] > 0} {
      set ::cw_clock_guides([$net getName]) $saved
    }
    $net clearGuides
    $net setWireType FIXED
    set ::cw_clock_pins([$net getName]) [llength [$net getITerms]]
  }
}

# A clock net that gained a pin (an antenna diode) is routed again from its
# guides like any other net
proc cw_thaw_changed {block} {
  set changed {}
  foreach net [cw_clock_nets $block] {
    if {[$net getWireType] eq "FIXED"
        && [llength [$net getITerms]] != $::cw_clock_pins([$net getName])} {
      lappend changed $net
    }
  }
  if {[llength $changed] > 0} {
    cw_thaw $changed
    utl::warn FLW 997 "clock_first: [llength $changed] clock nets with a new pin routed again without their pin windows"
  }
}

proc cw_thaw {nets} {
  set box [odb::Rect]
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    $net setWireType ROUTED
    foreach saved $::cw_clock_guides([$net getName]) {
      lassign $saved layer via_layer x0 y0 x1 y1 congested jumper at_term
      $box init $x0 $y0 $x1 $y1
      set guide [odb::dbGuide_create $net $layer $via_layer $box $congested]
      $guide setIsJumper $jumper
      $guide setIsConnectedToTerm $at_term
    }
  }
}

# The windows are smaller than the rule's pin access, since the router lets
# a segment's end reach up to 0.16 um into a blockage.
proc cw_route_clocks_first {block} {
  # The stage checks grt::have_routes after this hook. Asked first when the
  # clock nets have lost their guides, it answers no, so it is asked here,
  # while every net still has its guides.
  if {![grt::have_routes]} {
    utl::error FLW 998 "clock_first: no global route to start from"
  }
  set dbu [$block getDbUnitsPerMicron]
  set access [expr {round($::env(CW_CLOCK_ACCESS_UM) * $dbu)}]
  set reach [expr {round($::env(CW_CLOCK_WINDOW_UM) * $dbu)}]
  set clock_nets [cw_clock_nets $block]
  cw_clock_pass $block $clock_nets $reach "all nets"
  cw_freeze $clock_nets

  # Where no free Metal4 track for a double-width wire lies within a window,
  # the router still runs the stub out on Metal3. In a partition trial,
  # routing those nets again alone, open only at their own pins, gave the
  # same stubs, so they are counted here (FLW 994) and left to the clock
  # rule check.
  set strays [cw_clock_strays $clock_nets $access]
  utl::info FLW 994 "clock_first: [llength $strays] of [llength $clock_nets] clock nets below Metal4 away from their pins"
}

# After the last routing of the stage the clock nets are ordinary routed nets again
proc cw_release_clocks {block} {
  set count 0
  foreach net [cw_clock_nets $block] {
    if {[$net getWireType] eq "FIXED"} {
      $net setWireType ROUTED
      incr count
    }
  }
  utl::info FLW 996 "clock_first: $count clock nets released"
}

# The ECO round reads these procedures without routing
if {![info exists ::cw_clock_first_procs_only]} {
  cw_route_clocks_first [ord::get_db_block]
}
