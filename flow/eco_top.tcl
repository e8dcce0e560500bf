# Timing and electrical ECO of the top on its routed, hold-repaired database.
# Each edit below mends a kind of miss that the top's sign-off found after
# routing and that the earlier stages cannot see on estimated wires. The
# bands and every earlier stage stay as they are.
set stage_dir $::env(STAGE_DIR)
set report $::env(REPORT_DIR)/5_4_fix.rpt

read_db $stage_dir/5_3_eco.odb
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_dont_use $::env(DONT_USE_CELLS)
source flow/report.tcl
source flow/report_corners.tcl
source flow/guides.tcl
source scripts/port_registers.tcl

# the hold ECO's own extraction for every net, estimates for new ones
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $stage_dir/5_3_eco_out.spef
}
report_stage $report "hold ECO, extracted"
report_corners $report

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set handle [open $report a]

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
}
set pins_before [dict create]
foreach net [$block getNets] {
  dict set pins_before [$net getName] [net_pins $net]
}

proc place_at {inst x y} {
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
}

proc add_cell {master name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "eco_top: cannot create $name ($master)"
  }
  place_at $inst $x $y
  return $inst
}

proc add_net {name {type SIGNAL}} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType $type
  return $net
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "eco_top: [$inst getName] has no output"
}

proc is_buffer {inst} {
  string match BUFx* [[$inst getMaster] getName]
}

proc slow_arrival {pin} {
  get_property [get_pins $pin] arrival_max_rise
}

# tie cells beside the macros
# Synthesis gives each constant one tie cell, so the edge SRAMs' spare write
# data bits of the whole east column hung on one tie and the electrical
# repair's buffer, up to 1.8 ns of slew at a pin. Every macro whose inputs
# are tied gets a tie cell of its own beside those pins; buffers between the
# tie and its loads go.
set tie_count 0
set ties {}
foreach inst [$block getInsts] {
  if {[string match TIE* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
    lappend ties $inst
  }
}
foreach tie $ties {
  set tie_net [[output_of $tie] getNet]
  if {$tie_net eq "NULL" || [string match spare_* [$tie_net getName]]} continue

  set loads {}
  set buffers {}
  set pending [list $tie_net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_buffer $inst] && ![$inst isDoNotTouch]} {
        lappend buffers $inst
        lappend pending [[output_of $inst] getNet]
      } else {
        lappend loads $iterm
      }
    }
  }
  set groups [dict create]
  foreach iterm $loads {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      dict lappend groups [[$iterm getInst] getName] $iterm
    }
  }
  if {![dict size $groups]} continue

  # the tie's other loads stay on its own net, without buffers
  foreach iterm $loads {
    if {![[[$iterm getInst] getMaster] isBlock] && [$iterm getNet] ne $tie_net} {
      $iterm disconnect
      $iterm connect $tie_net
    }
  }
  dict for {macro iterms} $groups {
    set xs {}
    set ys {}
    foreach iterm $iterms {
      set box [$iterm getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0}]
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set tag [string map {/ _ . _} $macro]
    set new [add_cell [[$tie getMaster] getName] tie_$tag $x $y]
    set net [add_net tie_net_$tag]
    [output_of $new] connect $net
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $net
    }
    incr tie_count
    puts $handle [format "tie: %s for %d pins of %s" [$new getName] [llength $iterms] $macro]
  }
  foreach buffer $buffers {
    set out [[output_of $buffer] getNet]
    foreach iterm [$buffer getITerms] {
      if {[$iterm getNet] ne "NULL" && [$iterm getSigType] eq "SIGNAL"} {
        $iterm disconnect
      }
    }
    odb::dbInst_destroy $buffer
    if {$out ne "NULL" && ![llength [$out getITerms]] && ![llength [$out getBTerms]]} {
      odb::dbNet_destroy $out
    }
  }
  if {[llength [$tie_net getITerms]] == 1} {
    [output_of $tie] disconnect
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }
}

