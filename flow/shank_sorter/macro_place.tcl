# The five SRAMs form the west column. From the north: u_tmpl0 (pins down) and
# u_tmpl1 (mirrored, pins up) around the template channel, u_score against the
# logic column with its own channel below it, then u_resid1 (pins down) and
# u_resid0 (mirrored, pins up) around the residual channel. Every signal pin
# is on the macro's bottom edge in Metal2.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo $::env(CW_MACRO_HALO)

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc to_dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# FIND THE SRAMS
set expected {
  u_tmpl0  RM_IHPSG13_1P_512x64_c2_bm_bist
  u_tmpl1  RM_IHPSG13_1P_512x64_c2_bm_bist
  u_score  RM_IHPSG13_1P_256x32_c2_bm_bist
  u_resid1 RM_IHPSG13_1P_512x64_c2_bm_bist
  u_resid0 RM_IHPSG13_1P_512x64_c2_bm_bist
}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set found 0
  dict for {name master} $expected {
    if {[regexp "(^|\[./\])${name}(\[./\]|\$)" [$inst getName]]} {
      if {[[$inst getMaster] getName] ne $master || [dict exists $macros $name]} {
        utl::error FLW 921 "macro_place: [$inst getName] does not fit $name ($master)"
      }
      dict set macros $name $inst
      set found 1
    }
  }
  if {!$found} {
    utl::error FLW 922 "macro_place: no place for [$inst getName]"
  }
}
if {[dict size $macros] != 5} {
  utl::error FLW 923 "macro_place: found [dict keys $macros] of [dict keys $expected]"
}

# CHANNEL HEIGHTS
# Each channel carries its macros' signal nets east to the logic column on the
# horizontal layers. After the global-route adjustments (0.5 on Metal3, 0.15
# on Metal5) a micron of height holds 1.35 / 0.42 tracks. Tie nets stay put.
proc channel_nets {insts} {
  set nets {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      set tied 0
      foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} {
          set tied 1
        }
      }
      if {!$tied} {
        dict set nets [$net getName] 1
      }
    }
  }
  return [dict size $nets]
}

set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
proc channel_height {nets row_height} {
  set height [expr {$nets * 0.42 / 1.35}]
  return [expr {ceil($height / $row_height) * $row_height}]
}

set template_nets [channel_nets [list [dict get $macros u_tmpl0] [dict get $macros u_tmpl1]]]
set score_nets [channel_nets [list [dict get $macros u_score]]]
set residual_nets [channel_nets [list [dict get $macros u_resid1] [dict get $macros u_resid0]]]
set template_channel [channel_height $template_nets $row_height]
set score_channel [channel_height $score_nets $row_height]
set residual_channel [channel_height $residual_nets $row_height]

# COLUMN
set core [$block getCoreArea]
set core_west [microns [$core xMin]]
set core_south [microns [$core yMin]]
set core_north [microns [$core yMax]]
set wide_master [[dict get $macros u_tmpl0] getMaster]
set score_master [[dict get $macros u_score] getMaster]
set wide_width [microns [$wide_master getWidth]]
set wide_height [microns [$wide_master getHeight]]
set score_width [microns [$score_master getWidth]]
set score_height [microns [$score_master getHeight]]

# The bare edges of u_tmpl1 and u_score face each other across a row-high gap
set bare_gap $row_height
set channels [expr {$template_channel + $score_channel + $residual_channel}]
set used [expr {4 * $wide_height + $score_height + $bare_gap + $channels}]
set spare [expr {$core_north - $core_south - $used}]
if {$spare < 0} {
  utl::error FLW 924 "macro_place: the column needs [format %.1f $used] um, the core is [format %.1f [expr {$core_north - $core_south}]] um"
}

# Spare height widens the channels in proportion, in whole rows
set scale [expr {1.0 + $spare / $channels}]
foreach channel {template_channel score_channel} {
  set $channel [expr {floor([set $channel] * $scale / $row_height) * $row_height}]
}
set residual_channel [expr {$core_north - $core_south - 4 * $wide_height - $score_height \
                             - $bare_gap - $template_channel - $score_channel}]

utl::info FLW 925 [format "macro_place: channels template %.2f um (%d nets), score %.2f um (%d nets), residual %.2f um (%d nets)" \
  $template_channel $template_nets $score_channel $score_nets $residual_channel $residual_nets]

# PLACE
proc put {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [to_dbu $x] [to_dbu $y]
  $inst setPlacementStatus FIRM
}

set y [expr {$core_north - $wide_height}]
put [dict get $macros u_tmpl0] $core_west $y R0
set y [expr {$y - $template_channel - $wide_height}]
put [dict get $macros u_tmpl1] $core_west $y MX
set y [expr {$y - $bare_gap - $score_height}]
put [dict get $macros u_score] [expr {$core_west + $wide_width - $score_width}] $y R0
set y [expr {$y - $score_channel - $wide_height}]
put [dict get $macros u_resid1] $core_west $y R0
set y [expr {$y - $residual_channel - $wide_height}]
put [dict get $macros u_resid0] $core_west $y MX

# KEEP-OUTS
# A full halo toward the logic column and on bare edges, one row on pin edges
# so that the read-data registers sit at the pins.
set pin_side {u_tmpl0 south u_tmpl1 north u_score south u_resid1 south u_resid0 north}
dict for {name inst} $macros {
  set box [$inst getBBox]
  set south $halo
  set north $halo
  if {[dict get $pin_side $name] eq "south"} {
    set south $row_height
  } else {
    set north $row_height
  }
  set x0 [expr {max([$core xMin], [$box xMin] - [to_dbu $halo])}]
  set y0 [expr {max([$core yMin], [$box yMin] - [to_dbu $south])}]
  set x1 [expr {min([$core xMax], [$box xMax] + [to_dbu $halo])}]
  set y1 [expr {min([$core yMax], [$box yMax] + [to_dbu $north])}]
  odb::dbBlockage_create $block $x0 $y0 $x1 $y1
  utl::info FLW 926 [format "macro_place: %s at (%.2f %.2f) %s" $name \
    [microns [$box xMin]] [microns [$box yMin]] [$inst getOrient]]
}

# The pocket beside u_score, west of it, reaches the rest only through the
# score channel, since no vertical layer crosses an SRAM. Logic left there
# congested global routing, so the pocket stays empty.
set score_box [[dict get $macros u_score] getBBox]
set above_box [[dict get $macros u_tmpl1] getBBox]
odb::dbBlockage_create $block [$core xMin] [$score_box yMin] [$score_box xMin] [$above_box yMin]
