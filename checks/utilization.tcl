# Usage: CW_START_DB=2_floorplan.odb [CW_FINAL_DB=6_final.odb] \
#        CW_UTILIZATION_TARGET=52 CW_UTILIZATION_TOLERANCE=1 \
#        openroad -no_init -exit checks/utilization.tcl
# Exits 1 when the starting utilization is off target and 2 when it cannot run.

proc cannot_run {text} {
  puts "utilization: FAIL, cannot run: $text"
  exit 2
}

foreach name {CW_START_DB CW_UTILIZATION_TARGET CW_UTILIZATION_TOLERANCE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    cannot_run "$name is not set"
  }
}
set target $::env(CW_UTILIZATION_TARGET)
set tolerance $::env(CW_UTILIZATION_TOLERANCE)
if {![string is double -strict $target] || ![string is double -strict $tolerance]} {
  cannot_run "target '$target' and tolerance '$tolerance' must be numbers"
}

# Standard cells and macros over the core. Fill, decap (both CORE SPACER)
# and antenna diodes are left out, since they only take up what is free.
proc utilization {path} {
  if {![file exists $path]} {
    cannot_run "$path not found"
  }
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $path} message]} {
    cannot_run "$path: $message"
  }
  set block [[$db getChip] getBlock]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set cell_area 0.0
  set macros 0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      incr macros
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ni {CORE_SPACER CORE_ANTENNACELL}} {
      incr cells
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  if {$core_area <= 0} {
    cannot_run "$path has no core area"
  }
  odb::dbDatabase_destroy $db
  return [list [expr {100.0 * ($cell_area + $macro_area) / $core_area}] $cells $cell_area $macros $macro_area $core_area]
}

# STARTING UTILIZATION
lassign [utilization $::env(CW_START_DB)] start cells cell_area macros macro_area core_area
puts [format "utilization: start %.2f%% from %d cells (%.0f um2) and %d macros (%.0f um2) in a core of %.0f um2, %s" \
  $start $cells $cell_area $macros $macro_area $core_area [file tail $::env(CW_START_DB)]]

# FINAL UTILIZATION
if {[info exists ::env(CW_FINAL_DB)] && $::env(CW_FINAL_DB) ne ""} {
  lassign [utilization $::env(CW_FINAL_DB)] final cells cell_area macros macro_area core_area
  puts [format "utilization: final %.2f%% from %d cells (%.0f um2) and %d macros (%.0f um2), %s, for information" \
    $final $cells $cell_area $macros $macro_area [file tail $::env(CW_FINAL_DB)]]
} else {
  puts "utilization: final not measured, no routed database given"
}

if {abs($start - $target) <= $tolerance} {
  puts [format "utilization: PASS, start %.2f%% within %s +/- %s%%" $start $target $tolerance]
  exit 0
}
puts [format "utilization: FAIL, start %.2f%% outside %s +/- %s%%" $start $target $tolerance]
exit 1
