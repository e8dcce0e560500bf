# Port registers' clock leaves brought to the port registers' mean.
# Sign-off holds every register on a port path to within 5% of the period of
# the port registers' mean clock arrival, at every corner. The builder gives
# the top's free registers a tree of their own at the end of its delay
# chain, with level buffers at the middle of each quarter of the die and no
# leaf level below them, so the register cluster at the die's south edge
# hung on a wire of about 90 um from its level buffer: its registers arrived
# 78.7 ps after the port registers' mean at SS on the tree's estimate and
# 84.3 ps after it on the routed wires (demb-base-26), and the trim only
# delays early leaves.
#
# A leaf (the cell that drives a group of register clock pins) that holds a
# port register and arrives more than WINDOW_PS after the port registers'
# mean at SS is fed from an earlier point of its own branch: a HEAD_CELL
# beside that ancestor drives the wire to the leaf. The ancestor is the
# latest one whose measured arrival at the leaf's registers is no more than
# WINDOW_PS after the mean. A leaf that is then, or was already, more than
# half a STEP early takes delay cells (DELAY_CELL) ahead of it, one at a time
# while each brings it nearer the mean. Early leaves are handled only when
# SIDES holds "early" (the tree step's trim delays them there). Leaves behind
# a clock gate look no higher than the gate, and a leaf driven by anything
# but a buffer is reported and left. REFRESH is the command that brings the
# parasitics up to date after an edit: the estimate in the tree step, the
# estimate and the extraction in the top's ECO.
# With MOVE_PARENT set (the top's ECO), a late leaf whose parent buffer
# drives it alone (a head buffer of the tree step) moves earlier by feeding
# that parent from an earlier point of the branch instead, so that the long
# wire from the parent to the leaf keeps its extraction; a late leaf whose
# parent drives others is reported and left, since a net read in no
# extraction is timed there without its wire (a new head on demb-profile-11
# measured 63 ps earlier than its extracted twin from the same ancestor).
# usage: feed_port_leaves WINDOW_PS SIDES HEAD_CELL DELAY_CELL REFRESH REPORT ?MOVE_PARENT?
# needs pin_arrival from flow/balance.tcl and port_registers from
# scripts/port_registers.tcl

