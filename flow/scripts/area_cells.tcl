# Usage: CW_AREA_DB=2_floorplan.odb CW_AREA_CELLS=cells.tsv openroad -no_init -exit area_cells.tcl
# One line per instance: name, master, master type, area in um2 and the net on Q

foreach name {CW_AREA_DB CW_AREA_CELLS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "area_cells: $name is not set"
    exit 2
  }
}
if {![file exists $::env(CW_AREA_DB)]} {
  puts "area_cells: $::env(CW_AREA_DB) not found"
  exit 2
}

set db [odb::dbDatabase_create]
odb::read_db $db $::env(CW_AREA_DB)
set block [[$db getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]

set stream [open $::env(CW_AREA_CELLS) w]
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set output ""
  set pin [$inst findITerm Q]
  if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
    set output [[$pin getNet] getName]
  }
  puts $stream [format "%s\t%s\t%s\t%.6f\t%s" [$inst getName] [$master getName] [$master getType] $area $output]
  incr count
}
close $stream
puts "area_cells: $count instances written to $::env(CW_AREA_CELLS)"
