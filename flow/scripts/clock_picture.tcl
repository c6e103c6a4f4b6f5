# Usage: CW_PICTURE_DB=x.odb CW_PICTURE=x.png openroad -no_init -exit clock_picture.tcl
# The clk_core tree of a partition after the tree stage, as flight lines of
# its nets: the register tree in one colour, the gate branches up to their
# gates in a second, and the nets below the gates in a third.

if {![info exists ::cw_picture_in_gui]} {
  set ::cw_picture_in_gui 1
  set ::env(QT_QPA_PLATFORM) offscreen
  read_db $::env(CW_PICTURE_DB)
  gui::show "source [file normalize [info script]]" false
  exit
}

proc picture_tree_cell {master} {
  return [regexp {^sg13g2_(buf|inv|clkbuf|clkinv|s?lgcp)_} $master]
}

# TREE WALK
set block [ord::get_db_block]
set pending [list [list [[$block findBTerm clk_core] getNet] register]]
set seen {}
while {[llength $pending] > 0} {
  set pending [lassign $pending entry]
  lassign $entry net class
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] $class
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![picture_tree_cell $master]} {
      continue
    }
    set next $class
    if {[string match gate_branch_* [$inst getName]] || [string match sg13g2_inv_* $master]} {
      set next branch
    }
    if {[string match *lgcp* $master]} {
      set next gated
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend pending [list [$output getNet] $next]
      }
    }
  }
}

gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
set colors {register 2 branch 1 gated 3}
dict for {name class} $seen {
  select -type Net -name $name -highlight [dict get $colors $class]
}
set height [ord::dbu_to_microns [[$block getBBox] getDY]]
save_image -resolution [expr {$height / 1200.0}] $::env(CW_PICTURE)
