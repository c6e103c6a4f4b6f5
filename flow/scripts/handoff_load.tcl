# CORNERS
set corners [expr {[info exists ::env(CW_CORNERS)] ? $::env(CW_CORNERS) : {slow typ fast}}]
define_corners {*}$corners
foreach corner $corners {
  foreach library $::env(CW_LIBERTY_$corner) {
    read_liberty -corner $corner $library
  }
}

# NETLIST
read_verilog $::env(CW_NETLIST)
link_design $::env(CW_DESIGN)
puts "handoff_load: $::env(CW_DESIGN) linked from [file tail $::env(CW_NETLIST)] with [llength [get_cells *]] instances"
