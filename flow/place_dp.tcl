set stage_dir $::env(STAGE_DIR)
set report $::env(REPORT_DIR)/3_3_place_dp.rpt

read_db $stage_dir/3_2_scan.odb
source flow/load.tcl
read_sdc $::env(SDC_FILE)
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

source flow/report.tcl

# electrical repair
repair_design -slew_margin 10 -cap_margin 10
estimate_parasitics -placement
report_stage $report "before timing repair"
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end >> $report

# setup repair, then legal placement
repair_timing -setup -skip_last_gasp
detailed_placement
optimize_mirroring
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# supplies of the cells that repair added
global_connect

# report
report_stage $report "detailed placement" a
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 >> $report

write_db $stage_dir/3_3_place_dp.odb
