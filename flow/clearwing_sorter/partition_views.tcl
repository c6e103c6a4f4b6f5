# Usage: CW_SHANK_DB=x.odb CW_SHANK_SDC=x.sdc CW_CORNER=slow CW_LIBERTY="a.lib b.lib" \
#        CW_RC=setRC.tcl CW_VIEWS=dir openroad -no_init -exit partition_views.tcl
# Provisional views of the partition, written from its own database until it
# hands over its abstract. One corner a session, since with several loaded
# every view gets the slow corner's clock-to-output.

read_db $::env(CW_SHANK_DB)
foreach library $::env(CW_LIBERTY) {
  read_liberty $library
}
source $::env(CW_RC)

# A built tree has a few buffers on the clock port, an unbuilt one every flop
set block [ord::get_db_block]
set clock_sinks [llength [[[$block findBTerm clk_core] getNet] getITerms]]
set ::clock_tree_built [expr {$clock_sinks < 100}]

# The view leaves the clock ports undriven, as the partition's own views will
set ::env(CW_TIMING_VIEW) 1
read_sdc $::env(CW_SHANK_SDC)

# Wires count only once the cells have a place. A database from before the
# flow's resizing step still has unbuffered high-fanout nets, which would
# give the reset pins a load of tens of picofarads, so the design is
# repaired here first, in this session only.
set cells 0
set placed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE"} {
    incr cells
    if {[$inst isPlaced]} {
      incr placed
    }
  }
}
if {$placed > $cells / 2} {
  estimate_parasitics -placement
  set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
  repair_design
  estimate_parasitics -placement
}
utl::info FLW 975 "partition_views: [file tail $::env(CW_SHANK_DB)], $placed of $cells cells placed, corner $::env(CW_CORNER)"

# The view must not add the partition's own source latency
set_clock_latency -source 0 [all_clocks]
file mkdir $::env(CW_VIEWS)
set library $::env(CW_VIEWS)/shank_sorter_$::env(CW_CORNER).lib
write_timing_model $library
source [file join [file dirname [file normalize [info script]]] .. common clock_means.tcl]
cw_write_clock_means $::env(CW_VIEWS)/shank_sorter_$::env(CW_CORNER)_clocks.txt

# Without a tree the timer reads the unbuffered clock net as an insertion of
# about 10 ns and takes it off every output arc at an ideal-clocked top, so
# the view states no insertion instead.
if {!$::clock_tree_built} {
  set channel [open $library r]
  set lines [split [read $channel] "\n"]
  close $channel
  set pending 0
  set edited {}
  foreach line $lines {
    if {[string match {*timing_type : m??_clock_tree_path;*} $line]} {
      set pending 2
    } elseif {$pending > 0 && [regsub {values\("[-0-9.]+"\)} $line {values("0.00000")} line]} {
      incr pending -1
    }
    lappend edited $line
  }
  set channel [open $library w]
  puts -nonewline $channel [join $edited "\n"]
  close $channel
}

if {$::env(CW_CORNER) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(CW_VIEWS)/shank_sorter.lef
}
