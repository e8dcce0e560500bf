# Power recovery on paths with slack (run power-1): repair_timing
# -recover_power downsizes cells and swaps them to a higher threshold where
# the slack stays above the margin. The port-latency plan's delay buffers and
# the clock trim's and balance's buffers are held, since their delay is the
# plan; the spare cells are don't-touch from the floorplan on, and the clock
# nets are not the resizer's to change.
proc recover_power_on_slack {margin_ps report} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[string match *delaybuf_* $name] || [string match *clktrim_* $name]
        || [string match *clkbal_* $name]} {
      if {![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held $inst
      }
    }
  }
  set before [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set slvt_before [slvt_share]
  repair_timing -recover_power 100 -setup_margin $margin_ps
  foreach inst $held {
    $inst setDoNotTouch 0
  }
  set handle [open $report a]
  puts $handle [format "power recovery: margin %s ps, %d cells held, worst setup %.1f -> %.1f ps, slvt %.1f%% -> %.1f%%" \
    $margin_ps [llength $held] $before [sta::time_sta_ui [sta::worst_slack_cmd max]] $slvt_before [slvt_share]]
  close $handle
}