# late inputs of clock gate enables
# A gate at the root of the tree is clocked long before the registers, so
# its enable has little time: the stitcher's root gate missed setup by
# 17.8 ps from u_band3/out_valid (demb-base-26). Where one value of the
# latest input alone forces the enable on, that input leaves the gate's
# logic (its pin there is tied to the other value), up to four inputs in
# turn, and they join an OR beside the gate. Sign-off's equivalence check
# judges the result.
set enable_count 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set enable [get_pins [$gate getName]/ENA]
  set enable_net [[$gate findITerm ENA] getNet]
  lassign [$gate getLocation] gate_x gate_y
  set literals {}
  for {set round 0} {$round < 4} {incr round} {
    set slack [get_property $enable slack_max]
    if {$slack eq "INF" || $slack >= $::env(ENABLE_MARGIN_PS)} break
    set path [lindex [find_timing_paths -to $enable -path_delay max -group_path_count 1] 0]
    set pins [lmap point [get_property $path points] {get_property $point pin}]

    # the input pin where the path enters the enable's fanout-free logic
    set entry ""
    for {set index [expr {[llength $pins] - 2}]} {$index > 0} {incr index -1} {
      set pin [lindex $pins $index]
      if {[get_property $pin direction] ne "output"} continue
      set net [[sta::sta_to_db_pin $pin] getNet]
      if {[llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} break
      set entry [lindex $pins [expr {$index - 1}]]
    }
    if {$entry eq ""} {
      puts $handle [format "enable: %s at %.1f ps has no fanout-free input, left" [$gate getName] $slack]
      break
    }

    # the value of the entry pin that forces the enable on
    set forcing ""
    foreach value {0 1} {
      set_case_analysis $value $entry
      set result [sta::pin_sim_logic_value $enable]
      unset_case_analysis $entry
      if {$result eq "1"} {
        set forcing $value
      }
    }
    if {$forcing eq ""} {
      puts $handle [format "enable: %s at %.1f ps, no value of %s forces it on, left" [$gate getName] $slack [get_full_name $entry]]
      break
    }

    # the OR's input is 1 where the entry pin has the forcing value
    set entry_iterm [sta::sta_to_db_pin $entry]
    set entry_net [$entry_iterm getNet]
    set source [$entry_net getFirstOutput]
    if {$forcing == 1} {
      set literal $entry_net
    } elseif {$source ne "NULL" && [string match INVx* [[[$source getInst] getMaster] getName]]} {
      set literal [[[$source getInst] findITerm A] getNet]
    } else {
      set inverter [add_cell INVx2_ASAP7_75t_$::env(ENABLE_CELL_VT) enable_inv_${enable_count}_$round $gate_x $gate_y]
      set literal [add_net enable_inv_net_${enable_count}_$round]
      [$inverter findITerm A] connect $entry_net
      [$inverter findITerm Y] connect $literal
    }
    lassign [[$entry_iterm getInst] getLocation] x y
    set tie [add_cell [lindex [expr {$forcing ? $::env(TIELO_CELL_AND_PORT) : $::env(TIEHI_CELL_AND_PORT)}] 0] \
      enable_tie_${enable_count}_$round $x $y]
    set tie_net [add_net enable_tie_net_${enable_count}_$round]
    [output_of $tie] connect $tie_net
    $entry_iterm disconnect
    $entry_iterm connect $tie_net
    lappend literals $literal
    puts $handle [format "enable: %s at %.1f ps, %s leaves its logic (tied %d), %s joins the OR" [$gate getName] \
      $slack [get_full_name $entry] [expr {!$forcing}] [$literal getName]]
  }
  if {![llength $literals]} continue

  set inputs [expr {[llength $literals] + 1}]
  set or [add_cell OR${inputs}x2_ASAP7_75t_$::env(ENABLE_CELL_VT) enable_or_$enable_count $gate_x $gate_y]
  set logic_net [add_net enable_logic_net_$enable_count]
  foreach iterm [$enable_net getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm disconnect
      $iterm connect $logic_net
    }
  }
  foreach literal $literals letter {A B C D} {
    if {$literal ne ""} {
      [$or findITerm $letter] connect $literal
    }
  }
  [$or findITerm [lindex {A B C D E} [llength $literals]]] connect $logic_net
  [output_of $or] connect $enable_net
  incr enable_count
}

