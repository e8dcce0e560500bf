foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_verilog $::env(POWER_NETLIST)
link_design $::env(POWER_DESIGN)
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(POWER_SPEF)

read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
report_activity_annotation
report_power -digits 6

# ungated clock tree
set ungated {}
set queue {}
foreach clock [all_clocks] {
  lappend queue {*}[get_property $clock sources]
}
while {[llength $queue]} {
  set queue [lassign $queue pin]
  set name [get_full_name $pin]
  if {[dict exists $ungated $name]} continue
  dict set ungated $name 1
  if {[$pin is_driver]} {
    set net [expr {[$pin is_top_level_port] ? [[$pin term] net] : [$pin net]}]
    if {$net eq "NULL"} continue
    set iter [$net connected_pin_iterator]
    while {[$iter has_next]} {
      set load [$iter next]
      if {[$load is_load]} { lappend queue $load }
    }
    $iter finish
  } elseif {![$pin is_top_level_port]} {
    set cell [get_cells -of_objects $pin]
    set lib_cell [get_lib_cells -of_objects $cell]
    if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
      lappend queue {*}[get_pins -of_objects $cell -filter "direction == output"]
    }
  }
}

# activity origin of every pin
# A clock pin that no annotated pin feeds takes two edges a period from the
# clock definition. That holds ahead of every clock gate only, so such a pin
# behind a gate is listed and fails.
set origins {}
set clock_origins {}
foreach pin [get_pins -of_objects [get_cells *]] {
  if {[get_property $pin direction] eq "internal"} continue
  set origin [lindex [get_property $pin activity] 2]
  dict incr origins $origin
  if {![sta::is_clock $pin]} continue
  dict incr clock_origins $origin
  if {$origin eq "clock" && ![dict exists $ungated [get_full_name $pin]]} {
    puts "clock definition behind a gate: [get_full_name $pin]"
    dict incr clock_origins behind_gate
  }
}
dict for {origin count} $origins {
  puts "pin origin $origin $count"
}
dict for {origin count} $clock_origins {
  puts "clock pin origin $origin $count"
}
