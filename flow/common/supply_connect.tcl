# Connects the supply pins of every cell in a finished database by the
# global connection rules that it holds. The clock hook of commit 7b8df39
# marked the clock port buffers dont-touch, and global_connect passes such
# cells by, so their VDD and VSS stayed on no net while the rails touch
# them. Connections only, so the GDS stays as it is.
# Usage: CW_CONNECT_DB=6_final.odb openroad -no_init -exit supply_connect.tcl

read_db $::env(CW_CONNECT_DB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
  }
}
global_connect
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open
    }
  }
}
if {$open > 0} {
  utl::error FLW 957 "supply_connect: $open supply pins still on no net"
}
write_db $::env(CW_CONNECT_DB)
utl::info FLW 956 "supply_connect: every supply pin on a net"
