# The top's clock balance against the bands (R6). The tree builder balances
# each band by the insertion in its timing view, but coarsely: on the routed
# band's views the top's registers came out 20 to 70 ps after each band's pin
# arrival plus its insertion (demb-base-11). A band whose target lies early
# gets delay buffers in front of its clock pin, one at a time, until its
# target is within the step of the top's registers' mean at the slow corner.
# A band whose target lies late is only reported: the top's registers cannot
# be made later here without moving every other band.
# usage: balance_bands VIEW_PREFIX BUFFER_CELL TOLERANCE_PS MAX_BUFFERS REPORT

source scripts/clock_report.tcl

proc band_offsets {view_prefix} {
  set insertion [view_insertion ${view_prefix}_SS.lib]
  set registers [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk_core]
  set times {}
  dict for {pin corners} $registers {
    lappend times [sta::time_sta_ui [dict get $corners slow]]
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set offsets {}
  foreach inst [get_cells -filter "ref_name == demb_band" *] {
    set pin [get_pins [get_full_name $inst]/clk_core]
    set arrival [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk_core slow]
    set target [expr {[sta::time_sta_ui $arrival] + $insertion}]
    dict set offsets [get_full_name $inst] [expr {$mean - $target}]
  }
  return $offsets
}

proc balance_bands {view_prefix buffer_cell tolerance max_buffers report} {
  set block [ord::get_db_block]
  set handle [open $report w]
  set added [dict create]
  for {set round 0} {$round <= $max_buffers} {incr round} {
    estimate_parasitics -placement
    set offsets [band_offsets $view_prefix]
    set late {}
    dict for {name offset} $offsets {
      puts $handle [format "round %d %-8s offset %6.1f ps" $round $name $offset]
      if {$offset > $tolerance} {
        lappend late $name
      }
    }
    if {![llength $late] || $round == $max_buffers} {
      break
    }
    foreach name $late {
      set iterm [[$block findInst $name] findITerm clk_core]
      lassign [$iterm getAvgXY] found x y
      set dbu [$block getDbUnitsPerMicron]
      set count [expr {[dict exists $added $name] ? [dict get $added $name] + 1 : 1}]
      dict set added $name $count
      set tag [string map {/ _} $name]
      insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins $name/clk_core] \
        -location [list [expr {double($x) / $dbu + 1.0}] [expr {double($y) / $dbu}]] \
        -buffer_name clkbal_${tag}_$count -net_name clkbal_${tag}_$count
    }
  }
  set misses 0
  dict for {name offset} [band_offsets $view_prefix] {
    set buffers [expr {[dict exists $added $name] ? [dict get $added $name] : 0}]
    set status [expr {abs($offset) <= $tolerance ? "ok" : "MISS"}]
    if {$status eq "MISS"} {
      incr misses
    }
    puts $handle [format "%-4s %-8s offset %6.1f ps after %d buffers" $status $name $offset $buffers]
  }
  close $handle
  return $misses
}
