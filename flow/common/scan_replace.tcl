# Runs before the power grid: scan_replace crashes on IHP once the grid exists,
# so the flops are swapped here by odb and stitched after global placement.

set block [ord::get_db_block]
set db [ord::get_db]

set scan_twin {
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# A synchronizer's first stage stays a plain flop on no chain
set first_stage {(^|[./])meta(\$|_reg|\[|$)}

# SCAN ENABLE NET
set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL"} {
  utl::error FLW 901 "scan_replace: no scan_en port"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block scan_en]
  $enable_port connect $enable_net
}

# SWAP
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_twin $master_name]} {
    continue
  }
  set name [$inst getName]
  if {[regexp $first_stage $name]} {
    incr kept
    continue
  }
  set scan_master [$db findMaster [dict get $scan_twin $master_name]]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $enable_net
  incr swapped
}

utl::info FLW 902 "scan_replace: $swapped flops swapped, $kept synchronizer first stages kept"

# The test controls stay free from here on, in every stage's SDC, so that
# scan_en and scan_mode get buffered and the shift paths timed. Sign-off
# holds them per mode by case analysis.
unset_case_analysis [get_ports {scan_mode scan_en}]
