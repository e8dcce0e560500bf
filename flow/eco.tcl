# Hold ECO on the routed database. Hold repair at global route works on
# estimated parasitics, and on the band the extracted hold came out about
# 20 ps worse (band-base-11: +5.1 ps at global route, -14.3 ps once
# extracted). This stage extracts the routed database, repairs hold on those
# parasitics at both corners, moves only the new and resized cells, and
# routes the touched nets again. Without a hold miss it writes the routed
# database unchanged.
set stage_dir $::env(STAGE_DIR)
set report $::env(REPORT_DIR)/5_3_eco.rpt

read_db $stage_dir/5_2_route.odb
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_dont_use $::env(DONT_USE_CELLS)
source flow/report.tcl
source flow/report_corners.tcl

# as in the final stage: one extraction, read back for each corner, since
# the extraction alone annotates one corner
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $stage_dir/5_3_eco_in.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $stage_dir/5_3_eco_in.spef
}
report_stage $report "routed, extracted"
report_corners $report

set block [ord::get_db_block]
set margin $::env(HOLD_MARGIN_PS)
if {[sta::time_sta_ui [sta::worst_slack_cmd min]] >= $margin} {
  set handle [open $report a]
  puts $handle "eco: no hold miss within the ${margin} ps margin, database unchanged"
  close $handle
  write_db $stage_dir/5_3_eco.odb
  return
}

# what each instance is before repair: new and resized cells are told apart
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(TOP_LAYER) \
  -clock $::env(CLOCK_MIN_ROUTING_LAYER)-$::env(TOP_LAYER)
global_route -start_incremental
repair_timing -hold -hold_margin $margin -max_buffer_percent 5

# only new and resized cells may move
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] in {PLACED FIRM}} {
    lappend locked $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach {inst status} $locked {
  $inst setPlacementStatus $status
}

# The nets on new and resized cells are counted for the report. Routing only
# those again, in this session, left 711,339 router violations and then a
# crash on a port net (checkConnectivity break), so every signal net loses
# its wires and the router starts afresh from the updated guides.
set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
}
global_route -end_incremental
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_connect
detailed_route -output_drc $::env(REPORT_DIR)/5_3_eco_drc.rpt -droute_end_iter 64 -verbose 1

set handle [open $report a]
puts $handle "eco"
puts $handle [format "changed_cells  %d" [llength $changed]]
puts $handle [format "changed_nets   %d" [dict size $nets]]
puts $handle [format "drc_count      %d" [detailed_route_num_drvs]]
close $handle

write_db $stage_dir/5_3_eco.odb
