# Runs before the tree. The builder puts SRAMs on a macro tree of their own,
# joined to the register tree only at the port, and pads it with delay
# buffers to the registers' insertion. The SRAM read path then carries the
# aging derate on two separate 2 ns branches (0.44 ns at the slow corner).
# The SRAM clock pins are taken off the clock net here, and the clock hook
# hangs each on the register tree next to its neighbours' leaves.

set block [ord::get_db_block]
set ::cw_sram_clocks {}
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    continue
  }
  set iterm [$inst findITerm A_CLK]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  lappend ::cw_sram_clocks [list [$inst getName] [$net getName]]
  $iterm disconnect
}
utl::info FLW 961 "sram_clock: [llength $::cw_sram_clocks] SRAM clock pins taken off the tree"