# the edits above leave the estimate stale (EST-0104)
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $stage_dir/5_3_eco_out.spef
}

# clock pins over the slew limit
# A register placed far from its leaf driver reads its clock over a long
# wire: one pin read 79.7 ps at TT in sign-off against 60. It gets a buffer
# of its own beside the pin.
set pin_count 0
foreach pin [all_registers -clock_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {[string match ICG* [[$inst getMaster] getName]] || [[$inst getMaster] isBlock] || [$inst isDoNotTouch]} continue
  set slew [get_property $pin slew_max_rise]
  if {$slew <= $::env(ECO_CLOCK_SLEW_PS)} continue
  lassign [$inst getLocation] x y
  set name clkfix_pin_$pin_count
  insert_buffer -buffer_cell $::env(CLOCK_DELAY_CELL) -load_pins $pin \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name $name -net_name ${name}_net
  foreach net [$block getNets] {
    if {[string match ${name}_net* [$net getName]]} {
      $net setSigType CLOCK
    }
  }
  incr pin_count
  puts $handle [format "clock pin: %s at %.1f ps gets a buffer" [get_full_name $pin] $slew]
}

# port register leaves on the extracted wires
# The tree step feeds late port register leaves from an earlier point of
# their branch on estimated wires, and leaves moved by up to 35 ps against
# the port registers' mean between that estimate and the routed top's
# extraction (demb-base-26, demb-profile-9). Each port register leaf more
# than ECO_PORT_LATE_PS from the mean at SS, late or early, is brought back
# by the same procedure on the extraction (flow/port_leaves.tcl): a late
# leaf by feeding its head buffer from an earlier point of the branch, an
# early one by delay cells ahead of it. Once the extraction is read, a new
# net is timed without its wire, so no new long net is made here.
close $handle
source flow/balance.tcl
source flow/port_leaves.tcl
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set refresh "estimate_parasitics -placement
foreach corner {$::env(CORNERS)} {
  read_spef -corner \$corner $stage_dir/5_3_eco_out.spef
}"
set port_leaf_count [feed_port_leaves $::env(ECO_PORT_LATE_PS) {late early} $::env(CTS_ROOT_BUF) \
  $::env(CLOCK_TRIM_CELL) $refresh $::env(REPORT_DIR)/5_4_fix_port_leaves.rpt 1]
set handle [open $::env(REPORT_DIR)/5_4_fix_port_leaves.rpt]
set lines [split [string trim [read $handle]] "\n"]
close $handle
set handle [open $report a]
foreach line $lines {
  if {[string match "leaf *" $line] || [string match "port registers at *" $line]} {
    puts $handle "port register $line"
  }
}

# clock buffers that drive nothing
# A leaf fed from an earlier point of its branch leaves its former parent
# one load fewer, and a level buffer whose leaves all moved then drives
# nothing: the tree step leaves three such level buffers on the base top and
# one on the profile top, kept through routing, and a changed net with only
# its driver stopped the detailed router (DRT-0222) in a trial of this
# stage on demb-base-26. Such a buffer goes, and then any buffer above it
# that is left without a load (one more on the base top).
set idle_count 0
set again 1
while {$again} {
  set again 0
  foreach inst [$block getInsts] {
    if {![is_buffer $inst] || [$inst isDoNotTouch]} continue
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    if {$input eq "NULL" || [$input getSigType] ne "CLOCK"} continue
    if {$output ne "NULL" && ([$output getITermCount] > 1 || [$output getBTermCount] > 0)} continue
    puts $handle "clock buffer [$inst getName] drives nothing: removed"
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
    incr idle_count
    set again 1
  }
}
close $handle

