# Usage: CW_GOOD_DB=3_3_place_gp.odb CW_BAD_DB=bad.odb openroad -no_init -exit make_bad_floorplan.tcl
# Writes a copy of a placed partition with four faults that check_floorplan.tcl
# must report: u_tmpl1 unmirrored, clk_smp moved to the north edge, the keep-out
# of u_score removed and chain 1 cut after its first flop.

read_db $::env(CW_GOOD_DB)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[string match *u_tmpl1* [$inst getName]] && [[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus FIRM
  }
  if {[string match *u_score* [$inst getName]] && [[$inst getMaster] getType] eq "BLOCK"} {
    set score [$inst getBBox]
  }
}

foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMin] <= [$score xMin] && [$box xMax] >= [$score xMax]
      && [$box yMin] <= [$score yMin] && [$box yMax] >= [$score yMax]} {
    odb::dbBlockage_destroy $blockage
  }
}

set die [$block getDieArea]
set pin [lindex [[$block findBTerm clk_smp] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set height [expr {[$box yMax] - [$box yMin]}]
set layer [$box getTechLayer]
set x0 [$box xMin]
set x1 [$box xMax]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer $x0 [expr {[$die yMax] - $height}] $x1 [$die yMax]

set net [[$block findBTerm {scan_in[1]}] getNet]
foreach iterm [$net getITerms] {
  if {[[$iterm getMTerm] getName] eq "SCD"} {
    set first [$iterm getInst]
  }
}
set next_net [[$first findITerm Q] getNet]
foreach iterm [$next_net getITerms] {
  if {[[$iterm getMTerm] getName] eq "SCD"} {
    $iterm disconnect
  }
}

write_db $::env(CW_BAD_DB)
