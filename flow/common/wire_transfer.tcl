# A routed wire as the decoder reads it, and the same wire encoded again,
# so that nets routed in a session of their own carry over exactly
proc cw_wire_ops {wire} {
  # The decoder gives a patch's corners only through reference arguments,
  # which Tcl cannot pass, so they are read from the wire's own data: a
  # patch is opcode 14 followed by three operands (11)
  set patches {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    if {([$wire getOpcode $index] & 0x1F) == 14} {
      set corners {}
      for {set k 0} {$k < 4} {incr k} {
        if {$k > 0 && ([$wire getOpcode [expr {$index + $k}]] & 0x1F) != 11} {
          error "wire of [[$wire getNet] getName]: patch at $index without its operands"
        }
        lappend corners [$wire getData [expr {$index + $k}]]
      }
      lappend patches $corners
    }
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set ops {}
  while {1} {
    set opcode [$decoder next]
    switch -- $opcode \
      $::odb::dbWireDecoder_END_DECODE { break } \
      $::odb::dbWireDecoder_PATH {
        lappend ops [list path [[$decoder getLayer] getName] [$decoder getWireType] {}]
      } \
      $::odb::dbWireDecoder_JUNCTION {
        lappend ops [list junction [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType] {}]
      } \
      $::odb::dbWireDecoder_SHORT {
        lappend ops [list short [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType] {}]
      } \
      $::odb::dbWireDecoder_VWIRE {
        lappend ops [list vwire [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType] {}]
      } \
      $::odb::dbWireDecoder_RULE {
        set rule [$decoder getRule]
        set last [lindex $ops end]
        lset ops end [lreplace $last end end [[$rule getNonDefaultRule] getName]]
      } \
      $::odb::dbWireDecoder_POINT {
        lappend ops [list point {*}[lrange [$decoder getPoint] 0 1] [$decoder getJunctionId]]
      } \
      $::odb::dbWireDecoder_POINT_EXT {
        lappend ops [list point_ext {*}[lrange [$decoder getPoint_ext] 0 2] [$decoder getJunctionId]]
      } \
      $::odb::dbWireDecoder_TECH_VIA {
        lappend ops [list tech_via [[$decoder getTechVia] getName] [$decoder getJunctionId]]
      } \
      $::odb::dbWireDecoder_VIA {
        lappend ops [list via [[$decoder getVia] getName] [$decoder getJunctionId]]
      } \
      $::odb::dbWireDecoder_RECT {
        if {[llength $patches] == 0} {
          error "wire of [[$wire getNet] getName]: more patches decoded than found in its data"
        }
        set patches [lassign $patches corners]
        lappend ops [list rect {*}$corners]
      } \
      $::odb::dbWireDecoder_ITERM {
        set iterm [$decoder getITerm]
        lappend ops [list iterm [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
      } \
      $::odb::dbWireDecoder_BTERM {
        lappend ops [list bterm [[$decoder getBTerm] getName]]
      } \
      default {
        error "wire of [[$wire getNet] getName]: decoder operation $opcode not handled"
      }
  }
  if {[llength $patches] > 0} {
    error "wire of [[$wire getNet] getName]: [llength $patches] patches in its data not decoded"
  }
  return $ops
}

proc cw_wire_load {net ops} {
  set block [$net getBlock]
  set tech [[ord::get_db] getTech]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  set ids [dict create]
  foreach op $ops {
    set args [lassign $op kind]
    switch -- $kind {
      path {
        lassign $args layer type rule
        set layer [$tech findLayer $layer]
        if {$rule eq ""} {
          $encoder newPath $layer $type
        } else {
          $encoder newPath $layer $type [[$tech findNonDefaultRule $rule] getLayerRule $layer]
        }
      }
      junction {
        lassign $args junction layer type rule
        if {$rule eq ""} {
          $encoder newPath [dict get $ids $junction] $type
        } else {
          $encoder newPath [dict get $ids $junction] $type \
            [[$tech findNonDefaultRule $rule] getLayerRule [$tech findLayer $layer]]
        }
      }
      short {
        lassign $args junction layer type rule
        $encoder newPathShort [dict get $ids $junction] [$tech findLayer $layer] $type
      }
      vwire {
        lassign $args junction layer type rule
        $encoder newPathVirtualWire [dict get $ids $junction] [$tech findLayer $layer] $type
      }
      point {
        lassign $args x y id
        dict set ids $id [$encoder addPoint $x $y]
      }
      point_ext {
        lassign $args x y ext id
        dict set ids $id [$encoder addPoint $x $y $ext]
      }
      tech_via {
        lassign $args name id
        dict set ids $id [$encoder addTechVia [$tech findVia $name]]
      }
      via {
        lassign $args name id
        dict set ids $id [$encoder addVia [$block findVia $name]]
      }
      rect {
        $encoder addRect {*}$args
      }
      iterm {
        lassign $args inst mterm
        $encoder addITerm [[$block findInst $inst] findITerm $mterm]
      }
      bterm {
        $encoder addBTerm [$block findBTerm [lindex $args 0]]
      }
    }
  }
  $encoder end
}

# Patches of a wire as {layer x0 y0 x1 y1}, placed from the point or via
# that each hangs from
proc cw_wire_patches {ops} {
  set tech [[ord::get_db] getTech]
  set block [ord::get_db_block]
  set patches {}
  set layer ""
  set point {}
  foreach op $ops {
    set args [lassign $op kind]
    switch -- $kind {
      path {
        set layer [lindex $args 0]
        set point {}
      }
      junction - short - vwire {
        set layer [lindex $args 1]
        set point {}
      }
      point - point_ext {
        set point [lrange $args 0 1]
      }
      tech_via - via {
        set via [expr {$kind eq "tech_via" ? [$tech findVia [lindex $args 0]] : [$block findVia [lindex $args 0]]}]
        set bottom [[$via getBottomLayer] getName]
        set layer [expr {$layer eq $bottom ? [[$via getTopLayer] getName] : $bottom}]
      }
      rect {
        if {[llength $point] != 2} {
          error "a patch on $layer hangs from no point"
        }
        lassign $point x y
        lassign $args x0 y0 x1 y1
        lappend patches [list $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
      }
    }
  }
  return $patches
}
