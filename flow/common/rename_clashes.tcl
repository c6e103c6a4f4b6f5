# Renames, in a finished database, every cell that shares a net's name, as
# the ECO round does: the clock hook of commit 188d92a named its split
# buffers after their nets, which a Verilog netlist cannot hold. Names only,
# so the GDS stays as it is.
# Usage: CW_RENAME_DB=6_final.odb openroad -no_init -exit rename_clashes.tcl

read_db $::env(CW_RENAME_DB)
set block [ord::get_db_block]
set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$block findNet $name] ne "NULL"} {
    $inst rename [regsub {(\d+)$} $name {_buffer\1}]
    incr renamed
  }
}
write_db $::env(CW_RENAME_DB)
utl::info FLW 955 "rename_clashes: $renamed cells renamed apart from their nets"
