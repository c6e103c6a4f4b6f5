# Runs before the tree (pre_cts.tcl). A macro output that drives a long wire
# is left to the repair, which does not buffer it: in r2c the SRAM outputs
# u_tmpl1 and u_score A_DOUT[0] drove capture registers 260 um away (80.6 and
# 77.0 fF against the 64 fF of the SRAM's tables), and in t6c partition
# outputs drove top wires to 1.27 ns. Each output of a macro named in
# CW_OUTPUT_BUFFER_MASTERS whose farthest load lies more than
# CW_OUTPUT_BUFFER_UM from the pin gets a CW_OUTPUT_BUFFER_CELL just outside
# the macro's edge beside the pin, and the short net between them is kept
# from the repair.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set far [expr {round($::env(CW_OUTPUT_BUFFER_UM) * $dbu)}]
set gap [expr {round($::env(CW_OUTPUT_BUFFER_GAP_UM) * $dbu)}]
set cell $::env(CW_OUTPUT_BUFFER_CELL)
if {[[ord::get_db] findMaster $cell] eq "NULL"} {
  utl::error FLW 976 "macro_output_buffers: no cell $cell"
}

proc cw_pin_xy {term} {
  if {[string match *dbBTerm* $term]} {
    return [lrange [$term getFirstPinLocation] 1 2]
  }
  return [lrange [$term getAvgXY] 1 2]
}

set count 0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set named 0
  foreach pattern $::env(CW_OUTPUT_BUFFER_MASTERS) {
    if {[string match $pattern [$master getName]]} {
      set named 1
    }
  }
  if {!$named} {
    continue
  }
  incr macros
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    lassign [$iterm getAvgXY] found px py
    if {!$found} {
      utl::error FLW 977 "macro_output_buffers: [$inst getName]/[[$iterm getMTerm] getName] has no pin shape"
    }
    set reach 0
    foreach term [concat [$net getITerms] [$net getBTerms]] {
      if {$term eq $iterm} {
        continue
      }
      lassign [cw_pin_xy $term] x y
      set reach [expr {max($reach, abs($x - $px) + abs($y - $py))}]
    }
    if {$reach <= $far} {
      continue
    }
    # Out through the nearest edge of the macro
    set edges [list \
      [expr {$px - [$box xMin]}] [list [expr {[$box xMin] - $gap}] $py] \
      [expr {[$box xMax] - $px}] [list [expr {[$box xMax] + $gap}] $py] \
      [expr {$py - [$box yMin]}] [list $px [expr {[$box yMin] - $gap}]] \
      [expr {[$box yMax] - $py}] [list $px [expr {[$box yMax] + $gap}]]]
    set best ""
    foreach {distance spot} $edges {
      if {$best eq "" || $distance < $best} {
        set best $distance
        set place $spot
      }
    }
    lassign $place x y
    insert_buffer -buffer_cell $cell -net [$net getName] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name cw_outbuf
    # The macro now drives only the new short net
    [$iterm getNet] setDoNotTouch 1
    incr count
  }
}
utl::info FLW 978 "macro_output_buffers: $count outputs of $macros macros buffered beside their pins"
