# Hold buffers by the pin that they end on, as a probe (run power-4): each
# hold* buffer is followed through further hold buffers to the first other
# pin that it drives, and counted by that pin's unit (a register's name up to
# the first '.', or "glue" for the flat logic) and pin name. With EXP_OUT,
# one line a buffer (its name and that pin) is written there as well, to be
# joined with a sign-off run's power/instances.tsv.
#
#   ODB=build/band-base/6_final.odb [EXP_OUT=file] openroad -no_init -exit scripts/hold_buffer_probe.tcl
read_db $::env(ODB)
set block [ord::get_db_block]
proc sink_pin {net depth} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match hold* [$inst getName]] && $depth < 40} {
      return [sink_pin [[$inst getFirstOutput] getNet] [expr {$depth + 1}]]
    }
    return [list [$inst getName] [[$iterm getMTerm] getName]]
  }
  return {none none}
}
set counts {}
set lines {}
set total 0
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} {
    continue
  }
  incr total
  lassign [sink_pin [[$inst getFirstOutput] getNet] 0] name pin
  if {![regexp {^(u_[A-Za-z0-9_]+)} $name -> unit]} {
    set unit glue
  }
  dict incr counts "$unit $pin"
  lappend lines "[$inst getName] $pin"
}
puts "hold buffers $total"
foreach key [lsort [dict keys $counts]] {
  puts "to $key [dict get $counts $key]"
}
if {[info exists ::env(EXP_OUT)]} {
  set handle [open $::env(EXP_OUT) w]
  puts $handle [join $lines \n]
  close $handle
}
