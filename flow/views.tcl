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

# write_timing_model counts a driving cell on the clock port into every arc,
# so the clock port is left out of set_driving_cell while the SDC is read
rename set_driving_cell set_driving_cell_sdc
proc set_driving_cell {args} {
  set ports [lindex $args end]
  set data [all_inputs -no_clocks]
  set kept {}
  foreach port $ports {
    if {[lsearch -exact $data $port] >= 0} {
      lappend kept $port
    }
  }
  set_driving_cell_sdc {*}[lrange $args 0 end-1] $kept
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
rename set_driving_cell {}
rename set_driving_cell_sdc set_driving_cell

read_spef $stage_dir/6_final.spef
file mkdir $stage_dir/views
write_timing_model -library_name $::env(DESIGN)_$corner -cell_name $::env(DESIGN) \
  $stage_dir/views/$::env(DESIGN)_$corner.lib
report_checks -path_delay min_max -format end -group_path_count 3 \
  > $::env(REPORT_DIR)/views_$corner.rpt
