#!/usr/bin/env tclsh
# Usage: tclsh implant_rules.tcl INSTALLED_PLATFORM_DIR COPY_DIR
#
# The copy only ever tightens the installed platform. Changes against the kit:
#   - NONDEFAULTRULE CW_CLOCK_2W2S in the technology LEF: Metal4 and Metal5 at
#     double width (0.40 um) and double spacing (0.42 um), Metal1 to Metal3 at
#     the default width and spacing for pin access. The clock hook assigns this
#     rule to every non-leaf clock net, so the rule lives here and not in a
#     create_ndr call.
#   - DCCURRENTDENSITY halved on every routing and cut layer. The implant runs
#     without pause for ten years, so supply and clock wires keep a factor of
#     two against electromigration.
#   - Antenna ratios 10% below the kit's. Plasma charge that passes the kit's
#     limit can still weaken a gate oxide, and the implant grade leaves no
#     early-life screening.
#   - Routing tracks on the cells' grid (0.48 um in x, 0.42 um in y on Metal1
#     to Metal5). The installed make_tracks.tcl misses the pin grid.

proc read_file {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

proc write_file {path text} {
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

proc scale_number {value factor} {
  set result [expr {$value * $factor}]
  if {$result == round($result)} {
    return [expr {entier(round($result))}]
  }
  return [string trimright [format %.4f $result] 0]
}

lassign $argv source_dir copy_dir
if {$source_dir eq "" || $copy_dir eq "" || ![file isdirectory $source_dir]} {
  puts stderr "usage: tclsh implant_rules.tcl INSTALLED_PLATFORM_DIR COPY_DIR"
  exit 1
}

# FRESH COPY
file delete -force $copy_dir
file mkdir [file dirname $copy_dir]
file copy $source_dir $copy_dir
set tech_lef $copy_dir/lef/sg13g2_tech.lef
set text [read_file $tech_lef]

# CURRENT DENSITY
set pattern {(DCCURRENTDENSITY AVERAGE\s+)([0-9.]+)}
set count 0
set edited ""
set start 0
foreach {match prefix value} [regexp -all -inline -indices $pattern $text] {
  set number [string range $text {*}$value]
  append edited [string range $text $start [expr {[lindex $value 0] - 1}]]
  append edited [scale_number $number 0.5]
  set start [expr {[lindex $value 1] + 1}]
  incr count
}
append edited [string range $text $start end]
set text $edited
if {$count < 10} {
  puts stderr "implant_rules: expected current density on every layer, found $count"
  exit 1
}

# ANTENNA RATIOS
set edited ""
set start 0
set count 0
foreach {match cumulative diffusion} [regexp -all -inline -indices {ANTENNA(CUM)?(DIFF)?AREARATIO[^;]*;} $text] {
  set statement [string range $text {*}$match]
  set numbers [regexp -all -inline -indices {[0-9]+(\.[0-9]+)?} $statement]
  set scaled ""
  set from 0
  set index 0
  foreach {number fraction} $numbers {
    set digits [string range $statement {*}$number]
    append scaled [string range $statement $from [expr {[lindex $number 0] - 1}]]
    # In a PWL table only the ratio (second of each pair) is scaled
    if {[string match *PWL* $statement] && $index % 2 == 0} {
      append scaled $digits
    } else {
      append scaled [scale_number $digits 0.9]
    }
    set from [expr {[lindex $number 1] + 1}]
    incr index
  }
  append scaled [string range $statement $from end]
  append edited [string range $text $start [expr {[lindex $match 0] - 1}]]
  append edited $scaled
  set start [expr {[lindex $match 1] + 1}]
  incr count
}
append edited [string range $text $start end]
set text $edited
if {$count < 10} {
  puts stderr "implant_rules: expected antenna rules on every layer, found $count"
  exit 1
}

# CLOCK RULE
set rule {
NONDEFAULTRULE CW_CLOCK_2W2S
  LAYER Metal1
    WIDTH 0.16 ;
    SPACING 0.18 ;
  END Metal1
  LAYER Metal2
    WIDTH 0.20 ;
    SPACING 0.21 ;
  END Metal2
  LAYER Metal3
    WIDTH 0.20 ;
    SPACING 0.21 ;
  END Metal3
  LAYER Metal4
    WIDTH 0.40 ;
    SPACING 0.42 ;
  END Metal4
  LAYER Metal5
    WIDTH 0.40 ;
    SPACING 0.42 ;
  END Metal5
END CW_CLOCK_2W2S

}
if {[string first NONDEFAULTRULE $text] >= 0} {
  puts stderr "implant_rules: the installed LEF already has a non-default rule"
  exit 1
}
set end [string last "END LIBRARY" $text]
if {$end < 0} {
  puts stderr "implant_rules: no END LIBRARY in $tech_lef"
  exit 1
}
set text "[string range $text 0 [expr {$end - 1}]]$rule[string range $text $end end]"
write_file $tech_lef $text

# ROUTING TRACKS
set tracks ""
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  append tracks "make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42\n"
}
append tracks "make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28\n"
append tracks "make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0\n"
write_file $copy_dir/make_tracks.tcl $tracks

puts "implant_rules: $copy_dir written"
