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

# A leaf's register sinks in two clusters by place, each behind a buffer
# of its own at its centroid, so that both keep one arrival. The clusters
# are two-means on the sinks' locations, seeded with the two sinks farthest
# apart: a split by distance from the driver put a register 96 um from
# the rest into the same half, and the half's buffer at the centroid drove
# it through a 72 um wire (73.5 ps at SS on the routed profile top, 66.4 ps
# in sign-off's TT check). A lone register gets a buffer of its own.
proc split_leaf {driver buffer_cell name} {
  set output [get_pins -of_objects [get_cells $driver] -filter "direction == output"]
  set net [get_nets -of_objects $output]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set loads {}
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    if {![get_property $pin is_register_clock]} {
      continue
    }
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    lappend loads [list $pin $x $y]
  }
  if {![llength $loads]} {
    return 0
  }
  set parts [split_two_means $loads]
  foreach part $parts suffix {near far} {
    if {![llength $part]} {
      continue
    }
    set pins {}
    set sx 0.0
    set sy 0.0
    foreach load $part {
      lappend pins [lindex $load 0]
      set sx [expr {$sx + [lindex $load 1]}]
      set sy [expr {$sy + [lindex $load 2]}]
    }
    set count [llength $pins]
    insert_buffer -buffer_cell $buffer_cell -load_pins $pins \
      -location [list [expr {$sx / $count / $dbu}] [expr {$sy / $count / $dbu}]] \
      -buffer_name ${name}_$suffix -net_name ${name}_${suffix}_net
  }
  estimate_parasitics -placement
  return 1
}

# LOADS, a list of {pin x y}, in two clusters by Manhattan distance to the
# clusters' centroids, seeded with the two loads farthest apart. One load
# gives one cluster and an empty one.
proc split_two_means {loads} {
  if {[llength $loads] == 1} {
    return [list {} $loads]
  }
  set best -1
  foreach a $loads {
    foreach b $loads {
      set d [expr {abs([lindex $a 1] - [lindex $b 1]) + abs([lindex $a 2] - [lindex $b 2])}]
      if {$d > $best} {
        set best $d
        set centres [list [lrange $a 1 2] [lrange $b 1 2]]
      }
    }
  }
  set parts {}
  for {set pass 0} {$pass < 20} {incr pass} {
    set next [list {} {}]
    foreach load $loads {
      lassign $load pin x y
      set d0 [expr {abs($x - [lindex $centres 0 0]) + abs($y - [lindex $centres 0 1])}]
      set d1 [expr {abs($x - [lindex $centres 1 0]) + abs($y - [lindex $centres 1 1])}]
      set side [expr {$d1 < $d0 ? 1 : 0}]
      lset next $side [concat [lindex $next $side] [list $load]]
    }
    if {$next eq $parts} {
      break
    }
    set parts $next
    set centres {}
    foreach part $parts {
      set sx 0.0
      set sy 0.0
      foreach load $part {
        set sx [expr {$sx + [lindex $load 1]}]
        set sy [expr {$sy + [lindex $load 2]}]
      }
      lappend centres [list [expr {$sx / [llength $part]}] [expr {$sy / [llength $part]}]]
    }
  }
  return $parts
}

# The worst slew at CLOCK's register and macro clock pins, with its pin.
proc worst_sink_slew {clock} {
  set worst 0.0
  set at ""
  dict for {pin arrivals} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      if {[catch {get_full_name $pin} at]} {
        set at $pin
      }
    }
  }
  return [list $worst $at]
}

# Runs SCRIPT in the caller's frame; on a stale estimate (EST-0104) it
# estimates again and runs SCRIPT once more. At the profile top the estimate
# went stale on a net changed earlier in the round, and on the band of the
# clock-gated table flags (power recovery) during a leaf's upsize or split.
proc with_fresh_estimate {script report_handle what} {
  if {[catch {uplevel 1 $script} message options]} {
    if {![string match *EST-0104* $message]} {
      return -options $options $message
    }
    puts $report_handle "estimate refreshed before $what"
    estimate_parasitics -placement
    return [uplevel 1 $script]
  }
  return $message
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
        with_fresh_estimate {replace_cell $inst $larger} $handle $name
        puts $handle [format "slew  %-40s %.1f ps, %s to %s" $name $slew $master $larger]
      } else {
        if {![with_fresh_estimate {split_leaf $name $::env(CLOCK_SPLIT_CELL) clktrim_split_$index} $handle $name]} {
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
        with_fresh_estimate $command $handle [get_full_name $input]
        incr index
      }
      puts $handle [format "early %-40s %.1f ps before the mean, %d buffers" $name $early $count]
      incr changed $count
    }
  }
  close $handle
  return $changed
}
