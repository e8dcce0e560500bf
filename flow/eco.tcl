# Hold and electrical ECO on the routed database. Hold repair at global
# route works on estimated parasitics, and on the band the extracted hold
# came out about 20 ps worse (band-base-11: +5.1 ps at global route, -14.3 ps
# once extracted). This stage extracts the routed database, repairs hold on
# those parasitics at both corners and then every slew and capacitance miss,
# moves only the new and resized cells, and routes only the nets that
# changed. With nothing to repair it writes the routed database unchanged.
set stage_dir $::env(STAGE_DIR)
set report $::env(REPORT_DIR)/5_3_eco.rpt

# The extraction that the repair works on runs in a session of its own:
# in this one it rewrote the wires, and the router then began from 282,839
# violations on the band.
set ::env(EXTRACT_DB) $stage_dir/5_2_route.odb
set ::env(EXTRACT_SPEF) $stage_dir/5_3_eco_in.spef
exec openroad -no_init -no_splash -threads $::env(THREADS) -exit flow/extract.tcl >@ stdout 2>@ stderr
read_db $stage_dir/5_2_route.odb
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_dont_use $::env(DONT_USE_CELLS)
source flow/report.tcl
source flow/report_corners.tcl

# placement estimates for the nets that the repair makes, the extraction
# for every other net at each corner
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $stage_dir/5_3_eco_in.spef
}
report_stage $report "routed, extracted"
report_corners $report

set block [ord::get_db_block]
set db [ord::get_db]
set margin $::env(HOLD_MARGIN_PS)

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# each net's pins, since the resizer also swaps the pins of a gate
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
}
set pins_before [dict create]
foreach net [$block getNets] {
  dict set pins_before [$net getName] [net_pins $net]
}

# R6 on the extracted parasitics. The tree step balances the bands on
# estimated wires, and the routed top's registers came out up to 22.0 ps
# before a band's target at SS (demb-base-16), so a band whose offset is
# beyond 10 ps, on the mean of both corners, loses one of its delay buffers
# or gains one.
if {$::env(BLOCK_VIEWS) ne ""} {
  source flow/balance.tcl
  set handle [open $::env(REPORT_DIR)/5_3_eco_balance.rpt w]
  dict for {name corners} [band_offsets $::env(BLOCK_VIEWS)] {
    set offset [expr {([dict get $corners slow] + [dict get $corners fast]) / 2.0}]
    set driver [[[$block findInst $name] findITerm clk_core] getNet]
    set driver [[$driver getFirstOutput] getInst]
    set action "left as it is"
    if {$offset < -10.0 && [string match clkbal_buf_* [$driver getName]]} {
      set action "[$driver getName] removed"
      set input [[$driver findITerm A] getNet]
      set output [[$driver findITerm Y] getNet]
      foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm disconnect
          $iterm connect $input
        }
      }
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $output
    } elseif {$offset > 10.0} {
      set action "one buffer added"
      set tag [string map {/ _} $name]
      insert_buffer -buffer_cell $::env(CLOCK_BALANCE_CELL) -load_pins [get_pins $name/clk_core] \
        -buffer_name clkbal_buf_${tag}_eco -net_name clkbal_net_${tag}_eco
    }
    puts $handle [format "%-8s offset slow %6.1f fast %6.1f ps, %s" $name \
      [dict get $corners slow] [dict get $corners fast] $action]
  }
  close $handle
}