# hold after the edits, on the estimate for new nets and the extraction
# for the others
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $stage_dir/5_3_eco_out.spef
}
set guides [save_guides]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(TOP_LAYER) \
  -clock $::env(CLOCK_MIN_ROUTING_LAYER)-$::env(TOP_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(TOP_LAYER) $::env(ROUTING_ADJUSTMENT)
global_route -congestion_report_file $::env(REPORT_DIR)/5_4_congestion.rpt -allow_congestion
global_route -start_incremental

# Setup by sizing and threshold swaps to a wider margin than the earlier
# stages: flat timing read a band's output path 11 ps worse than the band's
# view did (demb-profile-9, -4.6 ps flat against +6.4 ps in sign-off).
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN_PS) -skip_buffering -skip_gate_cloning \
  -skip_buffer_removal -skip_last_gasp
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_buffer_percent 5

# nets whose pins changed, new and resized cells
set nets [dict create]
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    dict set nets $name $net
  }
}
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
detailed_placement
foreach {inst status} $locked {
  $inst setPlacementStatus $status
}
global_route -end_incremental -allow_congestion
set routed [save_guides]
restore_guides $guides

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
# A changed net spanning more than a few gcells takes the global router's
# guides, which go round the bands. Box guides over its pins let a clock
# branch short to u_band0 and its straps, and with box guides on every long
# changed net the router's guide-tile pass ran one worker for over 25
# minutes at 12 GB before it was stopped.
set boxed {}
set global {}
dict for {name net} $nets {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set span 0
  if {[llength $xs]} {
    set span [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs],
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  }
  if {$span > $::env(ECO_BOX_GUIDE_UM) && [dict exists $routed $name] && [llength [dict get $routed $name]]} {
    dict set global $name [dict get $routed $name]
  } else {
    lappend boxed $net
  }
}
restore_guides $global
guide_nets $boxed $::env(TOP_LAYER)
global_connect
# The router crashed in its fourth iteration on the profile top
# (vector<bool>::_M_fill_insert, demb-profile-10), after three clean ones.
# Then every net loses its wires and keeps its guides, and is routed again
# from the unrouted database that route_changed keeps.
set out $stage_dir/5_4_fix.odb
if {[catch {route_changed $out} result]} {
  puts "eco_top: $result; every net is routed again on its guides"
  exec env ROUTE_OUT=$out ROUTE_FREE_ALL=1 openroad -no_init -no_splash -threads $::env(THREADS) -exit \
    flow/route_round.tcl >@ stdout 2>@ stderr
  set handle [open $out.result]
  set result [string trim [read $handle]]
  close $handle
  set handle [open $report a]
  puts $handle "eco: the changed nets' route stopped, every net routed again"
  close $handle
}
lassign $result freed drc

set handle [open $report a]
puts $handle "eco"
puts $handle [format "tie_cells      %d" $tie_count]
puts $handle [format "enable_ors     %d" $enable_count]
puts $handle [format "pin_buffers    %d" $pin_count]
puts $handle [format "port_leaf_cells %d" $port_leaf_count]
puts $handle [format "idle_clock_bufs %d" $idle_count]
puts $handle [format "changed_cells  %d" [llength $changed]]
puts $handle [format "routed_nets    %d" [expr {[dict size $nets] + $freed}]]
puts $handle [format "drc_count      %d" $drc]
close $handle

# the stage's result on its own extraction
set ::env(EXTRACT_DB) $stage_dir/5_4_fix.odb
set ::env(EXTRACT_SPEF) $stage_dir/5_4_fix_out.spef
exec openroad -no_init -no_splash -threads $::env(THREADS) -exit flow/extract.tcl >@ stdout 2>@ stderr
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $stage_dir/5_4_fix_out.spef
}
report_stage $report "top ECO, routed and extracted again" a
report_corners $report
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end >> $report
