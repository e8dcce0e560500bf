set stage_dir $::env(STAGE_DIR)
set corner $::env(VIEW_CORNER)

# One corner per session: with several loaded, every view gets the slow
# corner's clock-to-output.
read_db $stage_dir/6_final.odb
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib [concat $::env(VIEW_LIB_FILES) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
source $::env(PLATFORM_DIR)/setRC.tcl

# write_timing_model counts the clock port's driving cell into every arc,
# so the views are written without set_driving_cell
rename set_driving_cell set_driving_cell_sdc
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC_FILE)
rename set_driving_cell {}
rename set_driving_cell_sdc set_driving_cell

read_spef $stage_dir/6_final.spef
file mkdir $stage_dir/views
write_timing_model -library_name $::env(DESIGN)_$corner -cell_name $::env(DESIGN) \
  $stage_dir/views/$::env(DESIGN)_$corner.lib
report_checks -path_delay min_max -format end -group_path_count 3 \
  > $::env(REPORT_DIR)/views_$corner.rpt

# The top is balanced against the mean arrival at the port registers, which
# the view's insertion (the mean of its least and greatest clock paths) is not.
source scripts/port_registers.tcl
lassign [port_register_mean clk_core] mean count
set handle [open $stage_dir/views/$::env(DESIGN)_$corner.clock w]
puts $handle [format "port_register_mean_ps %.1f registers %d" $mean $count]
close $handle
