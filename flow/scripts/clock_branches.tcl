# Usage: CW_DB=x.odb CW_LIBERTY="libs" CW_SDC=x.sdc [CW_SPEF=x.spef] [CW_MODE=aging] [CW_OUT=x.tsv]
#          openroad -no_init -exit -threads 1 flow/scripts/clock_branches.tcl
# With no CW_DB the design loaded in the session is read as it stands.
# clk_core arrivals by branch of the tree: registers on no gate, the lane and
# window gates, the latch words (inverter, gate, gate tree) and the SRAM
# clock pins. Late arrivals of the port's rising edge at the slow corner of
# the Liberty given, from the port, with the SDC's driver at the port. A
# latch counts at its closing edge. Without CW_SPEF the parasitics are
# placement estimates, or the session's own where CW_PARASITICS=session.

if {[info exists ::env(CW_DB)]} {
  foreach library $::env(CW_LIBERTY) { read_liberty $library }
  read_db $::env(CW_DB)
  if {[info exists ::env(CW_MODE)]} {
    set ::SIGNOFF_MODE $::env(CW_MODE)
  }
  set ::clock_tree_built 1
  read_sdc $::env(CW_SDC)
  if {[info exists ::env(CW_SPEF)]} {
    read_spef $::env(CW_SPEF)
  } else {
    source [file join [file dirname [file normalize [info script]]] .. common set_rc.tcl]
    estimate_parasitics -placement
  }
} elseif {![info exists ::env(CW_PARASITICS)] || $::env(CW_PARASITICS) ne "session"} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
}

set branch_block [ord::get_db_block]
set branch_port [$branch_block findBTerm clk_core]
set ::port_arrival [get_property [lindex [get_property [get_clocks clk_core] sources] 0] arrival_max_rise]

proc branch_tree_cell {master} {
  return [regexp {^sg13g2_(buf|inv|clkbuf|clkinv|dlygate\w*|s?lgcp)_} $master]
}

proc branch_arrival {iterm inverted} {
  set edge [expr {$inverted ? "arrival_max_fall" : "arrival_max_rise"}]
  return [expr {[get_property [get_pins [$iterm getName]] $edge] - $::port_arrival}]
}

# TREE WALK
# Each sink carries its depth in tree cells, the inversion, the first clock
# gate on its path and that gate's inverter if the gate is a latch word's.
set sinks {}
set pending [list [list [$branch_port getNet] 0 0 {} {}]]
set seen {}
while {[llength $pending] > 0} {
  set pending [lassign $pending entry]
  lassign $entry net depth inverted gate inverter
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![branch_tree_cell $master]} {
      # Antenna diodes load the net and clock nothing
      if {![string match *antenna* $master]} {
        lappend sinks [list $iterm $depth $inverted $gate $inverter]
      }
      continue
    }
    if {[regexp {lgcp} $master]} {
      if {[$iterm getMTerm] ne [[$inst findITerm CLK] getMTerm]} {
        continue
      }
      set next_gate $inst
      set next_inverter $inverter
    } else {
      set next_gate $gate
      set next_inverter [expr {[regexp {inv} $master] && $gate eq "" ? $inst : $inverter}]
    }
    set next_inverted [expr {$inverted ^ [regexp {inv} $master]}]
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend pending [list [$output getNet] [expr {$depth + 1}] $next_inverted $next_gate $next_inverter]
      }
    }
  }
}

# CLASSES
set rows {}
foreach sink $sinks {
  lassign $sink iterm depth inverted gate inverter
  set master [[[$iterm getInst] getMaster] getName]
  if {[string match RM_* $master]} {
    set class sram
  } elseif {$gate eq ""} {
    set class free
  } elseif {$inverter ne ""} {
    set class latch_word
  } else {
    set class gated
  }
  set arrival [branch_arrival $iterm $inverted]
  set gate_name [expr {$gate eq "" ? "-" : [$gate getName]}]
  set gate_arrival -
  set inverter_arrival -
  if {$gate ne ""} {
    set gate_arrival [format %.4f [branch_arrival [$gate findITerm CLK] [expr {$inverter ne ""}]]]
  }
  if {$inverter ne ""} {
    set inverter_arrival [format %.4f [branch_arrival [$inverter findITerm A] 0]]
  }
  lappend rows [list $arrival $class $depth [$iterm getName] $gate_name $gate_arrival $inverter_arrival]
}
set rows [lsort -real -index 0 $rows]

if {[info exists ::env(CW_OUT)]} {
  set channel [open $::env(CW_OUT) w]
  puts $channel "arrival\tclass\tdepth\tpin\tgate\tgate_arrival\tinverter_arrival"
  foreach row $rows {
    puts $channel [join [lreplace $row 0 0 [format %.4f [lindex $row 0]]] \t]
  }
  close $channel
}

# SUMMARY
set earliest [lindex $rows 0 0]
set latest [lindex $rows end 0]
puts [format "clock_branches: %d sinks, earliest %.3f ns, latest %.3f ns, spread %.3f ns" \
  [llength $rows] $earliest $latest [expr {$latest - $earliest}]]
foreach class {free gated latch_word sram} {
  set levels {}
  foreach row $rows {
    if {[lindex $row 1] eq $class} {
      dict lappend levels [lindex $row 2] [lindex $row 0]
    }
  }
  foreach depth [lsort -integer [dict keys $levels]] {
    set values [dict get $levels $depth]
    puts [format "clock_branches: %-10s depth %2d  %5d sinks  %.3f to %.3f ns" $class $depth \
      [llength $values] [lindex $values 0] [lindex $values end]]
  }
}
foreach {label first last} {earliest 0 4 latest end-4 end} {
  foreach row [lrange $rows $first $last] {
    puts [format "clock_branches: %-8s %.3f %-10s depth %2d %s (gate %s)" $label {*}[lrange $row 0 4]]
  }
}
