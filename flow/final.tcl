set stage_dir $::env(STAGE_DIR)
set report $::env(REPORT_DIR)/6_final.rpt

read_db $stage_dir/$::env(ROUTED_STAGE).odb

# fill every free site, then supplies of the fill
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# The router's patches are lost in extraction, so the database, DEF and
# netlist are written first.
write_db $stage_dir/6_final.odb
write_def $stage_dir/6_final.def
write_verilog $stage_dir/6_final.v

# extraction, once for both corners
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $stage_dir/6_final.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $stage_dir/6_final.spef
}

# report
source flow/report.tcl
source flow/report_corners.tcl
report_stage $report "final"
report_corners $report
report_clock_insertion $report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1 >> $report
report_checks -path_delay min -group_path_count 3 -fields {fanout cap slew} -digits 1 >> $report

if {$::env(BLOCK_VIEWS) ne ""} {
  source scripts/clock_report.tcl
  clock_report $::env(REPORT_DIR)/6_final_clock.rpt {slow SS fast FF} $::env(BLOCK_VIEWS) 20
}
