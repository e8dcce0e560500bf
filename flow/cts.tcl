set stage_dir $::env(STAGE_DIR)
set report $::env(REPORT_DIR)/4_cts.rpt

read_db $stage_dir/3_3_place_dp.odb
source flow/corners.tcl
read_sdc $::env(SDC_FILE)
set_dont_use $::env(DONT_USE_CELLS)
source flow/report.tcl
source flow/report_corners.tcl

# clock wires are estimated on the layer that carries the trunk
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
estimate_parasitics -placement

# Each SRAM has its own enable gate, whose only load is the SRAM. The
# builder treats such a gate as an empty branch and pads it with a chain of
# delay buffers, so the gates are taken off the tree and hung on the
# nearest leaf net of the branch that fed them once the tree is built. With
# hardened blocks on the net, the builder gives the registers a tree of their
# own, named after the net with _regs added, which may have no leaf level.
# Placement left some gates up to 42 um from their SRAM's clock pin, and the
# ICGx1 then drove the SRAM clock with 511 ps of slew at SS against 320
# (band-base-12), so each gate is first moved beside its SRAM's clock pin,
# outside the halo; the repair step's detailed placement makes it legal.
# Beside the pin, an ICGx1 still gave 385 ps of slew into the 25 fF clock
# pin of an edge SRAM at the top, so the gate is also swapped for the
# stronger SRAM_GATE_CELL.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($::env(SRAM_HALO_UM) * $dbu)}]

# band clock plan
# The band's tree is planned rather than left to the builder, which nested
# the enable gates below the root gate, padded the free registers with 17
# delay buffers to match and reached 430.9 to 541.2 ps at SS (band-base-13).
if {$::env(BLOCK_VIEWS) eq ""} {
  foreach inst [$block getInsts] {
    if {[string match *u_root_gate* [$inst getName]]} {
      set root_gate $inst
    }
  }

  # low-threshold gates, the root gate sized for its branch
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set output [$inst findITerm GCLK]
    if {![string match ICGx1_* $master] || [$output getNet] eq "NULL"
        || [[[$output getNet] getFirstOutput] getInst] eq ""} {
      continue
    }
    set cell $::env(CLOCK_GATE_SIZED)
    if {$inst eq $root_gate} {
      set cell $::env(CLOCK_ROOT_GATE)
    }
    $inst swapMaster [$db findMaster $cell]
  }

  # Each enable gate below the root gate moves onto the free clock, with the
  # root enable ANDed into its own. Both gates latch their enables in the
  # same low phase, so every register sees the same edges, and the gates
  # then sit one level deep beside the root gate.
  set gated [[$root_gate findITerm GCLK] getNet]
  set free [[$root_gate findITerm CLK] getNet]
  set root_enable [[$root_gate findITerm ENA] getNet]
  set and_master [$db findMaster $::env(CLOCK_ENABLE_AND)]
  set index 0
  foreach iterm [$gated getITerms] {
    set gate [$iterm getInst]
    if {![string match ICG* [[$gate getMaster] getName]] || [[$iterm getMTerm] getName] ne "CLK"} {
      continue
    }
    # An SRAM's gate stays below the root gate: sign-off's equivalence
    # compares an SRAM's clock pin as a function, and with the root enable
    # moved into its enable it failed on all four (band-base-14).
    set macro_load 0
    foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
      if {[[[$load getInst] getMaster] isBlock]} {
        set macro_load 1
      }
    }
    if {$macro_load} {
      continue
    }
    set enable_pin [$gate findITerm ENA]
    set enable [$enable_pin getNet]
    set and [odb::dbInst_create $block $and_master clock_enable_and_$index]
    set net [odb::dbNet_create $block clock_enable_$index]
    [$and findITerm A] connect $root_enable
    [$and findITerm B] connect $enable
    $enable_pin disconnect
    $enable_pin connect $net
    [$and findITerm Y] connect $net
    $and setLocation {*}[$gate getLocation]
    $and setPlacementStatus PLACED
    $iterm disconnect
    $iterm connect $free
    incr index
  }

  # The port's driver saw the whole root net (131 ps of slew), so a root
  # buffer sits beside the clock pin.
  set port_net [$block findNet clk_core]
  set buffered [odb::dbNet_create $block clk_core_root]
  set root_buffer [odb::dbInst_create $block [$db findMaster $::env(CLOCK_PIN_BUF)] clkbuf_root]
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $buffered
  }
  [$root_buffer findITerm A] connect $port_net
  [$root_buffer findITerm Y] connect $buffered
  set pin [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin] + $dbu), [$core xMax] - 4 * $dbu)}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin] + $dbu), [$core yMax] - 2 * $dbu)}]
  $root_buffer setLocation $x $y
  $root_buffer setPlacementStatus PLACED
  global_connect
  detailed_placement
  estimate_parasitics -placement
}
set sram_gates {}
foreach inst [$block getInsts] {
  if {[string match fakeram_* [[$inst getMaster] getName]]} {
    set clock_pin [$inst findITerm clk]
    set gate [[[$clock_pin getNet] getFirstOutput] getInst]
    lassign [$clock_pin getAvgXY] found x y
    set ram [$inst getBBox]
    $gate swapMaster [$db findMaster $::env(SRAM_GATE_CELL)]
    set width [[$gate getMaster] getWidth]
    set height [[$gate getMaster] getHeight]
    if {abs($x - [$ram xMin]) < abs($x - [$ram xMax])} {
      set gate_x [expr {[$ram xMin] - $halo - $width - $dbu / 5}]
    } else {
      set gate_x [expr {[$ram xMax] + $halo + $dbu / 5}]
    }
    $gate setLocation $gate_x [expr {$y - $height / 2}]
    set pin [$gate findITerm CLK]
    lappend sram_gates $gate [[$pin getNet] getName]
    $pin disconnect
  }
}

