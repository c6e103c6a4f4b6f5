# SRAM CAPTURE REGISTERS
# Each SRAM output drives one register, which must stand at the pin, since
# A_CLK to A_DOUT takes most of the period in aging. Global placement pulled
# some of them up to 470 um towards their readers, and the output buffers and
# a repair buffer on those nets took 0.26 ns from the template reads in
# aging. Each such register is moved just outside the halo beside its pin,
# and the detailed placer legalizes it there.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($::env(CW_MACRO_HALO) * $dbu)}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set moved 0
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set loads {}
    foreach load [[$iterm getNet] getITerms] {
      if {$load ne $iterm} {
        lappend loads $load
      }
    }
    if {[llength $loads] != 1
        || ![string match sg13g2_sdf* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      utl::error FLW 1020 "sram_capture: [$iterm getName] drives [llength $loads] loads, not one register"
    }
    set register [[lindex $loads 0] getInst]
    lassign [$iterm getAvgXY] found x y
    set width [[$register getMaster] getWidth]
    if {$y > ([$box yMin] + [$box yMax]) / 2} {
      set target_y [expr {[$box yMax] + $halo}]
    } else {
      set target_y [expr {[$box yMin] - $halo - $row_height}]
    }
    $register setLocation [expr {$x - $width / 2}] $target_y
    incr moved
  }
}
utl::info FLW 1021 "sram_capture: $moved capture registers moved beside their SRAM pins"
