set stage_dir $::env(STAGE_DIR)
set report $::env(REPORT_DIR)/3_1_place_gp.rpt

read_db $stage_dir/2_floorplan.odb
source flow/load.tcl
read_sdc $::env(SDC_FILE)
set_dont_use $::env(DONT_USE_CELLS)

# port buffers, then timing- and routability-driven placement
buffer_ports -buffer_cell BUFx2_ASAP7_75t_$::env(PRIMARY_TAG)
global_placement -density $::env(PLACE_DENSITY) -timing_driven -routability_driven \
  -pad_left 1 -pad_right 1
estimate_parasitics -placement

# supplies of the cells that repair added
global_connect

# report
source flow/report.tcl
report_stage $report "global placement"

write_db $stage_dir/3_1_place_gp.odb
