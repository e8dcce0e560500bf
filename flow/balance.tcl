# The top's clock balance against the bands (R6). The tree builder balances
# each band by the insertion in its timing view, but coarsely: on the routed
# band's views the top's registers came out 20 to 70 ps after each band's pin
# arrival plus its insertion (demb-base-11). A band whose target lies early
# gets delay buffers in front of its clock pin, one at a time, until its
# target is within the step of the top's registers' mean at both corners.
# A band whose target lies late is only reported: the top's registers cannot
# be made later here without moving every other band.
# The buffer and its net take different names: insert_buffer appends the same
# number to both, and an instance and a net of one name broke every netlist
# reader of sign-off and left the nets without parasitics (demb-base-13).
# usage: balance_bands VIEW_PREFIX BUFFER_CELL TOLERANCE_PS MAX_BUFFERS REPORT

source scripts/clock_report.tcl

# {band {slow offset fast offset}}: the top registers' mean arrival less the
# band's pin arrival plus its view's insertion, in ps, at each corner
proc band_offsets {view_prefix} {
  set registers [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk_core]
  set offsets {}
  foreach {corner suffix} {slow SS fast FF} {
    set insertion [view_insertion ${view_prefix}_$suffix.lib]
    set times {}
    dict for {pin corners} $registers {
      lappend times [sta::time_sta_ui [dict get $corners $corner]]
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    foreach inst [get_cells -filter "ref_name == demb_band" *] {
      set pin [get_pins [get_full_name $inst]/clk_core]
      set arrival [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk_core $corner]
      set target [expr {[sta::time_sta_ui $arrival] + $insertion}]
      dict set offsets [get_full_name $inst] $corner [expr {$mean - $target}]
    }
  }
  return $offsets
}

# A delay buffer moves a band's target more at the slow corner than at the
# fast one, so a band takes buffers while the mean of its two offsets stays
# above the tolerance.
proc balance_bands {view_prefix buffer_cell tolerance max_buffers report} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set handle [open $report w]
  set added [dict create]
  for {set round 0} {$round <= $max_buffers} {incr round} {
    estimate_parasitics -placement
    set offsets [band_offsets $view_prefix]
    set late {}
    dict for {name corners} $offsets {
      set slow [dict get $corners slow]
      set fast [dict get $corners fast]
      puts $handle [format "round %d %-8s offset slow %6.1f fast %6.1f ps" $round $name $slow $fast]
      if {($slow + $fast) / 2.0 > $tolerance} {
        lappend late $name
      }
    }
    if {![llength $late] || $round == $max_buffers} {
      break
    }
    foreach name $late {
      set iterm [[$block findInst $name] findITerm clk_core]
      lassign [$iterm getAvgXY] found x y
      set count [expr {[dict exists $added $name] ? [dict get $added $name] + 1 : 1}]
      dict set added $name $count
      set tag [string map {/ _} $name]
      insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins $name/clk_core] \
        -location [list [expr {double($x) / $dbu + 1.0}] [expr {double($y) / $dbu}]] \
        -buffer_name clkbal_buf_${tag}_$count -net_name clkbal_net_${tag}_$count
    }
  }
  set misses 0
  dict for {name corners} [band_offsets $view_prefix] {
    set buffers [expr {[dict exists $added $name] ? [dict get $added $name] : 0}]
    set worst [expr {max(abs([dict get $corners slow]), abs([dict get $corners fast]))}]
    set status [expr {$worst <= 2 * $tolerance ? "ok" : "MISS"}]
    if {$status eq "MISS"} {
      incr misses
    }
    puts $handle [format "%-4s %-8s offset slow %6.1f fast %6.1f ps after %d buffers" \
      $status $name [dict get $corners slow] [dict get $corners fast] $buffers]
  }
  close $handle
  return $misses
}

