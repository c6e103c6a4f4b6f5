source [file join [file dirname [info script]] handoff_load.tcl]
foreach corner $corners {
  read_spef -corner $corner $::env(CW_SPEF_$corner)
}

# The project's SDC selects its mode from SIGNOFF_MODE and sources the port
# budget helper, which few tools have. It is read here with the tree marked
# as built, as sign-off reads it, and written back as plain SDC with every
# budget's reference register named for all three corners at once.
set ::env(SIGNOFF_MODE) $::env(CW_MODE)
set ::clock_tree_built 1
read_sdc $::env(CW_SDC)
write_sdc -digits 4 -no_timestamp $::env(CW_OUT)
puts "handoff_sdc: $::env(CW_DESIGN) $::env(CW_MODE) written to [file tail $::env(CW_OUT)]"