# Port skew on the extracted parasitics. The clock tree step delays early
# leaf groups on estimated wires, and once routed the base band's
# u_table.u_bank0_hi.wdata[19] came out 45.1 ps after the port registers'
# mean at SS against 44.45 (sign-off), behind two delay buffers in front of
# its enable gate. A port register later than the mean by more than
# PORT_LATE_PS loses the nearest delay buffer up its clock path. Every
# register is held to that mean, since sign-off counted 258 port registers
# where the flow's own trace finds 248, and the late one was not among them.
if {$::env(BLOCK_VIEWS) eq ""} {
  source scripts/port_registers.tcl
  set ports [dict create]
  foreach name [port_registers] {
    dict set ports $name 1
  }
  set arrivals [dict create]
  set port_times {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk_core] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {![port_register_master $inst]} continue
    set time [sta::time_sta_ui [dict get $corners slow]]
    dict set arrivals $pin $time
    if {[dict exists $ports [$inst getName]]} {
      lappend port_times $time
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$port_times] / [llength $port_times]}]
  set handle [open $::env(REPORT_DIR)/5_3_eco_balance.rpt w]
  puts $handle [format "port register mean at SS %.1f ps, %d registers" $mean [llength $port_times]]
  set late [dict create]
  dict for {pin time} $arrivals {
    if {$time - $mean <= $::env(PORT_LATE_PS)} continue
    set net [get_nets -of_objects $pin]
    for {set depth 0} {$depth < 16} {incr depth} {
      set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
      if {$driver eq ""} break
      set name [get_full_name [$driver instance]]
      if {[string match delaybuf_* $name] || [string match clktrim_buf_* $name]} {
        dict lappend late $name [format "%s %.1f ps" [get_full_name $pin] [expr {$time - $mean}]]
        break
      }
      set input [get_pins -quiet $name/CLK]
      if {$input eq ""} {
        set input [get_pins -quiet $name/A]
      }
      if {$input eq ""} break
      set net [get_nets -of_objects $input]
    }
  }
  dict for {name pins} $late {
    set buffer [$block findInst $name]
    set input [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm Y] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $input
      }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    puts $handle "$name removed, late: [lrange $pins 0 2][expr {[llength $pins] > 3 ? " and [expr {[llength $pins] - 3}] more" : ""}]"
  }
  close $handle
}

# the balance edits leave the estimate stale (EST-0104), so it is made
# again and the extraction read back over it
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $stage_dir/5_3_eco_in.spef
}

source flow/guides.tcl
set guides [save_guides]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(TOP_LAYER) \
  -clock $::env(CLOCK_MIN_ROUTING_LAYER)-$::env(TOP_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(TOP_LAYER) $::env(ROUTING_ADJUSTMENT)
global_route -congestion_report_file $::env(REPORT_DIR)/5_3_congestion.rpt
global_route -start_incremental

# Setup by sizing and threshold swaps only, then hold: the routed top read
# -17.7 ps at SS against -4.8 ps at global route (demb-base-15), and buffering
# here would need the global routes that the resizer cannot rebuild.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -skip_buffering -skip_gate_cloning \
  -skip_buffer_removal -skip_last_gasp
repair_timing -hold -hold_margin $margin -max_buffer_percent 5

# The hold buffers load the scan enable and other long nets: band-base-13
# left one scan enable pin at 340.5 ps of slew against 320 after this stage.
# The resizer's design repair cannot run here, since it rebuilds every net
# from global routes and fails on the routed database (RSZ-0074), so each
# driver of a net over its slew or capacitance limit on the extracted
# parasitics is upsized within its family, and a logic driver gets a buffer.
proc electrical_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  set drivers {}
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set bterm [[ord::get_db_block] findBTerm $name]
      if {$bterm eq "NULL"} {
        error "eco: no pin or port $name"
      }
      set net [get_nets [[$bterm getNet] getName]]
    } else {
      set net [get_nets -of_objects $pin]
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver ne ""} {
      dict set drivers [get_full_name [$driver instance]] [get_full_name $driver]
    } else {
      set bterm [lindex [[sta::sta_to_db_net $net] getBTerms] 0]
      dict set drivers port:[$bterm getName] ""
    }
  }
  return $drivers
}

# The repairs are judged on the extraction made before this stage's own
# detailed route, which routes every net afresh, so a repaired net can come
# out a little worse: one pin of demb-profile-1 read 320.8 ps against the
# kit's 320 ps after that route. Drivers are repaired to 95% of the limit.
set_max_transition 304 [current_design]

