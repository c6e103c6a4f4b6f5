# Chains are stitched by location once the flops are placed. CW_SCAN_CHAINS
# lists each chain as k:clock port, from scan_in[k] to scan_out[k]. A
# domain's flops are cut into as many upright stripes as it has chains, and
# each stripe is walked in columns, down and up, so that a chain starts and
# ends at the north edge where its ports are.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set column_width [expr {60 * $dbu}]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Follows a clock pin back through buffers, inverters and clock gates to its port
proc clock_port {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_*lgcp* $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^sg13g2_(buf|inv|clkbuf)_} $master]} {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

proc output_net {block inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_[$inst getName]_q"]
    $iterm connect $net
  }
  return $net
}

proc remove_tie {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0 || [llength [$net getITerms]] != 1} {
    return
  }
  set driver [driver_of $net]
  if {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $net
  }
}

# SCAN FLOPS BY DOMAIN
set chains {}
foreach entry $::env(CW_SCAN_CHAINS) {
  lassign [split $entry :] chain port
  dict lappend chains $port $chain
}
set domains {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port [$inst findITerm CLK]]
  if {![dict exists $chains $port]} {
    utl::error FLW 931 "scan_stitch: [$inst getName] is clocked from '$port', which has no chain"
  }
  dict lappend domains $port $inst
}

# STITCH
dict for {port flops} $domains {
  set indices [lsort -integer [dict get $chains $port]]
  set count [llength $indices]

  set by_x {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    lappend by_x [list $x $y $inst]
  }
  set by_x [lsort -integer -index 0 $by_x]
  set per_chain [expr {int(ceil([llength $by_x] / double($count)))}]

  foreach chain $indices {
    set stripe [lrange $by_x 0 [expr {$per_chain - 1}]]
    set by_x [lrange $by_x $per_chain end]
    set west [lindex $stripe 0 0]
    set east [lindex $stripe end 0]
    set columns [expr {max(2, 2 * int(round(($east - $west) / double(2 * $column_width))))}]
    set step [expr {max(1.0, ($east - $west + 1) / double($columns))}]

    # Even columns run south, odd columns north
    set order {}
    for {set column 0} {$column < $columns} {incr column} {
      set members {}
      foreach entry $stripe {
        if {min($columns - 1, int(([lindex $entry 0] - $west) / $step)) == $column} {
          lappend members $entry
        }
      }
      if {$column % 2 == 0} {
        set members [lsort -integer -decreasing -index 1 $members]
      } else {
        set members [lsort -integer -increasing -index 1 $members]
      }
      foreach entry $members {
        lappend order [lindex $entry 2]
      }
    }

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
      utl::error FLW 932 "scan_stitch: ports scan_in\[$chain\] and scan_out\[$chain\] are needed"
    }
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in_$chain"]
      $scan_in connect $previous
    }
    foreach inst $order {
      [$inst findITerm SCD] connect $previous
      set previous [output_net $block $inst]
    }

    # The RTL ties scan_out low. The chain takes over the port buffer's input,
    # or the port itself when there is no buffer, and the tie goes.
    set port_net [$scan_out getNet]
    set driver NULL
    if {$port_net ne "NULL"} {
      set driver [driver_of $port_net]
    }
    if {$driver ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      set input [[$driver getInst] findITerm A]
      set old [$input getNet]
      $input disconnect
      $input connect $previous
    } else {
      set old $port_net
      $scan_out disconnect
      $scan_out connect $previous
    }
    remove_tie $old
    set listing_order($chain) $order
    utl::info FLW 933 "scan_stitch: chain $chain on $port, [llength $order] flops"
  }
}

# CHAIN LIST
set listing [open $::env(RESULTS_DIR)/scan_chains.txt w]
foreach chain [lsort -integer [array names listing_order]] {
  set position 0
  foreach inst $listing_order($chain) {
    puts $listing "$chain $position [$inst getName]"
    incr position
  }
}
close $listing

# Buffers that placement added are not on the supplies yet
global_connect
