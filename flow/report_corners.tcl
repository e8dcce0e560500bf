# setup and hold by corner, after report_stage
proc report_corners {file} {
  set handle [open $file a]
  foreach name $::env(CORNERS) {
    set scene [sta::find_scene $name]
    set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
    puts $handle [format "%-14s %.1f" ${name}_wns_ps [expr {min(0.0, $setup)}]]
    puts $handle [format "%-14s %.1f" ${name}_tns_ps \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]]
    puts $handle [format "%-14s %.1f" ${name}_hold_ps \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  }
  close $handle
}

# register clock arrival by clock and corner: least, mean and greatest
proc report_clock_insertion {file} {
  set handle [open $file a]
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    set times {}
    dict for {pin corners} $pins {
      dict for {corner time} $corners {
        dict lappend times $corner [sta::time_sta_ui $time]
      }
    }
    dict for {corner values} $times {
      set least [tcl::mathfunc::min {*}$values]
      set greatest [tcl::mathfunc::max {*}$values]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      puts $handle [format "insertion %s %s min %.1f mean %.1f max %.1f skew %.1f sinks %d" \
        $clock $corner $least $mean $greatest [expr {$greatest - $least}] [llength $values]]
    }
  }
  close $handle
}
