# Usage: CW_CHECK_DB=placed.odb CW_START_DB=2_floorplan.odb \
#        CW_CHECK_CONFIG=flow/shank_sorter/config.mk \
#        openroad -no_init -exit check_floorplan.tcl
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

foreach name {CW_CHECK_DB CW_START_DB CW_CHECK_CONFIG} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "check_floorplan: $name must name an existing file"
    exit 2
  }
}

# FLOW SETTINGS
# Plain assignments of the configuration, continuation lines joined
set settings {}
set channel [open $::env(CW_CHECK_CONFIG) r]
set text [string map {"\\\n" " "} [read $channel]]
close $channel
foreach line [split $text "\n"] {
  if {[regexp {^\s*(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name [regsub -all {\s+} $value " "]
  }
}
foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER CW_MACRO_HALO CW_SCAN_CHAINS} {
  if {![dict exists $settings $name]} {
    puts "check_floorplan: $name is not set in $::env(CW_CHECK_CONFIG)"
    exit 2
  }
}
set halo [dict get $settings CW_MACRO_HALO]
set chains [dict get $settings CW_SCAN_CHAINS]

if {[catch {read_db $::env(CW_CHECK_DB)} message]} {
  puts "check_floorplan: $message"
  exit 2
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
proc microns {value} {
  return [format %.2f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
}

# ROUTING LAYERS
set min_layer [dict get $settings MIN_ROUTING_LAYER]
set max_layer [dict get $settings MAX_ROUTING_LAYER]
if {$min_layer eq "Metal1" && $max_layer eq "Metal5"} {
  pass "flow routes Metal1 to Metal5"
} else {
  miss "flow routes $min_layer to $max_layer, not Metal1 to Metal5"
}
set db_min [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set db_max [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
if {$db_min eq "Metal1" && $db_max eq "Metal5"} {
  pass "database routes Metal1 to Metal5"
} else {
  miss "database routes $db_min to $db_max"
}
set clock_min [[$tech findRoutingLayer [$block getMinLayerForClock]] getName]
set clock_max [[$tech findRoutingLayer [$block getMaxLayerForClock]] getName]
if {$clock_min eq "Metal4" && $clock_max eq "Metal5"} {
  pass "non-leaf clock nets on Metal4 and Metal5"
} else {
  miss "non-leaf clock nets on $clock_min to $clock_max"
}

# UTILIZATION
# Starting utilization is read from the floorplan, before placement adds its
# buffers, so the floorplan database is opened beside the placed one.
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(CW_START_DB)
set start_block [[$start_db getChip] getBlock]
set cell_area 0
set macro_area 0
foreach inst [$start_block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ni {CORE_SPACER CORE_ANTENNACELL}} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set start_core [$start_block getCoreArea]
set core_area [expr {double([$start_core dx]) * [$start_core dy]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
# Judged against its 52% target by check-utilization-shank, which honours
# the listed miss in signoff/pending; here it is only reported.
puts [format "note: starting utilization %.1f%% (cells and SRAMs over the core), judged by check-utilization-shank" $utilization]

# MACROS
set expected {
  u_tmpl0  {RM_IHPSG13_1P_512x64_c2_bm_bist R0 south}
  u_tmpl1  {RM_IHPSG13_1P_512x64_c2_bm_bist MX north}
  u_score  {RM_IHPSG13_1P_256x32_c2_bm_bist R0 south}
  u_resid1 {RM_IHPSG13_1P_512x64_c2_bm_bist R0 south}
  u_resid0 {RM_IHPSG13_1P_512x64_c2_bm_bist MX north}
}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set matched 0
  dict for {name spec} $expected {
    if {[regexp "(^|\[./\])${name}(\[./\]|\$)" [$inst getName]]} {
      dict set macros $name $inst
      set matched 1
    }
  }
  if {!$matched} {
    miss "macro [$inst getName] is not one of the five SRAMs"
  }
}
set previous_south ""
dict for {name spec} $expected {
  lassign $spec master orient pins
  if {![dict exists $macros $name]} {
    miss "no SRAM $name"
    continue
  }
  set inst [dict get $macros $name]
  set box [$inst getBBox]
  if {[[$inst getMaster] getName] ne $master} {
    miss "$name is [[$inst getMaster] getName], not $master"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    miss "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$inst getOrient] eq $orient} {
    pass "$name $orient, pins $pins"
  } else {
    miss "$name is [$inst getOrient], not $orient"
  }
  if {$previous_south ne "" && [$box yMax] > $previous_south} {
    miss "$name is not south of the SRAM before it"
  }
  set previous_south [$box yMin]
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    miss "$name lies outside the core"
  }
  # Origins on the kit's 5 nm manufacturing grid
  set grid [expr {round(0.005 * [$block getDbUnitsPerMicron])}]
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    miss "$name is off the manufacturing grid"
  }

  # Keep-out: the halo toward the logic column, a row at least on the others
  set covered 0
  foreach blockage [$block getBlockages] {
    set keep [$blockage getBBox]
    if {[$blockage isSoft]} {
      continue
    }
    set east [expr {[$keep xMax] - [$box xMax]}]
    set south [expr {[$box yMin] - [$keep yMin]}]
    set north [expr {[$keep yMax] - [$box yMax]}]
    set west [expr {[$box xMin] - [$keep xMin]}]
    set south_ok [expr {$south >= $row_height || [$keep yMin] <= [$core yMin]}]
    set north_ok [expr {$north >= $row_height || [$keep yMax] >= [$core yMax]}]
    set west_ok [expr {$west >= $row_height || [$keep xMin] <= [$core xMin]}]
    if {$east >= round($halo * $dbu) && $south_ok && $north_ok && $west_ok} {
      set covered 1
    }
  }
  if {$covered} {
    pass "$name keep-out present"
  } else {
    miss "$name has no keep-out of $halo um toward the logic and a row elsewhere"
  }
}
if {[dict size $macros] == 5} {
  set column_east [[[dict get $macros u_tmpl0] getBBox] xMax]
  foreach name {u_tmpl0 u_tmpl1 u_resid1 u_resid0} {
    if {[[[dict get $macros $name] getBBox] xMin] != [$core xMin]} {
      miss "$name is not against the core's west edge"
    }
  }
  if {[[[dict get $macros u_score] getBBox] xMax] == $column_east} {
    pass "u_score flush against the logic column"
  } else {
    miss "u_score is not flush against the logic column"
  }
}

# SUPPLY CONNECTIONS
set loose_supply 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr loose_supply
    }
  }
}
if {$loose_supply == 0} {
  pass "every supply pin is connected"
} else {
  miss "$loose_supply supply pins are connected to no net"
}

# PINS
set north_ports {clk_core rst_core_n cfg_* evt_* scan_*}
set south_ports {clk_smp rst_smp_n smp_*}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    set layers {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
    if {[lsort -unique $layers] eq "TopMetal1"} {
      pass "supply $name on TopMetal1"
    } else {
      miss "supply $name on [lsort -unique $layers]"
    }
    continue
  }
  set side ""
  foreach pattern $north_ports {
    if {[string match $pattern $name]} {
      set side north
    }
  }
  foreach pattern $south_ports {
    if {[string match $pattern $name]} {
      set side south
    }
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1 || [[lindex $bpins 0] getPlacementStatus] in {NONE UNPLACED}} {
    miss "pin $name is not placed"
    continue
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if {$side eq "north"} {
    set on_side [expr {[$box yMax] == [$die yMax]}]
  } elseif {$side eq "south"} {
    set on_side [expr {[$box yMin] == [$die yMin]}]
  } else {
    miss "pin $name has no side in the plan"
    continue
  }
  if {!$on_side} {
    miss "pin $name is not on the $side edge"
  }
  if {$layer ne "Metal4"} {
    miss "pin $name is on $layer, not Metal4"
  }
  if {[string match clk_* $name] && [dict size $macros] == 5} {
    if {[$box xMin] > $column_east} {
      pass "$name over the logic column"
    } else {
      miss "$name is not over the logic column"
    }
  }
}
pass "pin sides checked"

# SCAN CHAINS
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}
# Follows a pin back through buffers, inverters and clock gates to its port
proc clock_port {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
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
# The scan input pins and output ports that a net reaches through buffers
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets current]
    foreach bterm [$current getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found $bterm
      }
    }
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend found $iterm
      } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
        set out [[$inst findITerm X] getNet]
        if {$out ne "NULL"} {
          lappend nets $out
        }
      }
    }
  }
  return $found
}

