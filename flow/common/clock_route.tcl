# CLOCK NETS FIRST
# The detailed router takes the global route's layers only as a cost, and
# inside the gcells of nearby tree cells it joined them on Metal2 and Metal3
# (1,404 shapes in the partition of release 1.0), with free Metal4 tracks
# over most of those pins. The non-leaf clock nets are therefore routed
# alone on Metal4 and Metal5 in a session of their own (clock_pass.tcl) and
# held as special wires, which the router takes as fixed shapes, while every
# other net is routed. route_eco.tcl makes them routed nets again at the end
# of the stage.
source [file join [file dirname [file normalize [info script]]] wire_transfer.tcl]
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set rule [$tech findNonDefaultRule CW_CLOCK_2W2S]
if {$rule eq "NULL"} {
  utl::error FLW 1010 "clock_route: the platform copy has no CW_CLOCK_2W2S rule"
}

# The stage asks grt::have_routes after this hook, and the answer, kept from
# the first question, is no once the clock nets have lost their guides
if {![grt::have_routes]} {
  utl::error FLW 1015 "clock_route: no global route to start from"
}

set ::cw_clock_nets {}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq $rule} {
    lappend ::cw_clock_nets $net
  }
}

# CLOCK PASS
set ::env(CW_CLOCK_PASS_DB) [file join $::env(RESULTS_DIR) 5_2_clock_pass.odb]
set ::env(CW_CLOCK_PASS_WIRES) [file join $::env(RESULTS_DIR) 5_2_clock_wires.txt]
set ::env(CW_CLOCK_PASS_DRC) [file join $::env(REPORTS_DIR) 5_route_clock_drc.rpt]
set ::env(CW_CLOCK_PASS_CELLS) [file join $::env(RESULTS_DIR) 5_2_clock_cells.txt]
write_db $::env(CW_CLOCK_PASS_DB)
exec $::env(OPENROAD_EXE) -no_init -threads $::env(NUM_CORES) -exit \
  [file join [file dirname [file normalize [info script]]] clock_pass.tcl] >@ stdout 2>@ stderr
file delete $::env(CW_CLOCK_PASS_DB)

# Diodes that the pass put on clock nets, in the same places
set channel [open $::env(CW_CLOCK_PASS_CELLS)]
set diodes 0
while {[gets $channel line] >= 0} {
  lassign $line name master x y orient pins
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect [$block findNet $net]
  }
  incr diodes
}
close $channel
if {$diodes > 0} {
  global_connect
}

set channel [open $::env(CW_CLOCK_PASS_WIRES)]
set loaded 0
while {[gets $channel line] >= 0} {
  lassign $line name ops
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 1011 "clock_route: the clock pass routed $name, which the design does not have"
  }
  cw_wire_load $net $ops
  incr loaded
}
close $channel
if {$loaded != [llength $::cw_clock_nets]} {
  utl::error FLW 1012 "clock_route: $loaded wires from the clock pass for [llength $::cw_clock_nets] clock nets"
}

# SPACING
# Special wires keep only the layer's own spacing to other nets. Metal4 and
# Metal5 obstructions as wide as the rule's extra spacing line each clock
# segment, via pad and patch there, so that signal wires keep the rule's
# spacing.
proc cw_halo {block rule layer x0 y0 x1 y1} {
  set extra [expr {[[$rule getLayerRule $layer] getSpacing] - [$layer getSpacing]}]
  return [odb::dbObstruction_create $block $layer \
    [expr {$x0 - $extra}] [expr {$y0 - $extra}] [expr {$x1 + $extra}] [expr {$y1 + $extra}]]
}

set ::cw_clock_halos {}
foreach net $::cw_clock_nets {
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $iterator begin [$net getWire]
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      set boxes {}
      if {[$shape isVia]} {
        set point [odb::dbWirePathShape_point_get $path_shape]
        set via [$shape getTechVia]
        foreach box [expr {$via eq "NULL" ? {} : [$via getBoxes]}] {
          set layer [$box getTechLayer]
          if {$layer ne "NULL"} {
            lappend boxes $layer [expr {[$point getX] + [$box xMin]}] [expr {[$point getY] + [$box yMin]}] \
              [expr {[$point getX] + [$box xMax]}] [expr {[$point getY] + [$box yMax]}]
          }
        }
      } else {
        lappend boxes [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
      }
      foreach {layer x0 y0 x1 y1} $boxes {
        if {[$layer getName] ni {Metal4 Metal5}} {
          continue
        }
        lappend ::cw_clock_halos {*}[cw_halo $block $rule $layer $x0 $y0 $x1 $y1]
      }
    }
  }
  foreach patch [cw_wire_patches [cw_wire_ops [$net getWire]]] {
    lassign $patch name x0 y0 x1 y1
    if {$name in {Metal4 Metal5}} {
      lappend ::cw_clock_halos {*}[cw_halo $block $rule [$tech findLayer $name] $x0 $y0 $x1 $y1]
    }
  }
}

