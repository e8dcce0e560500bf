# Port budgets by corner, for the flow's two-corner sessions.
#
# The specification's SDCs count every port delay from at_mean_arrival, the
# register clock pin nearest the mean arrival at every corner loaded. With
# the slow and fast corners in one session that pin suited the fast corner
# and lay 39.8 ps after the mean at SS, so the flow repaired input paths to
# budgets about 40 ps tighter than sign-off's, which loads one corner a
# session, and output paths to budgets about 40 ps looser (run
# input-budget-1). Here each -max budget counts from the pin nearest the
# slow corner's mean and each -min budget from the pin nearest the fast
# corner's mean, as sign-off reads the setup and hold checks that bind.
#
# Sign-off chooses its own pin from its own extraction: on band-base-19 it
# lay 11.4 ps after the pin nearest the flow's slow mean (run
# input-budget-1), so each -max budget is PORT_BUDGET_MARGIN_PS tighter here.

# '-clock CLOCK -reference_pin PIN' for the register clock pin nearest the
# mean arrival at one corner; at_mean_arrival's words where the session has
# no such corner or no clock tree yet
proc corner_reference {clock corner} {
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict exists $means $corner]} {
    return [at_mean_arrival $clock]
  }
  set mean [dict get $means $corner]
  set best {}
  dict for {pin corners} $pins {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising $name $corner]} {
      continue
    }
    set off [expr {abs([dict get $rising $name $corner] - $mean)}]
    lappend best [list $off [sta::get_full_name $pin] $pin]
  }
  if {![llength $best]} {
    error "corner_reference: $name reaches no register upright at $corner"
  }
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $best]] 0] off label pin
  return [list -clock $name -reference_pin $pin]
}

# Reads an SDC of the specification as read_sdc would, with each
# 'set NAME [at_mean_arrival CLOCK]' giving NAME_max and NAME_min as well,
# and each port delay on {*}$NAME taking the one of its -max or -min.
proc read_sdc_by_corner {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set command ""
  foreach line [split $text \n] {
    append command $line \n
    if {![info complete $command]} {
      continue
    }
    if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $command -> name clock]} {
      uplevel #0 $command
      uplevel #0 [list set ${name}_max [corner_reference $clock slow]]
      uplevel #0 [list set ${name}_min [corner_reference $clock fast]]
    } elseif {[regexp {^\s*set_(input|output)_delay\s.*\{\*\}\$(\w+)\s} $command -> kind name]} {
      if {[regexp {\s-max\s} $command] && ![regexp {\s-min\s} $command]} {
        set command [string map [list "\{*\}\$$name " "\{*\}\$${name}_max "] $command]
        if {![regexp {^(.*\s-max\s+)([0-9.]+)(\s.*)$} $command -> head value tail]} {
          error "read_sdc_by_corner: no budget after -max in $file: [string trim $command]"
        }
        set command "$head[expr {$value + $::env(PORT_BUDGET_MARGIN_PS)}]$tail"
      } elseif {[regexp {\s-min\s} $command] && ![regexp {\s-max\s} $command]} {
        set command [string map [list "\{*\}\$$name " "\{*\}\$${name}_min "] $command]
      } else {
        error "read_sdc_by_corner: a port delay in $file names neither -max nor -min alone: [string trim $command]"
      }
      uplevel #0 $command
    } else {
      uplevel #0 $command
    }
    set command ""
  }
}
