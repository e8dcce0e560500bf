# Route guides for nets that an ECO changed. The router keeps the wires of
# every other net only while their guides are those that the wires follow:
# with a fresh global route for all nets, the hold ECO's detailed route
# started from 709,583 violations on the band and rerouted every net.
# A changed net's guide covers its pins' bounding box, one gcell wider, on
# M1 to the given layer, and to the layer of any port pin it reaches.
proc guide_nets {nets top_layer} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set grid_x [[$block getGCellGrid] getGridX]
  set step [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
  set die [$block getDieArea]

  set layers {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
      lappend layers $layer
    }
  }
  set top_index [lsearch -exact [lmap layer $layers {$layer getName}] $top_layer]

  foreach net $nets {
    $net clearGuides
    set boxes {}
    set top $top_index
    foreach iterm [$net getITerms] {
      lappend boxes [$iterm getBBox]
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend boxes $box
          set top [expr {max($top, [lsearch -exact $layers [$box getTechLayer]])}]
        }
      }
    }
    if {![llength $boxes]} continue
    set x0 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
    set y0 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
    set x1 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
    set y1 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
    set x0 [expr {max([$die xMin], ($x0 / $step - 1) * $step)}]
    set y0 [expr {max([$die yMin], ($y0 / $step - 1) * $step)}]
    set x1 [expr {min([$die xMax], ($x1 / $step + 2) * $step)}]
    set y1 [expr {min([$die yMax], ($y1 / $step + 2) * $step)}]
    set rect [odb::Rect]
    $rect init $x0 $y0 $x1 $y1
    for {set index 0} {$index <= $top} {incr index} {
      set layer [lindex $layers $index]
      if {$index > 0} {
        odb::dbGuide_create $net $layer $layer $rect 0
      }
      if {$index < $top} {
        set guide [odb::dbGuide_create $net $layer [lindex $layers [expr {$index + 1}]] $rect 0]
        if {$index == 0} {
          $guide setIsConnectedToTerm 1
        }
      }
    }
  }
}

# The router can stop on a pin without an access point (DRT-1231) on a net
# that the ECO did not touch. That net then loses its wires as well and the
# route is run again, each round in a session of its own (flow/route_round.tcl)
# from the database as it is now. A seventh round frees every net. The routed database is written to OUT, and
# the result is the number of nets freed that way and the router's count of
# violations, with DEF as well if asked. This session keeps the unrouted
# database, whose netlist is the routed one's.
proc route_changed {out {def ""}} {
  write_db $out.pre.odb
  file delete -force $out.blocked $out.result
  set settings [list ROUTE_OUT=$out]
  if {$def ne ""} {
    lappend settings ROUTE_DEF=$def
  }
  for {set round 0} {$round < 7} {incr round} {
    # the stock recipe's last resort: every wire freed, every guide kept
    if {$round == 6} {
      lappend settings ROUTE_FREE_ALL=1
    }
    set status 0
    if {[catch {exec env {*}$settings openroad -no_init -no_splash -threads $::env(THREADS) -exit \
        flow/route_round.tcl >@ stdout 2>@ stderr} message options]} {
      set status [lindex [dict get $options -errorcode] end]
      if {[lindex [dict get $options -errorcode] 0] ne "CHILDSTATUS" || $status != 3} {
        error "route_changed: round $round failed: $message"
      }
    }
    if {$status == 0} {
      set handle [open $out.result]
      set result [string trim [read $handle]]
      close $handle
      file delete $out.pre.odb
      return $result
    }
  }
  error "route_changed: the router still stops after seven rounds"
}

# The resizer reports each change to the global router, which crashed
# without routes (grt::GlobalRouter::addDirtyNet on the top), so a stage
# that repairs plans a fresh global route first. Its guides replace those
# that the wires follow, so every net's guides are kept and put back.
proc save_guides {} {
  set saved [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
    }
    dict set saved [$net getName] $guides
  }
  return $saved
}

proc restore_guides {saved} {
  set block [ord::get_db_block]
  set rect [odb::Rect]
  dict for {name guides} $saved {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    $net clearGuides
    foreach item $guides {
      lassign $item layer via_layer x0 y0 x1 y1 congested term jumper
      $rect init $x0 $y0 $x1 $y1
      set guide [odb::dbGuide_create $net $layer $via_layer $rect $congested]
      $guide setIsConnectedToTerm $term
      $guide setIsJumper $jumper
    }
  }
}
