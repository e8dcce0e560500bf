# Registers that a port reaches through logic alone, in either direction:
# the registers whose clock arrival the neighbouring level times against.
# Scan, test and clock ports are left out.
proc port_registers {} {
  set registers [dict create]
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {[string match scan* $name] || $name in {test_mode clk_core clk_cfg} || $net eq "NULL"} {
      continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
      port_registers_forward $net registers 0
    } else {
      port_registers_backward $net registers 0
    }
  }
  return [dict keys $registers]
}

proc port_register_master {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match SDF* $master] || [string match DFF* $master]}]
}

proc port_registers_forward {net found depth} {
  upvar $found registers
  if {$depth > 40} {
    return
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[port_register_master $inst]} {
      if {[[$iterm getMTerm] getName] eq "D"} {
        dict set registers [$inst getName] 1
      }
      continue
    }
    if {[string match ICG* $master] || [[$inst getMaster] isBlock]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        port_registers_forward [$output getNet] registers [expr {$depth + 1}]
      }
    }
  }
}

proc port_registers_backward {net found depth} {
  upvar $found registers
  if {$depth > 40} {
    return
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[port_register_master $inst]} {
      dict set registers [$inst getName] 1
      continue
    }
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        port_registers_backward [$input getNet] registers [expr {$depth + 1}]
      }
    }
  }
}

# mean clock arrival of the port registers at CORNER (the only one if empty),
# in ps, and their count
proc port_register_mean {clock {corner ""}} {
  set ports [dict create]
  foreach name [port_registers] {
    dict set ports $name 1
  }
  set times {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock] {
    if {$corner eq ""} {
      set corner [lindex [dict keys $corners] 0]
    }
    if {[dict exists $ports [[sta::sta_to_db_inst [$pin instance]] getName]]} {
      lappend times [sta::time_sta_ui [dict get $corners $corner]]
    }
  }
  if {![llength $times]} {
    error "port_register_mean: no port register of $clock at $corner"
  }
  return [list [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [llength $times]]
}
