set stage_dir $::env(STAGE_DIR)
set report $::env(REPORT_DIR)/5_1_grt.rpt
set top_layer $::env(TOP_LAYER)

read_db $stage_dir/4_cts.odb
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_dont_use $::env(DONT_USE_CELLS)
source flow/report.tcl
source flow/report_corners.tcl

# layers and capacity
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$top_layer \
  -clock $::env(CLOCK_MIN_ROUTING_LAYER)-$top_layer
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$top_layer $::env(ROUTING_ADJUSTMENT)

pin_access
global_route -congestion_report_file $::env(REPORT_DIR)/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage $report "global route"
report_corners $report

# repair on global-route parasitics
# At the top, incremental global routing stops during repair with an edge
# usage of 65535 (GRT-0228), so the top is repaired on the first route's
# parasitics and then routed again in full.
set incremental [expr {$::env(LEVEL) ne "demb"}]
if {$incremental} {
  global_route -start_incremental
}
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -skip_last_gasp
source flow/recover.tcl
recover_power_on_slack $::env(RECOVER_MARGIN_PS) $report
# At the top, hold misses of about 200 ps came from registers clocked late
# against the bands, and repair did not finish in 30 minutes on them
# (demb-base-11); the tree step now balances the bands (flow/balance.tcl).
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_buffer_percent 30
detailed_placement
# The band's incremental route stopped the same way (GRT-0228) once power
# recovery resized cells during the repair (band-base-21), and ended with
# congestion (GRT-0116) where the first route had none (band-profile-9); the
# band is then routed again in full, as the top always is.
set full [expr {!$incremental}]
if {$incremental} {
  if {[catch {global_route -end_incremental -congestion_report_file $::env(REPORT_DIR)/5_1_congestion_repair.rpt} message]} {
    if {![regexp {GRT-(0228|0116)} $message -> code]} {
      error $message
    }
    set handle [open $report a]
    puts $handle "incremental route stopped (GRT-$code), routed again in full"
    close $handle
    set full 1
  }
}
if {$full} {
  global_route -congestion_report_file $::env(REPORT_DIR)/5_1_congestion_repair.rpt
}
global_connect
estimate_parasitics -global_routing

# antennas
if {[check_antennas]} {
  repair_antennas -iterations 5 -ratio_margin 20
  check_antennas
}

# report
report_stage $report "timing repair" a
report_corners $report
report_clock_insertion $report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end >> $report

write_db $stage_dir/5_1_grt.odb
