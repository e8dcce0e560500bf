# Metal-only ECO: a gate-level change made on the released database with its
# spare cells. Cells keep their masters and places and the base layers keep
# every shape; only the nets whose pins change lose their wires and are
# routed again.
set stage_dir $::env(STAGE_DIR)
set out_dir $::env(ECO_DIR)
set report $out_dir/eco_metal.rpt
file mkdir $out_dir

read_db $stage_dir/6_final.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# the spares and their ties are kept from the resizer as don't-touch, which
# also refuses this stage's edits, so the mark is lifted until the end
proc mark_spares {value} {
  foreach inst [$::block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      $inst setDoNotTouch $value
    }
  }
  foreach net [$::block getNets] {
    if {[string match spare_*_tielo [$net getName]]} {
      $net setDoNotTouch $value
    }
  }
}
mark_spares 0

# the change, read as a list of steps
set steps {}
proc cell {name function} { lappend ::steps [list cell $name $function] }
proc join_pin {pin other} { lappend ::steps [list join $pin $other] }
proc split_pin {pin driver} { lappend ::steps [list split $pin $driver] }
proc release {inst} { lappend ::steps [list release $inst] }
source $::env(ECO_CHANGE)

# spare functions and the masters that may serve each, weakest first
set served {
  INV {INVx1}
  BUF {BUFx2 BUFx4}
  NAND2 {NAND2x1}
  NOR2 {NOR2x1}
  AOI21 {AOI21x1}
  OAI21 {OAI21x1}
  AOI22 {AOI22x1}
  OAI22 {OAI22x1}
  MUX {AO22x1}
  FLOP {SDFHx1}
  GATE {ICGx1}
}

proc is_tie_net {net} {
  expr {$net ne "NULL" && [string match spare_*_tielo [$net getName]]}
}

proc is_free {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} { return 0 }
    if {[$iterm isInputSignal] && ![is_tie_net $net]} { return 0 }
  }
  return 1
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A pin is named INSTANCE/PIN, and at the top the instance's own name holds
# the hierarchy (u_regs/_502_), so the pin is what follows the last slash.
proc pin_owner {pin} {
  join [lrange [split $pin /] 0 end-1] /
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    # the database keeps a bus bit's brackets escaped
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

# where each new cell's partners are: the existing instances it joins
set partners [dict create]
foreach step $steps {
  lassign $step kind first second
  if {$kind ni {join split}} continue
  foreach {pin other} [list $first $second $second $first] {
    set inst [find_inst [pin_owner $other]]
    if {$inst ne "NULL"} {
      dict lappend partners [pin_owner $pin] $inst
    }
  }
}

# the nearest free spare of each new cell's function
set taken {}
set mapped {}
set alias [dict create]
foreach step $steps {
  lassign $step kind name function
  if {$kind ne "cell"} continue
  if {![dict exists $served $function]} {
    error "eco_metal: no spare serves $function"
  }
  if {![dict exists $partners $name]} {
    error "eco_metal: $name joins no existing instance, so no spare is nearest"
  }
  set x 0
  set y 0
  set near [dict get $partners $name]
  foreach inst $near {
    lassign [centre $inst] cx cy
    set x [expr {$x + $cx / double([llength $near])}]
    set y [expr {$y + $cy / double([llength $near])}]
  }
  set best ""
  set best_distance 0
  foreach cell_name [dict get $served $function] {
    foreach inst [$block getInsts] {
      if {![string match spare_* [$inst getName]] || [$inst getName] in $taken} continue
      if {![string match ${cell_name}_ASAP7_75t_* [[$inst getMaster] getName]] || ![is_free $inst]} continue
      lassign [centre $inst] cx cy
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $inst
        set best_distance $distance
      }
    }
    if {$best ne ""} break
  }
  if {$best eq ""} {
    error "eco_metal: no free spare for $name ($function)"
  }
  lappend taken [$best getName]
  dict set alias $name $best
  lappend mapped [format "%-12s %-6s %-22s %-26s %7.1f um from its partners" $name $function \
    [$best getName] [[$best getMaster] getName] [expr {$best_distance / double($dbu)}]]
}

proc find_iterm {pin} {
  set owner [pin_owner $pin]
  set inst [expr {[dict exists $::alias $owner] ? [dict get $::alias $owner] : [find_inst $owner]}]
  if {$inst eq "NULL"} {
    error "eco_metal: no instance $owner"
  }
  set iterm [$inst findITerm [lindex [split $pin /] end]]
  if {$iterm eq "NULL"} {
    error "eco_metal: no pin $pin"
  }
  return $iterm
}

set changed_nets [dict create]
proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::changed_nets [$net getName] $net
  }
}

# a pin that leaves its net: a spare's tie, or the pin's old net
proc detach {iterm} {
  touch [$iterm getNet]
  $iterm disconnect
}

set new_nets 0
proc net_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [is_tie_net $net]} {
    if {$net ne "NULL"} {
      detach $iterm
    }
    set net [odb::dbNet_create $::block eco_net_[incr ::new_nets]]
    $iterm connect $net
  }
  touch $net
  return $net
}

# a released cell's inputs go to the nearest spare tie
proc nearest_tie {inst} {
  lassign [centre $inst] x y
  set best ""
  foreach net [$::block getNets] {
    if {![is_tie_net $net]} continue
    set driver [[$net getFirstOutput] getInst]
    lassign [centre $driver] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

foreach step $steps {
  lassign $step kind first second
  switch $kind {
    join {
      set iterm [find_iterm $first]
      set net [net_of [find_iterm $second]]
      if {[$iterm getNet] ne "NULL"} {
        detach $iterm
      }
      $iterm connect $net
    }
    split {
      set iterm [find_iterm $first]
      set net [net_of [find_iterm $second]]
      detach $iterm
      $iterm connect $net
    }
    release {
      set inst [$block findInst $first]
      set tie [nearest_tie $inst]
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK} || [$iterm getNet] eq "NULL"} continue
        detach $iterm
        if {[$iterm isInputSignal]} {
          $iterm connect $tie
          touch $tie
        }
      }
    }
  }
}

mark_spares 1

# a net that the change left without pins goes
dict for {name net} $changed_nets {
  if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    odb::dbNet_destroy $net
    dict unset changed_nets $name
  }
}

# The placement stays as it is, and every net whose pins did not change
# keeps its wires and guides. The changed nets get guides on the lower
# metals only, so that the upper masks are kept.
dict for {name net} $changed_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
source flow/guides.tcl
guide_nets [dict values $changed_nets] $::env(ECO_TOP_LAYER)

lassign [route_changed $out_dir/6_final.odb $out_dir/6_final.def] freed drc

set handle [open $report w]
puts $handle "metal-only eco, [file tail $::env(ECO_CHANGE)]"
foreach line $mapped {
  puts $handle "spare $line"
}
puts $handle [format "changed_nets   %d" [dict size $changed_nets]]
puts $handle [format "routed_nets    %d" [expr {[dict size $changed_nets] + $freed}]]
puts $handle [format "drc_count      %d" $drc]
close $handle
write_verilog $out_dir/6_final.v

# extraction and timing, as in the final stage
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set ::env(EXTRACT_DB) $out_dir/6_final.odb
set ::env(EXTRACT_SPEF) $out_dir/6_final.spef
exec openroad -no_init -no_splash -threads $::env(THREADS) -exit flow/extract.tcl >@ stdout 2>@ stderr
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $out_dir/6_final.spef
}
source flow/report.tcl
source flow/report_corners.tcl
report_stage $report "after the change" a
report_corners $report
