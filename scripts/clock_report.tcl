# Clock arrival at both levels, in a session that holds the top's database,
# both corners, the SDC read after the tree and the parasitics.
# usage: clock_report FILE {corner view_suffix ...} VIEW_PREFIX LIMIT_PS
# Returns the number of bands whose target the top's registers miss.

# The band's target: the mean clock arrival at its port registers, written
# with each timing view (flow/views.tcl).
proc view_insertion {file} {
  set file [file rootname $file].clock
  set handle [open $file]
  set text [read $handle]
  close $handle
  if {![regexp {port_register_mean_ps ([-0-9.]+)} $text -> value]} {
    error "clock_report: no port register mean in $file"
  }
  return $value
}

proc clock_report {file views view_prefix limit} {
  set handle [open $file w]
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  set registers [dict get $latencies clk_core]
  set misses 0
  foreach {corner suffix} $views {
    set times {}
    dict for {pin corners} $registers {
      lappend times [sta::time_sta_ui [dict get $corners $corner]]
    }
    set least [tcl::mathfunc::min {*}$times]
    set greatest [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts $handle [format "top registers %-5s mean %6.1f min %6.1f max %6.1f skew %5.1f sinks %d" \
      $corner $mean $least $greatest [expr {$greatest - $least}] [llength $times]]
    set insertion [view_insertion ${view_prefix}_$suffix.lib]
    foreach inst [get_cells -filter "ref_name == demb_band" *] {
      set pin [get_pins [get_full_name $inst]/clk_core]
      set arrival [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk_core $corner]
      set arrival [sta::time_sta_ui $arrival]
      set target [expr {$arrival + $insertion}]
      set offset [expr {$mean - $target}]
      set status [expr {abs($offset) <= $limit ? "ok" : "MISS"}]
      if {$status eq "MISS"} {
        incr misses
      }
      puts $handle [format "%-4s %-8s %-5s pin %6.1f insertion %6.1f target %6.1f top mean %6.1f offset %6.1f" \
        $status [get_full_name $inst] $corner $arrival $insertion $target $mean $offset]
    }
  }
  close $handle
  return $misses
}
