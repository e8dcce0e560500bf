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
set block [ord::get_db_block]
set sram_gates {}
foreach inst [$block getInsts] {
  if {[string match fakeram_* [[$inst getMaster] getName]]} {
    set gate [[[[$inst findITerm clk] getNet] getFirstOutput] getInst]
    set pin [$gate findITerm CLK]
    lappend sram_gates $gate [[$pin getNet] getName]
    $pin disconnect
  }
}

# The balancing loads are left out, because with two corners loaded the
# builder picks an inverter that it cannot find in the database (CTS-0118).
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUF) -buf_list $::env(CTS_BUF_LIST) \
  -sink_clustering_enable -balance_levels -repair_clock_nets -dont_use_dummy_load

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

# the bands' targets brought to the top's registers before any repair
if {$::env(BLOCK_VIEWS) ne ""} {
  source flow/balance.tcl
  balance_bands $::env(BLOCK_VIEWS) $::env(CLOCK_BALANCE_CELL) 10 8 $::env(REPORT_DIR)/4_cts_balance.rpt
  read_sdc $::env(SDC_FILE)
  estimate_parasitics -placement
}
report_stage $report "clock tree"
report_corners $report
report_clock_insertion $report

# repair at both corners
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -skip_last_gasp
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
