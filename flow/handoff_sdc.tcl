set design $::env(DESIGN)
set corner $::env(VIEW_CORNER)
set project_sdc $::env(PROJECT_SDC)
set handoff_sdc $::env(HANDOFF_SDC)

read_db $::env(HANDOFF_SOURCE)/6_final.odb
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib [concat $::env(VIEW_LIB_FILES) $::env(MACRO_LIBS) $::env(HANDOFF_BLOCK_LIBS)] {
  read_liberty $lib
}
source $::env(PLATFORM_DIR)/setRC.tcl

proc worst {min_max args} {
  set worst ""
  foreach end [find_timing_paths -path_delay $min_max -group_path_count 1 {*}$args] {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return [expr {$worst eq "" ? "none" : [format %.1f $worst]}]
}

# worst setup and hold slack of every path, of the input and of the output paths
proc slacks {} {
  set inputs [all_inputs -no_clocks]
  set outputs [all_outputs]
  return [list setup [worst max] hold [worst min] \
    "input setup" [worst max -from $inputs] "input hold" [worst min -from $inputs] \
    "output setup" [worst max -to $outputs] "output hold" [worst min -to $outputs]]
}

# read back: the hand-off copy alone, with none of the sign-off procedures in the session,
# must time the layout as the project's constraints do
if {[info exists ::env(HANDOFF_READ_BACK)]} {
  read_sdc $handoff_sdc
  if {[info commands at_mean_arrival] ne ""} {
    error "$handoff_sdc still loads the port budget procedures"
  }
  read_spef $::env(HANDOFF_SPEF)
  set file [open $::env(HANDOFF_SLACK)]
  set project [read $file]
  close $file
  set differ 0
  dict for {figure slack} [slacks] {
    set wanted [dict get $project $figure]
    puts [format "slack %-12s %8s ps with the project's constraints, %8s ps with %s" $figure $wanted $slack $handoff_sdc]
    if {$slack eq "none" || $wanted eq "none" ? $slack ne $wanted : abs($slack - $wanted) > 0.2} {
      set differ 1
    }
  }
  if {$differ} {
    error "$handoff_sdc differs from $project_sdc in slack"
  }
  exit
}

# The project's constraints, as sign-off reads them on the routed tree. The
# parasitics are read again, since a load set after them is timed wrongly
# until they are.
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
read_sdc $project_sdc
read_spef $::env(HANDOFF_SPEF)
set file [open $::env(HANDOFF_SLACK) w]
puts $file [slacks]
close $file

set file [open $project_sdc]
set lines [split [string trimright [read $file]] \n]
close $file

# Sign-off counts each budget from the clock pin of the register nearest the
# mean arrival: its late arrival for -max and its early arrival for -min.
set budget_clocks {}
foreach line $lines {
  if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> name clock]} {
    dict set budget_clocks $name $clock
  }
}
set arrivals {}
set assumed {}
dict for {name clock} $budget_clocks {
  set reference [at_mean_arrival $clock]
  if {[llength $reference] != 4} {
    error "no clock arrival for $clock on $::env(HANDOFF_SOURCE)/6_final.odb"
  }
  set pin [lindex $reference 3]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  dict set arrivals $clock [dict create min $early max $late]
  lappend assumed [format "#   %s: %.1f ps early, %.1f ps late at %s (mean of the registers %.1f ps)" \
    $clock $early $late [get_full_name $pin] [mean_clock_arrival $clock]]
}

set resolved [list \
  "# $design $::env(HANDOFF_MODE) mode at $corner, written by flow/handoff_sdc.tcl from $project_sdc" \
  "# on $::env(HANDOFF_SOURCE)/6_final.odb. Port budgets count from the clock arrival at" \
  "# the register nearest the mean arrival at $corner, late for -max and early for -min," \
  "# which is added to each input delay and taken from each output delay below:" \
  {*}$assumed \
  "# The clocks are propagated through the routed tree." \
  ""]

foreach line $lines {
  if {[regexp {^\s*source\s+\S*/sdc\.tcl\s*$} $line]} {
    lappend resolved "# the routed tree is timed as built" "set_propagated_clock \[all_clocks\]"
    continue
  }
  if {[regexp {^\s*set\s+\w+\s+\[at_mean_arrival\s+\w+\]\s*$} $line]} {
    continue
  }
  while {[regexp {\{\*\}\$(\w+) -(max|min) (-?[0-9.]+)} $line match name side budget]} {
    if {![dict exists $budget_clocks $name]} {
      error "$project_sdc: \$$name is not set by at_mean_arrival"
    }
    set clock [dict get $budget_clocks $name]
    set arrival [dict get $arrivals $clock $side]
    if {[regexp {^\s*set_input_delay\s} $line]} {
      set delay [format %.1f [expr {$budget + $arrival}]]
    } elseif {[regexp {^\s*set_output_delay\s} $line]} {
      set delay [format %.1f [expr {$budget - $arrival}]]
    } else {
      error "$project_sdc: cannot resolve '$line'"
    }
    set at [string first $match $line]
    set line [string replace $line $at [expr {$at + [string length $match] - 1}] "-clock $clock -$side $delay"]
  }
  if {[regexp {at_mean_arrival|mean_clock_arrival|\{\*\}\$|^\s*source\s} $line]} {
    error "$project_sdc: cannot resolve '$line'"
  }
  lappend resolved $line
}

set file [open $handoff_sdc w]
puts $file [join $resolved \n]
close $file
puts "clock arrivals at $corner:\n[join $assumed \n]"