# The balancing loads are left out, because with two corners loaded the
# builder picks an inverter that it cannot find in the database (CTS-0118).
set tree_buf {}
if {[info exists ::env(CTS_TREE_BUF)] && $::env(CTS_TREE_BUF) ne ""} {
  set tree_buf [list -tree_buf $::env(CTS_TREE_BUF)]
}
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUF) -buf_list $::env(CTS_BUF_LIST) {*}$tree_buf \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load {*}$::env(CTS_CLUSTER_ARGS)

foreach {gate branch} $sram_gates {
  set origin [$gate getBBox]
  set nearest ""
  foreach net [$block getNets] {
    if {![regexp {^clknet_(leaf_)?[0-9_]+(.*)$} [$net getName] -> leaf name]
        || ($name ne $branch && $name ne "${branch}_regs")} {
      continue
    }
    if {$name ne $branch && $leaf eq "" && [$net getITermCount] < 3} {
      continue
    }
    set box [[[$net getFirstOutput] getInst] getBBox]
    set distance [expr {abs([$box xMin] - [$origin xMin]) + abs([$box yMin] - [$origin yMin])}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $net
      set best $distance
    }
  }
  if {$nearest eq ""} {
    error "no leaf net of $branch for [$gate getName]"
  }
  [$gate findITerm CLK] connect $nearest
}

# port budgets now count from the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

# the builder's delay chains from small buffers
source flow/delay_chains.tcl
rebuild_delay_chains $::env(CLOCK_DELAY_CELL) 5 $::env(REPORT_DIR)/4_cts_delay_chains.rpt
detailed_placement
estimate_parasitics -placement

# the bands' targets brought to the top's registers before any repair
if {$::env(BLOCK_VIEWS) ne ""} {
  source flow/balance.tcl
  hang_gates_on_tree $sram_gates $::env(REPORT_DIR)/4_cts_gates.rpt
  balance_bands $::env(BLOCK_VIEWS) $::env(CLOCK_BALANCE_CELL) 10 8 $::env(REPORT_DIR)/4_cts_balance.rpt
  read_sdc $::env(SDC_FILE)
  estimate_parasitics -placement
}

