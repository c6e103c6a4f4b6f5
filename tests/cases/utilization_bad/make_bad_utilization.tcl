# Usage: CW_GOOD_DB=2_floorplan.odb CW_BAD_DB=bad.odb openroad -no_init -exit make_bad_utilization.tcl
# Writes a copy of a floorplan with every fifth standard cell removed, which
# takes the starting utilization about five points under its target, so that
# utilization.tcl must fail.

read_db $::env(CW_GOOD_DB)
set block [ord::get_db_block]

set removed 0
set index 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  if {[incr index] % 5 == 0} {
    odb::dbInst_destroy $inst
    incr removed
  }
}

write_db $::env(CW_BAD_DB)
puts "make_bad_utilization: $removed of $index standard cells removed"
