# One round of an ECO's detailed route, in a session of its own. The router
# keeps what a stopped round had routed: the round after a DRT-1231 began
# with that round's 320 violations and ended its first pass at 923
# (band-profile), so every round starts again from the database as it was
# before routing.
set out $::env(ROUTE_OUT)
read_db $out.pre.odb
set block [ord::get_db_block]

# nets that stopped an earlier round lose their wires and keep their guides
set blocked {}
if {[file exists $out.blocked]} {
  set handle [open $out.blocked]
  set blocked [split [string trim [read $handle]] "\n"]
  close $handle
}
if {[info exists ::env(ROUTE_FREE_ALL)]} {
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      lappend blocked [$net getName]
    }
  }
}
foreach name $blocked {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "route_round: no net $name"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(TOP_LAYER) \
  -clock $::env(CLOCK_MIN_ROUTING_LAYER)-$::env(TOP_LAYER)
utl::teeStringBegin
set failed [catch {detailed_route -output_drc $out.drc.rpt -droute_end_iter 64 -verbose 1} message]
set text [utl::teeStringEnd]

if {!$failed} {
  write_db $out
  if {[info exists ::env(ROUTE_DEF)]} {
    write_def $::env(ROUTE_DEF)
  }
  set handle [open $out.result w]
  puts $handle "[llength $blocked] [detailed_route_num_drvs]"
  close $handle
  exit 0
}

# a pin without an access point names the net to free next round
set found {}
foreach {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
  set slash [string last / $pin]
  set name [string range $pin 0 [expr {$slash - 1}]]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\[ [ \\] ]} $name]]
  }
  if {$inst eq "NULL"} {
    error "route_round: no instance for $pin"
  }
  set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
  if {[$net getName] in $blocked} {
    error "route_round: $pin still has no access point with [$net getName] freed"
  }
  puts "route_round: $pin has no access point, [$net getName] is freed next round"
  lappend found [$net getName]
}
if {![llength $found]} {
  error $message
}
set handle [open $out.blocked a]
puts $handle [join $found "\n"]
close $handle
exit 3