# early leaf groups delayed, overloaded leaves upsized
source flow/clock_trim.tcl
close [open $::env(REPORT_DIR)/4_cts_trim.rpt w]
foreach clock [dict keys [::clock_arrival::latencies [::clock_arrival::macros]]] {
  foreach round {1 2 3} {
    set changed [trim_clock $clock $::env(CLOCK_TRIM_SLEW_PS) $::env(CLOCK_TRIM_WINDOW_PS) \
      $::env(CLOCK_TRIM_STEP_PS) $::env(CLOCK_TRIM_CELL) $::env(REPORT_DIR)/4_cts_trim.rpt]
    detailed_placement
    estimate_parasitics -placement
    if {$changed == 0} {
      break
    }
  }
  # A round's last split was measured by nothing (the profile top's
  # u_cfg_stage1/band_we, release 1.1): the leaves are measured again and
  # only their slew is repaired until none is over the trigger.
  foreach round {4 5 6 7} {
    set changed [trim_clock $clock $::env(CLOCK_TRIM_SLEW_PS) 1e9 \
      $::env(CLOCK_TRIM_STEP_PS) $::env(CLOCK_TRIM_CELL) $::env(REPORT_DIR)/4_cts_trim.rpt]
    detailed_placement
    estimate_parasitics -placement
    if {$changed == 0} {
      break
    }
  }
  lassign [worst_sink_slew $clock] worst at
  set handle [open $::env(REPORT_DIR)/4_cts_trim.rpt a]
  puts $handle [format "worst sink slew of %s after the trim: %.1f ps at %s (trigger %s ps)" \
    $clock $worst $at $::env(CLOCK_TRIM_SLEW_PS)]
  close $handle
}

# the top's late port register leaves fed from an earlier point of their
# branch (flow/port_leaves.tcl)
if {$::env(BLOCK_VIEWS) ne ""} {
  source scripts/port_registers.tcl
  source flow/port_leaves.tcl
  feed_port_leaves $::env(CLOCK_TRIM_WINDOW_PS) late $::env(CTS_ROOT_BUF) $::env(CLOCK_TRIM_CELL) \
    {estimate_parasitics -placement} $::env(REPORT_DIR)/4_cts_port_leaves.rpt
  detailed_placement
  estimate_parasitics -placement
}

# The trim delays the top's early leaves, which moves its registers' mean
# later: u_band3's target then lay 20.6 ps early at SS (demb-base-16), so
# the bands are balanced again.
if {$::env(BLOCK_VIEWS) ne ""} {
  balance_bands $::env(BLOCK_VIEWS) $::env(CLOCK_BALANCE_CELL) 10 8 $::env(REPORT_DIR)/4_cts_balance_trimmed.rpt
  read_sdc $::env(SDC_FILE)
  estimate_parasitics -placement
}

# scan chains ordered by clock arrival as well as by place
source flow/restitch.tcl
restitch_chains $stage_dir/scan_chains.txt $::env(SCAN_ORDER_TOLERANCE_PS) \
  $::env(SCAN_ORDER_PENALTY_UM_PER_PS) $::env(SCAN_LONG_HOP_UM) $::env(CLOCK_BALANCE_CELL) \
  $::env(REPORT_DIR)/4_cts_scan.rpt
detailed_placement
estimate_parasitics -placement

report_stage $report "clock tree"
report_corners $report
report_clock_insertion $report

# repair at both corners
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -skip_last_gasp
source flow/recover.tcl
recover_power_on_slack $::env(RECOVER_MARGIN_PS) $report
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_buffer_percent 30
detailed_placement
optimize_mirroring
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# the top's registers against each band's pin arrival plus its insertion
if {$::env(BLOCK_VIEWS) ne ""} {
  source scripts/clock_report.tcl
  clock_report $::env(REPORT_DIR)/4_cts_clock.rpt {slow SS fast FF} $::env(BLOCK_VIEWS) 20
}

# report
report_stage $report "timing repair" a
report_corners $report
report_clock_insertion $report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end >> $report

write_db $stage_dir/4_cts.odb