set first_stage {(^|[./])meta(\$|_reg|\[|$)}
set on_chain {}
foreach entry $chains {
  lassign [split $entry :] chain domain
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    miss "chain $chain has no scan_in or scan_out port"
    continue
  }
  set net [$scan_in getNet]
  set length 0
  set last ""
  set ended 0
  while {$net ne "NULL" && $length < 100000} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      miss "chain $chain forks or stops after $length flops ([llength $loads] scan loads)"
      break
    }
    set load [lindex $loads 0]
    if {[string match *dbBTerm* $load]} {
      if {[$load getName] eq "scan_out\[$chain\]"} {
        set ended 1
      } else {
        miss "chain $chain ends at [$load getName]"
      }
      break
    }
    set inst [$load getInst]
    if {[dict exists $on_chain [$inst getName]]} {
      miss "chain $chain loops at [$inst getName]"
      break
    }
    dict set on_chain [$inst getName] $chain
    if {[clock_port [$inst findITerm CLK]] ne $domain} {
      miss "chain $chain ($domain) holds [$inst getName] on another clock"
    }
    if {[clock_port [$inst findITerm SCE]] ne "scan_en"} {
      miss "[$inst getName] shifts without scan_en"
    }
    set last [$inst getName]
    set net [[$inst findITerm Q] getNet]
    incr length
  }
  if {$ended && $length > 0} {
    pass "chain $chain on $domain: $length flops"
    if {[regexp $first_stage $last]} {
      miss "chain $chain ends on the synchronizer stage $last"
    }
  } elseif {$ended} {
    miss "chain $chain is empty"
  }
}
set loose 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && ![dict exists $on_chain [$inst getName]]} {
    incr loose
  }
}
if {$loose == 0} {
  pass "every scan flop is on a chain"
} else {
  miss "$loose scan flops are on no chain"
}

if {$misses > 0} {
  puts "check_floorplan: $misses misses"
  exit 1
}
puts "check_floorplan: all held"
exit 0