set buffer_sizes {BUFx2 BUFx3 BUFx4 BUFx4f BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
for {set round 0} {$round < 4} {incr round} {
  set drivers [electrical_violators]
  if {![dict size $drivers]} {
    break
  }
  dict for {name pin} $drivers {
    # an input port's net gets a buffer beside the port
    if {[string match port:* $name]} {
      set bterm [[ord::get_db_block] findBTerm [string range $name 5 end]]
      set net [get_nets [[$bterm getNet] getName]]
      set box [[lindex [$bterm getBPins] 0] getBBox]
      set dbu [$block getDbUnitsPerMicron]
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_$::env(PRIMARY_TAG) \
        -load_pins [get_pins -of_objects $net -filter "direction == input"] \
        -location [list [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}] [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]] \
        -buffer_name eco_portbuf_$round -net_name eco_portnet_$round
      continue
    }
    set master [get_property [get_cells $name] ref_name]
    if {[regexp {^(BUFx[0-9]+f?)_ASAP7_75t_(\w+)$} $master -> size flavour]} {
      set at [lsearch $buffer_sizes $size]
      if {$at >= 0 && $at < [llength $buffer_sizes] - 1} {
        replace_cell [get_cells $name] [lindex $buffer_sizes [expr {$at + 1}]]_ASAP7_75t_$flavour
      }
    } else {
      # named, since an unnamed insert_buffer crashed at the top (demb-base-15)
      set net [get_nets -of_objects [get_pins $pin]]
      set loads [get_pins -of_objects $net -filter "direction == input"]
      lassign [[sta::sta_to_db_pin [get_pins $pin]] getAvgXY] found x y
      set dbu [$block getDbUnitsPerMicron]
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_$::env(PRIMARY_TAG) -load_pins $loads \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name eco_buf_$round -net_name eco_net_$round
    }
  }
}
set left [dict size [electrical_violators]]

# nets whose pins changed, swapped pins among them
set nets {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    dict set nets $name $net
  }
}

# Only new cells and cells that changed width may move. A flop of the
# profile band that kept its width under a threshold swap was moved where
# its scan enable pin had no access point (DRT-1231).
set changed {}
set moved {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {![dict exists $before $name]} {
    lappend changed $inst
    lappend moved $inst
    continue
  }
  set old [dict get $before $name]
  if {$old ne [$master getName]} {
    lappend changed $inst
    if {[[$db findMaster $old] getWidth] ne [$master getWidth]} {
      lappend moved $inst
      continue
    }
  }
  if {[$inst getPlacementStatus] in {PLACED FIRM}} {
    lappend locked $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
if {![llength $changed] && ![dict size $nets]} {
  global_route -end_incremental
  restore_guides $guides
  set handle [open $report a]
  puts $handle "eco: no hold miss within the ${margin} ps margin and no electrical miss, database unchanged"
  close $handle
  write_db $stage_dir/5_3_eco.odb
  return
}
detailed_placement
foreach {inst status} $locked {
  $inst setPlacementStatus $status
}
# The incremental route of the changed nets may leave an edge over its
# capacity: on the profile band of 1576582 one M2 edge (total overflow 1 of
# 448 nets rerouted) stopped the stage with GRT-0116. The detailed router
# clears such an overflow; any violation that it leaves is the stage's
# drc_count below, and sign-off's routing and DRC checks judge it.
global_route -end_incremental -allow_congestion
restore_guides $guides

# Only the nets whose pins changed or moved lose their wires and get new
# guides, and the router keeps every other net's wires and guides. Routing
# every net again undid the repair: the top read +1.3 ps of hold at FF in
# sign-off after a repair to 15 ps (demb-base-19). A threshold swap keeps
# the cell's pins where they were.
foreach inst $moved {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
guide_nets [dict values $nets] $::env(TOP_LAYER)
global_connect
lassign [route_changed $stage_dir/5_3_eco.odb] freed drc

set handle [open $report a]
puts $handle "eco"
puts $handle [format "changed_cells  %d" [llength $changed]]
puts $handle [format "changed_nets   %d" [dict size $nets]]
puts $handle [format "routed_nets    %d" [expr {[dict size $nets] + $freed}]]
puts $handle [format "electrical_left %d" $left]
puts $handle [format "drc_count      %d" $drc]
close $handle

# the stage's result on its own extraction, to compare with sign-off's
set ::env(EXTRACT_DB) $stage_dir/5_3_eco.odb
set ::env(EXTRACT_SPEF) $stage_dir/5_3_eco_out.spef
exec openroad -no_init -no_splash -threads $::env(THREADS) -exit flow/extract.tcl >@ stdout 2>@ stderr
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $stage_dir/5_3_eco_out.spef
}
report_stage $report "eco, routed and extracted again" a
report_corners $report
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end >> $report
