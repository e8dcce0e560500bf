# The tree builder's delay chains rebuilt from small buffers.
#
# To balance an early branch (an enable gate with few registers, or the
# top's registers against the bands' insertion), the tree builder strings
# delay buffers (delaybuf*, CTS-0036) of its root buffer, a BUFx12, each with
# one load. They switch at the full clock rate: at the top of demb-base-24,
# 59 of them drew 0.496 mW of its 4.588 mW of standard cells
# (runs/power-4.rst). Here each chain keeps its last buffer, which drives
# the branch, while the others become CELL. Chain members are then taken
# out from the front, or small ones added in front, until the arrival at the
# chain's output, the mean of the slow and the fast corner's as in
# flow/balance.tcl, is within TOLERANCE_PS, or half a member, of what the
# tree builder gave. (A BUFx2 or BUFx4 stage is not as slow as a BUFx12
# stage that drives the next BUFx12, so a chain may grow.)
# usage: rebuild_delay_chains CELL TOLERANCE_PS REPORT

# slow and fast arrival at an instance's output, in ps (at_vertex reads the
# arrivals as they stand, so timing is brought up to date first)
proc delay_chain_arrival {inst clock} {
  sta::find_timing
  set pin [get_pins [$inst getName]/[[[$inst getFirstOutput] getMTerm] getName]]
  set times [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] $clock]
  return [list [sta::time_sta_ui [dict get $times slow]] [sta::time_sta_ui [dict get $times fast]]]
}

# slow and fast arrival at a chain's input pin
proc delay_chain_input {inst clock} {
  sta::find_timing
  set pin [get_pins [$inst getName]/A]
  set times [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] $clock]
  return [list [sta::time_sta_ui [dict get $times slow]] [sta::time_sta_ui [dict get $times fast]]]
}

proc delay_chain_next {inst} {
  set net [[$inst getFirstOutput] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] == 1 && [string match delaybuf_* [[lindex $loads 0] getName]]} {
    return [lindex $loads 0]
  }
  return ""
}

# the first member of a chain leaves it: its loads move to its input net
proc delay_chain_drop {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst getFirstOutput] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# a small buffer goes in front of a chain's first member
proc delay_chain_add {head master clock index} {
  set block [ord::get_db_block]
  set pin [$head findITerm A]
  set input [$pin getNet]
  set net [odb::dbNet_create $block delaynet_x${index}_$clock]
  $net setSigType CLOCK
  set buffer [odb::dbInst_create $block $master delaybuf_x${index}_$clock]
  $pin disconnect
  $pin connect $net
  [$buffer findITerm A] connect $input
  [$buffer getFirstOutput] connect $net
  $buffer setLocation {*}[$head getLocation]
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc rebuild_delay_chains {cell tolerance report} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    error "rebuild_delay_chains: no cell $cell"
  }
  set out [open $report w]
  puts $out "delay chains rebuilt from $cell, tolerance $tolerance ps (arrival at the chain's output, slow / fast, ps)"

  # chains: a head is a delay buffer not driven by another one's only load
  set chains {}
  foreach inst [$block getInsts] {
    if {![string match delaybuf_* [$inst getName]]} {
      continue
    }
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match delaybuf_* [[$driver getInst] getName]]
        && [delay_chain_next [$driver getInst]] eq $inst} {
      continue
    }
    set chain [list $inst]
    while {[set next [delay_chain_next [lindex $chain end]]] ne ""} {
      lappend chain $next
    }
    lappend chains $chain
  }

  set before 0
  set after 0
  set index 0
  foreach chain $chains {
    set tail [lindex $chain end]
    incr before [llength $chain]
    if {[llength $chain] < 2} {
      incr after
      continue
    }
    if {![regexp {^delaybuf_\d+_(.+)$} [$tail getName] -> clock]} {
      error "rebuild_delay_chains: no clock in [$tail getName]"
    }
    lassign [delay_chain_arrival $tail $clock] slow0 fast0
    set mean0 [expr {($slow0 + $fast0) / 2.0}]
    lassign [delay_chain_input [lindex $chain 0] $clock] slow_in fast_in
    set step [expr {max(($mean0 - ($slow_in + $fast_in) / 2.0) / double([llength $chain]), 1.0)}]
    set body [lrange $chain 0 end-1]
    foreach inst $body {
      $inst swapMaster $master
    }
    estimate_parasitics -placement
    lassign [delay_chain_arrival $tail $clock] slow fast
    # STEP: what one member is worth at the slow corner, measured again
    # after each change
    for {set round 0} {$round < 12} {incr round} {
      set excess [expr {($slow + $fast) / 2.0 - $mean0}]
      if {abs($excess) <= max($tolerance, $step / 2.0)} {
        break
      }
      set count [expr {max(1, int(abs($excess) / $step / 2))}]
      if {$excess > 0} {
        set count [expr {min($count, [llength $body])}]
        if {$count == 0} {
          break
        }
        foreach inst [lrange $body 0 [expr {$count - 1}]] {
          delay_chain_drop $inst
        }
        set body [lrange $body $count end]
      } else {
        for {set i 0} {$i < $count} {incr i} {
          set head [expr {[llength $body] ? [lindex $body 0] : $tail}]
          set body [linsert $body 0 [delay_chain_add $head $master $clock $index]]
          incr index
        }
      }
      estimate_parasitics -placement
      set previous [expr {($slow + $fast) / 2.0}]
      lassign [delay_chain_arrival $tail $clock] slow fast
      set step [expr {max(abs($previous - ($slow + $fast) / 2.0) / double($count), 1.0)}]
    }
    incr after [expr {[llength $body] + 1}]
    puts $out [format "%-28s members %2d -> %2d  slow %6.1f -> %6.1f  fast %6.1f -> %6.1f" \
      [$tail getName] [llength $chain] [expr {[llength $body] + 1}] $slow0 $slow $fast0 $fast]
  }
  puts $out "delay buffers $before -> $after"
  close $out
  return [list $before $after]
}
