proc utilization {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {![string match FILL* [$master getName]] && ![string match DECAP* [$master getName]]} {
      set cells [expr {$cells + $area}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  return [list $cells [expr {100.0 * $cells / ($core_area - $macros)}]]
}

proc slvt_share {} {
  set total 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> tag] && ![string match TAP* $name]} {
      incr total
      if {$tag eq "SL"} {
        incr slvt
      }
    }
  }
  return [expr {100.0 * $slvt / max(1, $total)}]
}

proc report_stage {file title {access w}} {
  lassign [utilization] cells util
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  set handle [open $file $access]
  puts $handle "$title"
  puts $handle [format "wns_ps         %.1f" [expr {min(0.0, $setup)}]]
  puts $handle [format "worst_setup_ps %.1f" $setup]
  puts $handle [format "tns_ps         %.1f" $tns]
  puts $handle [format "worst_hold_ps  %.1f" $hold]
  puts $handle [format "cell_area_um2  %.1f" $cells]
  puts $handle [format "util_pct       %.1f" $util]
  puts $handle [format "slvt_pct       %.1f" [slvt_share]]
  close $handle
}