# PATCHES BELOW METAL4
# The placer's check counts a special box below Metal4 over a cell as a
# blocked layer (DPL-0010 on 1,685 tree cells in a repair round), so the
# clock pass's patches on Metal1 to Metal3 are held as obstructions instead
set ::cw_clock_patches {}
foreach net $::cw_clock_nets {
  foreach patch [cw_wire_patches [cw_wire_ops [$net getWire]]] {
    lassign $patch name x0 y0 x1 y1
    if {$name ni {Metal4 Metal5}} {
      lappend ::cw_clock_patches [odb::dbObstruction_create $block [$tech findLayer $name] $x0 $y0 $x1 $y1]
    }
  }
}

# TREE CELLS IN PLACE
# Repairs later in the stage legalise new cells, which must not move a
# tree cell away from its held wires
set ::cw_clock_locked {}
foreach net $::cw_clock_nets {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend ::cw_clock_locked $inst
    }
  }
}

# HELD AS SPECIAL WIRES
proc cw_clock_special {} {
  set block [ord::get_db_block]
  set ::cw_clock_copies {}
  foreach net $::cw_clock_nets {
    set wire [$net getWire]
    set swire [odb::dbSWire_create $net ROUTED]
    set iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {[$shape isVia]} {
          set point [odb::dbWirePathShape_point_get $path_shape]
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          odb::dbSBox_create $swire $via [$point getX] [$point getY] NONE
        } else {
          odb::dbSBox_create $swire [$shape getTechLayer] \
            [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
      }
    }
    # The path iterator passes the router's patches by, and signal wires
    # ran into them (95 spacing and 11 short markers in the partition)
    foreach patch [cw_wire_patches [cw_wire_ops $wire]] {
      lassign $patch layer x0 y0 x1 y1
      if {$layer in {Metal4 Metal5}} {
        odb::dbSBox_create $swire [[[ord::get_db] getTech] findLayer $layer] $x0 $y0 $x1 $y1 NONE
      }
    }
    set copy [odb::dbWire_create $block]
    $copy append $wire
    lappend ::cw_clock_copies $net $copy
    odb::dbWire_destroy $wire
    $net clearGuides
    $net setSpecial
  }
}

proc cw_clock_regular {} {
  foreach {net copy} $::cw_clock_copies {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    $copy attach $net
  }
  set ::cw_clock_copies {}
}

# The router crashes writing pin access points for the pins of special nets
# (dbITerm::setAccessPoint in its last step), so the held nets are also off
# their pins whenever the router runs, and on them for timing. Their port
# pins stay, since the router crashes on a port without a net; a repair
# round's global route can give a held net guides, which are cleared, or
# the router asks for one at the port (DRT-0222 on clk_core).
proc cw_clock_off {} {
  set ::cw_clock_pins {}
  foreach net $::cw_clock_nets {
    foreach iterm [$net getITerms] {
      lappend ::cw_clock_pins $iterm $net
      $iterm disconnect
    }
    $net clearGuides
  }
}

proc cw_clock_on {} {
  foreach {iterm net} $::cw_clock_pins {
    $iterm connect $net
  }
  set ::cw_clock_pins {}
}

proc cw_clock_release {} {
  cw_clock_on
  cw_clock_regular
  foreach obstruction [concat $::cw_clock_halos $::cw_clock_patches] {
    odb::dbObstruction_destroy $obstruction
  }
  foreach inst $::cw_clock_locked {
    $inst setPlacementStatus PLACED
  }
  utl::info FLW 1014 "clock_route: [llength $::cw_clock_nets] clock nets released as routed nets"
}

set ::cw_clock_pins {}
cw_clock_special
cw_clock_off
utl::info FLW 1013 "clock_route: [llength $::cw_clock_nets] clock nets held as special wires off [expr {[llength $::cw_clock_pins] / 2}] pins, [llength $::cw_clock_patches] patches and [llength $::cw_clock_halos] spacing obstructions, [llength $::cw_clock_locked] tree cells locked"