# The tree step hangs each SRAM's enable gate on the nearest net of the
# branch that fed it. At the top that was an upper net of the bands' tree,
# clocked about 700 ps before the registers that write the edge SRAMs
# (demb-base-12, first tree: setup -270 ps at the gates' enables); on the
# nearest leaf of the registers' tree instead, the gate's own delay put the
# SRAM clock 130 ps after the registers' mean at SS, and hold from the bands
# and setup from the registers then met on the same SRAM pins. So at the top
# each gate goes to the net of its branch's free tree (the registers' tree,
# the trunk and the builder's delay chains) whose arrival plus the gate's
# delay comes nearest to the registers' mean at the slow corner, within
# 150 um of the gate.
# usage: hang_gates_on_tree {gate branch ...} REPORT

proc pin_arrival {pin corner} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $times clk_core $corner]} {
    return ""
  }
  return [sta::time_sta_ui [dict get $times clk_core $corner]]
}

proc register_mean {corner} {
  set registers [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk_core]
  set times {}
  dict for {pin corners} $registers {
    lappend times [sta::time_sta_ui [dict get $corners $corner]]
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

proc hang_gates_on_tree {gates report} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set handle [open $report w]
  hang_gates_on_leaves $gates $handle
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set mean [register_mean slow]
  puts $handle [format "top registers' mean at SS %.1f ps" $mean]
  foreach {gate branch} $gates {
    set name [$gate getName]
    set clock_pin [get_pins $name/CLK]
    set gate_delay [expr {[pin_arrival [get_pins $name/GCLK] slow] - [pin_arrival $clock_pin slow]}]
    set origin [$gate getBBox]
    set best ""
    foreach net [$block getNets] {
      if {![regexp "^(.*/)?(clknet_.*|delaynet_\\d+)_[string map {/ \\/} $branch](_regs)?\$" [$net getName]]} {
        continue
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set box [[$driver getInst] getBBox]
      set distance [expr {double(abs([$box xMin] - [$origin xMin]) + abs([$box yMin] - [$origin yMin])) / $dbu}]
      if {$distance > 150} {
        continue
      }
      set arrival [pin_arrival [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] slow]
      if {$arrival eq ""} {
        continue
      }
      set cost [expr {abs($arrival + $gate_delay - $mean)}]
      if {$best eq "" || $cost < $best_cost} {
        set best $net
        set best_cost $cost
        set best_arrival $arrival
      }
    }
    set pin [$gate findITerm CLK]
    if {$best eq ""} {
      puts $handle "gate $name stays on [[$pin getNet] getName]: no net of $branch within 150 um"
      continue
    }
    puts $handle [format "gate %s to %s (driver at %.1f ps, gate %.1f ps)" $name [$best getName] $best_arrival $gate_delay]
    $pin disconnect
    $pin connect $best
  }
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  foreach {gate branch} $gates {
    set name [$gate getName]
    puts $handle [format "SRAM clock behind %s at %.1f ps, registers' mean %.1f ps" $name \
      [pin_arrival [get_pins $name/GCLK] slow] [register_mean slow]]
  }
  close $handle
}

# each gate on the nearest leaf net of its branch's register tree
proc hang_gates_on_leaves {gates handle} {
  set block [ord::get_db_block]
  foreach {gate branch} $gates {
    set origin [$gate getBBox]
    set nearest ""
    foreach net [$block getNets] {
      # leaf nets are named clknet_leaf_N_NET or clknet_N_M__leaf_NET
      if {![regexp {^clknet_(?:leaf_[0-9_]+|[0-9_]+_leaf_)(.*)$} [$net getName] -> name]
          || ($name ne $branch && $name ne "${branch}_regs")} {
        continue
      }
      set box [[[$net getFirstOutput] getInst] getBBox]
      set distance [expr {abs([$box xMin] - [$origin xMin]) + abs([$box yMin] - [$origin yMin])}]
      if {$nearest eq "" || $distance < $best} {
        set nearest $net
        set best $distance
      }
    }
    set pin [$gate findITerm CLK]
    if {$nearest eq ""} {
      puts $handle "gate [$gate getName] stays on [[$pin getNet] getName]: no leaf net of $branch"
      continue
    }
    puts $handle "gate [$gate getName] from [[$pin getNet] getName] to [$nearest getName]"
    $pin disconnect
    $pin connect $nearest
  }
}
