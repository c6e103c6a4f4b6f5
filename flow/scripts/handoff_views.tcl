foreach lef $::env(CW_LEF) {
  read_lef $lef
}
set master [[ord::get_db] findMaster $::env(CW_DESIGN)]
if {$master eq "NULL"} {
  puts "handoff_views: no macro $::env(CW_DESIGN) in the LEF"
  exit 1
}
set lef_pins {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} {
    lappend lef_pins [$mterm getName]
  }
}
set supplies {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        dict set supplies [$mterm getName] [[$box getTechLayer] getName] 1
      }
    }
  }
}
puts "handoff_views: LEF [$master getName] [expr {[$master getWidth] / 1000.0}] x [expr {[$master getHeight] / 1000.0}] um, [llength $lef_pins] signal pins"
dict for {net layers} $supplies {
  puts "handoff_views: supply $net on [join [dict keys $layers] {, }]"
}

# Every Liberty view must have exactly the LEF's signal pins
set faults 0
foreach library $::env(CW_VIEWS) {
  set name [file rootname [file tail $library]]
  read_liberty $library
  set lib_pins {}
  foreach port [get_lib_pins $name/$::env(CW_DESIGN)/*] {
    if {![$port is_bus]} {
      lappend lib_pins [get_name $port]
    }
  }
  set missing [lmap pin $lef_pins {expr {$pin in $lib_pins ? [continue] : $pin}}]
  set extra [lmap pin $lib_pins {expr {$pin in $lef_pins ? [continue] : $pin}}]

  # The view writer lists the supply pins as plain inputs
  set supply_inputs [lmap pin $extra {expr {[dict exists $supplies $pin] ? $pin : [continue]}}]
  set extra [lmap pin $extra {expr {[dict exists $supplies $pin] ? [continue] : $pin}}]
  puts "handoff_views: $name, [llength $lib_pins] pins, [llength $missing] missing, [llength $extra] not in the LEF,\
    supplies as inputs: [join $supply_inputs {, }]"
  if {[llength $missing] || [llength $extra]} {
    puts "handoff_views: FAIL $name, missing: $missing, not in the LEF: $extra"
    incr faults
  }
}
if {$faults} {
  exit 1
}
