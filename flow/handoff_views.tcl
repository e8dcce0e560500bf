set design $::env(DESIGN)
set out $::env(HANDOFF)/$design

read_db $::env(HANDOFF_SOURCE)/6_final.odb
file mkdir $::env(HANDOFF)

if {$::env(VIEW_CORNER) eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers $out.lef
  exit
}

# one corner per session: with several loaded, every view gets the slow
# corner's clock-to-output
set corner $::env(VIEW_CORNER)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib [concat $::env(VIEW_LIB_FILES) $::env(MACRO_LIBS) $::env(HANDOFF_BLOCK_LIBS)] {
  read_liberty $lib
}
source $::env(PLATFORM_DIR)/setRC.tcl

# write_timing_model counts the clock port's driving cell into every arc,
# so the model is written without set_driving_cell
rename set_driving_cell set_driving_cell_sdc
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC_FILE)
rename set_driving_cell {}
rename set_driving_cell_sdc set_driving_cell

# parasitics of this corner; the platform has one rule set for all three
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef ${out}_$corner.spef
read_spef ${out}_$corner.spef

write_timing_model -library_name ${design}_$corner -cell_name $design ${out}_$corner.lib
report_checks -path_delay min_max -format end -group_path_count 3
