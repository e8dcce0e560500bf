# Retired: the top ECO's branch for late port registers, as it ran inside
# flow/eco_top.tcl at commit 282c2e6 (run top-eco-1, demb-base-27 and
# demb-profile-10). It is not part of the build and CI does not run it: the
# clock tree step now feeds late port register leaves from an earlier point
# of their branch on measured arrivals (flow/port_leaves.tcl), and the top
# ECO corrects them on the extracted wires with the same procedure. This
# fragment needs the procedures and variables that flow/eco_top.tcl defines
# before it (add_cell, add_net, is_buffer, slow_arrival, handle, block) and
# the environment of that stage; it assumed 60 ps for its two buffers and
# wire, and the base top's branch came out at about 158 ps.

# late port registers
# The tree step balances leaves on estimated wires. Once routed, a leaf
# 70 um from its driver read 67.4 ps after the port registers' mean at SS
# (sign-off's limit 44.45), and sizing its buffers gains at most 16 ps. Its
# late port registers get a branch of their own: a buffer beside the
# ancestor whose arrival suits, driving the wire, and one beside the
# registers. Two buffers and their wires take about 60 ps at SS. Only
# synchronizer first stages move: a late register that drives logic pulls
# its hold paths as much earlier, and moving the reset and control
# registers as well left 968 hold endpoints to repair on the base top.
set branch_ps 60.0
proc register_loads {inst depth} {
  set loads {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {![$load isInputSignal] || [[$load getMTerm] getName] eq "SI"} continue
      set next [$load getInst]
      if {$depth < 3 && [regexp {^(INV|BUF)x} [[$next getMaster] getName]]} {
        lappend loads {*}[register_loads $next [expr {$depth + 1}]]
      } else {
        lappend loads $load
      }
    }
  }
  return $loads
}
proc first_stage {inst} {
  set loads [register_loads $inst 0]
  expr {[llength $loads] == 1 && [[[lindex $loads 0] getMTerm] getName] eq "D"
    && [port_register_master [[lindex $loads 0] getInst]]}
}

set ports [dict create]
foreach name [port_registers] {
  dict set ports $name 1
}
set arrivals [dict create]
set port_times {}
dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk_core] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {![dict exists $ports [$inst getName]] || ![port_register_master $inst]} continue
  set time [sta::time_sta_ui [dict get $corners slow]]
  dict set arrivals $pin $time
  lappend port_times $time
}
set mean [expr {[tcl::mathop::+ {*}$port_times] / [llength $port_times]}]
puts $handle [format "port registers: mean at SS %.1f ps, %d registers" $mean [llength $port_times]]
set groups [dict create]
dict for {pin time} $arrivals {
  if {$time - $mean <= $::env(ECO_PORT_LATE_PS)} continue
  if {![first_stage [sta::sta_to_db_inst [$pin instance]]]} {
    puts $handle [format "port register: %s %.1f ps late drives logic, left" [get_full_name $pin] [expr {$time - $mean}]]
    continue
  }
  # arrivals at pins count the clock port's input transition, the
  # latencies do not
  set offset [expr {[slow_arrival [get_full_name $pin]] - $time}]
  set best ""
  set inst [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
  while {$inst ne "NULL" && [is_buffer [set driver [$inst getInst]]]} {
    set arrival [expr {[slow_arrival [$driver getName]/Y] - $offset}]
    set miss [expr {abs($arrival + $branch_ps - $mean)}]
    if {$best eq "" || $miss < [lindex $best 1]} {
      set best [list $driver $miss]
    }
    set inst [[[$driver findITerm A] getNet] getFirstOutput]
  }
  if {$best eq ""} {
    puts $handle [format "port register: %s %.1f ps late has no buffer above it, left" [get_full_name $pin] [expr {$time - $mean}]]
    continue
  }
  dict lappend groups [[lindex $best 0] getName] [list $pin $time]
}
set branch_count 0
dict for {ancestor members} $groups {
  set source [$block findInst $ancestor]
  lassign [$source getLocation] x y
  set head [add_cell $::env(CTS_ROOT_BUF) clkfix_branch_${branch_count}_head $x $y]
  set head_net [add_net clkfix_branch_${branch_count}_wire CLOCK]
  [$head findITerm A] connect [[$source findITerm Y] getNet]
  [$head findITerm Y] connect $head_net

  set xs {}
  set ys {}
  foreach member $members {
    lassign [[sta::sta_to_db_inst [[lindex $member 0] instance]] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
  set y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
  set tail [add_cell $::env(CLOCK_DELAY_CELL) clkfix_branch_${branch_count}_tail $x $y]
  set tail_net [add_net clkfix_branch_${branch_count}_net CLOCK]
  [$tail findITerm A] connect $head_net
  [$tail findITerm Y] connect $tail_net
  foreach member $members {
    lassign $member pin time
    set iterm [sta::sta_to_db_pin $pin]
    $iterm disconnect
    $iterm connect $tail_net
    puts $handle [format "port register: %s %.1f ps late joins a branch from %s" [get_full_name $pin] \
      [expr {$time - $mean}] $ancestor]
  }
  incr branch_count
}