# mean arrival at CORNER of the register clock pins in PINS
proc pins_mean {pins corner} {
  set times {}
  foreach pin $pins {
    lappend times [pin_arrival $pin $corner]
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# the buffers above INST up to the first cell that is not a buffer, nearest first
proc buffer_ancestors {inst} {
  set ancestors {}
  while {1} {
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      break
    }
    set driver [[$input getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set inst [$driver getInst]
    lappend ancestors $inst
  }
  return $ancestors
}

proc port_leaf_refresh {refresh} {
  uplevel #0 $refresh
  sta::worst_slack_cmd max
}

# a new cell of MASTER named after KIND and a free number, at the place of
# AT, driving a new clock net
proc port_leaf_cell {master kind at} {
  set block [ord::get_db_block]
  upvar #0 port_leaf_index index
  if {![info exists index]} {
    set index 0
  }
  while {[$block findInst port_leaf_${kind}_$index] ne "NULL" || [$block findNet port_leaf_${kind}_${index}_net] ne "NULL"} {
    incr index
  }
  set name port_leaf_${kind}_$index
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "port leaves: cannot create $name ($master)"
  }
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  $inst setLocation {*}[$at getLocation]
  $inst setPlacementStatus PLACED
  return $inst
}

proc feed_port_leaves {window_ps sides head_cell delay_cell refresh report {move_parent 0}} {
  set block [ord::get_db_block]
  set handle [open $report w]
  set ports [dict create]
  foreach name [port_registers] {
    dict set ports $name 1
  }
  port_leaf_refresh $refresh

  # every port register's clock pin, and each leaf's register pins
  set port_pins {}
  set leaves [dict create]
  set port_leaf [dict create]
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk_core] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {![port_register_master $inst]} {
      continue
    }
    set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    dict lappend leaves [[$driver getInst] getName] $pin
    if {[dict exists $ports [$inst getName]]} {
      lappend port_pins $pin
      dict set port_leaf [[$driver getInst] getName] 1
    }
  }
  if {![llength $port_pins]} {
    puts $handle "no port register on clk_core"
    close $handle
    return 0
  }
  puts $handle [format "port registers: %d, mean at SS %.1f ps, at FF %.1f ps" \
    [llength $port_pins] [pins_mean $port_pins slow] [pins_mean $port_pins fast]]

  # the delay of one delay cell at SS, measured on the first cell placed
  set step ""
  set changed 0
  foreach name [lsort [dict keys $port_leaf]] {
    set pins [dict get $leaves $name]
    set mean [pins_mean $port_pins slow]
    set offset [expr {[pins_mean $pins slow] - $mean}]
    set late [expr {$offset > $window_ps}]
    set early [expr {$offset < -$window_ps && "early" in $sides}]
    if {!$late && !$early} {
      continue
    }
    set leaf [$block findInst $name]
    if {![string match BUF* [[$leaf getMaster] getName]]} {
      puts $handle [format "leaf %s at %+.1f ps: driven by %s, left" $name $offset [[$leaf getMaster] getName]]
      continue
    }
    set input [$leaf findITerm A]
    set from ""
    set through ""
    if {$late && $move_parent} {
      set ancestors [buffer_ancestors $leaf]
      set parent [lindex $ancestors 0]
      if {$parent eq "" || [[[$parent findITerm Y] getNet] getITermCount] != 2} {
        puts $handle [format "leaf %s at %+.1f ps: its parent drives other leaves, left" $name $offset]
        continue
      }
      set parent_input [$parent findITerm A]
      set origin [$parent_input getNet]
      foreach ancestor [lrange $ancestors 2 end] {
        $parent_input disconnect
        $parent_input connect [[$ancestor findITerm Y] getNet]
        port_leaf_refresh $refresh
        set trial [expr {[pins_mean $pins slow] - [pins_mean $port_pins slow]}]
        puts $handle [format "  %s through %s from %s: %+.1f ps" $name [$parent getName] [$ancestor getName] $trial]
        if {$trial <= $window_ps} {
          set from $ancestor
          set through [$parent getName]
          break
        }
      }
      if {$from eq ""} {
        $parent_input disconnect
        $parent_input connect $origin
        port_leaf_refresh $refresh
        puts $handle [format "leaf %s at %+.1f ps: no earlier point of its branch within %s ps, left" \
          $name $offset $window_ps]
        continue
      }
      incr changed
    }
    if {$late && !$move_parent} {
      set parent_net [$input getNet]
      set ancestors [buffer_ancestors $leaf]
      set head [port_leaf_cell $head_cell head $leaf]
      set head_net [[$head findITerm Y] getNet]
      $input disconnect
      $input connect $head_net
      # the parent itself is skipped: a head buffer on its net only adds delay
      foreach ancestor [lrange $ancestors 1 end] {
        [$head findITerm A] disconnect
        [$head findITerm A] connect [[$ancestor findITerm Y] getNet]
        $head setLocation {*}[$ancestor getLocation]
        port_leaf_refresh $refresh
        set trial [expr {[pins_mean $pins slow] - [pins_mean $port_pins slow]}]
        puts $handle [format "  %s from %s: %+.1f ps" $name [$ancestor getName] $trial]
        if {$trial <= $window_ps} {
          set from $ancestor
          break
        }
      }
      if {$from eq ""} {
        [$head findITerm A] disconnect
        $input disconnect
        $input connect $parent_net
        set head_net [[$head findITerm Y] getNet]
        odb::dbInst_destroy $head
        odb::dbNet_destroy $head_net
        port_leaf_refresh $refresh
        puts $handle [format "leaf %s at %+.1f ps: no earlier point of its branch within %s ps, left" \
          $name $offset $window_ps]
        continue
      }
      incr changed
    }
    # delay cells ahead of the leaf while each brings it nearer the mean
    set cells 0
    while {1} {
      set now [expr {[pins_mean $pins slow] - [pins_mean $port_pins slow]}]
      if {$step ne "" && $now > -$step / 2.0} {
        break
      }
      if {$step eq "" && $now > -$window_ps / 2.0} {
        break
      }
      set cell [port_leaf_cell $delay_cell delay $leaf]
      set upstream [$input getNet]
      $input disconnect
      $input connect [[$cell findITerm Y] getNet]
      [$cell findITerm A] connect $upstream
      port_leaf_refresh $refresh
      set after [expr {[pins_mean $pins slow] - [pins_mean $port_pins slow]}]
      if {$step eq ""} {
        set step [expr {$after - $now}]
        puts $handle [format "delay cell %s: %.1f ps at SS" $delay_cell $step]
      }
      if {abs($after) >= abs($now)} {
        set net [[$cell findITerm Y] getNet]
        $input disconnect
        [$cell findITerm A] disconnect
        $input connect $upstream
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $net
        port_leaf_refresh $refresh
        break
      }
      incr cells
      incr changed
    }
    set slow [expr {[pins_mean $pins slow] - [pins_mean $port_pins slow]}]
    set fast [expr {[pins_mean $pins fast] - [pins_mean $port_pins fast]}]
    puts $handle [format "leaf %s at %+.1f ps, %d registers: %s, %d delay cells, now %+.1f ps at SS, %+.1f ps at FF" \
      $name $offset [llength $pins] [expr {$from eq "" ? "same feed" : ($through eq "" ? "fed from [$from getName]" : "its buffer $through fed from [$from getName]")}] \
      $cells $slow $fast]
  }
  foreach corner {slow fast} {
    set corner_mean [pins_mean $port_pins $corner]
    set worst 0.0
    set at ""
    foreach pin $port_pins {
      set off [expr {[pin_arrival $pin $corner] - $corner_mean}]
      if {abs($off) > abs($worst)} {
        set worst $off
        set at [get_full_name $pin]
      }
    }
    puts $handle [format "port registers at %s: mean %.1f ps, farthest %+.1f ps at %s" $corner $corner_mean $worst $at]
  }
  puts $handle "port leaf cells added: $changed"
  close $handle
  return $changed
}
