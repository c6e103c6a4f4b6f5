source [file join [file dirname [file normalize [info script]]] .. common scan_replace.tcl]

# SAMPLE-CLOCK FLOPS
# The top has no clk_smp chain: its only clk_smp flops are the sample reset's
# synchronizer and release stages, which scan_mode bypasses. They go back to
# plain flops so that every scan flop has a chain.
set plain_twin {
  sg13g2_sdfrbp_1  sg13g2_dfrbp_1
  sg13g2_sdfrbp_2  sg13g2_dfrbp_2
  sg13g2_sdfrbpq_1 sg13g2_dfrbpq_1
  sg13g2_sdfrbpq_2 sg13g2_dfrbpq_2
}
set block [ord::get_db_block]
set sample_clock [[$block findBTerm clk_smp] getNet]
set restored 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $plain_twin $master_name] || [[$inst findITerm CLK] getNet] ne $sample_clock} {
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getName] ni {SCD SCE}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set plain [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $plain_twin $master_name]] $name]
  foreach {pin net} $connections {
    [$plain findITerm $pin] connect $net
  }
  incr restored
}
utl::info FLW 985 "scan_replace: $restored clk_smp flops left off scan"
