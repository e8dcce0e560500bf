# clock sinks of CLOCK grouped by the cell that drives them, with each
# group's mean and each corner's mean over every sink
proc clock_groups {clock corners} {
  set groups {}
  set sums {}
  set count 0
  dict for {pin arrivals} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock] {
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    set name [get_full_name [$driver instance]]
    foreach corner $corners {
      set time [sta::time_sta_ui [dict get $arrivals $corner]]
      dict lappend groups $name $corner $time
      if {![dict exists $sums $corner]} {
        dict set sums $corner 0.0
      }
      dict set sums $corner [expr {[dict get $sums $corner] + $time}]
    }
    dict lappend groups $name slew [get_property $pin slew_max]
    incr count
  }
  set means {}
  foreach corner $corners {
    dict set means $corner [expr {[dict get $sums $corner] / $count}]
  }
  return [list $groups $means]
}

proc group_mean {group corner} {
  set times {}
  foreach {key value} $group {
    if {$key eq $corner} {
      lappend times $value
    }
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

proc group_slew {group} {
  set slews {}
  foreach {key value} $group {
    if {$key eq "slew"} {
      lappend slews $value
    }
  }
  return [tcl::mathfunc::max {*}$slews]
}

# A leaf's register sinks in two halves, nearer and farther from the
# driver, each behind a buffer of its own at its centroid, so that both
# halves keep one arrival. A lone register gets a buffer of its own.
proc split_leaf {driver buffer_cell name} {
  set output [get_pins -of_objects [get_cells $driver] -filter "direction == output"]
  set net [get_nets -of_objects $output]
  set origin [[sta::sta_to_db_inst [get_cells $driver]] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set loads {}
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    if {![get_property $pin is_register_clock]} {
      continue
    }
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    set distance [expr {abs($x - [$origin xMin]) + abs($y - [$origin yMin])}]
    lappend loads [list $distance $pin $x $y]
  }
  if {![llength $loads]} {
    return 0
  }
  set loads [lsort -real -index 0 $loads]
  set half [expr {[llength $loads] / 2}]
  set parts [list [lrange $loads 0 [expr {$half - 1}]] [lrange $loads $half end]]
  if {$half == 0} {
    set parts [list {} $loads]
  }
  foreach part $parts suffix {near far} {
    if {![llength $part]} {
      continue
    }
    set pins {}
    set sx 0.0
    set sy 0.0
    foreach load $part {
      lappend pins [lindex $load 1]
      set sx [expr {$sx + [lindex $load 2]}]
      set sy [expr {$sy + [lindex $load 3]}]
    }
    set count [llength $pins]
    insert_buffer -buffer_cell $buffer_cell -load_pins $pins \
      -location [list [expr {$sx / $count / $dbu}] [expr {$sy / $count / $dbu}]] \
      -buffer_name ${name}_$suffix -net_name ${name}_${suffix}_net
  }
  estimate_parasitics -placement
  return 1
}

# Leaf drivers whose sinks' slew at the slow corner is over SLEW_PS are
# upsized up to a BUFx16f and then split in two halves. Leaf groups that
# arrive more than WINDOW_PS before the mean of every sink at the slow
# corner get a delay buffer ahead of their driver for each STEP_PS that
# they are early. Returns the cells changed.
proc trim_clock {clock slew_ps window_ps step_ps buffer_cell report} {
  set sizes {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
  set handle [open $report a]
  lassign [clock_groups $clock {slow fast}] groups means
  set slow_mean [dict get $means slow]
  upvar #0 clock_trim_index index
  if {![info exists index]} {
    set index 0
  }
  set changed 0
  dict for {name group} $groups {
    set inst [get_cells $name]
    set master [get_property $inst ref_name]
    set slew [group_slew $group]
    set early [expr {$slow_mean - [group_mean $group slow]}]
    if {$slew > $slew_ps} {
      set at [lsearch $sizes $master]
      if {$at >= 0 && $at < [lsearch $sizes BUFx16f_ASAP7_75t_L]} {
        set larger [lindex $sizes [expr {$at + 1}]]
        replace_cell $inst $larger
        puts $handle [format "slew  %-40s %.1f ps, %s to %s" $name $slew $master $larger]
      } else {
        if {![split_leaf $name $::env(CLOCK_SPLIT_CELL) clktrim_split_$index]} {
          puts $handle [format "slew  %-40s %.1f ps, %s left as it is" $name $slew $master]
          continue
        }
        puts $handle [format "slew  %-40s %.1f ps, %s split in two halves" $name $slew $master]
        incr index
      }
      incr changed
      continue
    }
    if {$early > $window_ps && [string match BUF* $master]} {
      set count [expr {int(($early - $window_ps / 2.0) / $step_ps + 0.5)}]
      set input [get_pins $name/A]
      for {set i 0} {$i < $count} {incr i} {
        set net [get_nets -of_objects $input]
        set command [list insert_buffer -net $net -load_pins $input -buffer_cell $buffer_cell \
          -buffer_name clktrim_buf_$index -net_name clktrim_net_$index]
        # At the profile top the estimate went stale on a net changed earlier
        # in the round (EST-0104): estimate again and retry once.
        if {[catch $command message]} {
          if {![string match *EST-0104* $message]} {
            error $message
          }
          puts $handle "estimate refreshed before [get_full_name $input]"
          estimate_parasitics -placement
          eval $command
        }
        incr index
      }
      puts $handle [format "early %-40s %.1f ps before the mean, %d buffers" $name $early $count]
      incr changed $count
    }
  }
  close $handle
  return $changed
}
