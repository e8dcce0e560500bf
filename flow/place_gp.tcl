set stage_dir $::env(STAGE_DIR)
set report $::env(REPORT_DIR)/3_1_place_gp.rpt

read_db $stage_dir/2_floorplan.odb
source flow/load.tcl
read_sdc $::env(SDC_FILE)
set_dont_use $::env(DONT_USE_CELLS)

# port buffers, then timing- and routability-driven placement
buffer_ports -buffer_cell BUFx2_ASAP7_75t_$::env(PRIMARY_TAG)
# At the top, buffer_ports left 271 input ports whose loads are band pins
# without a buffer (demb-base-13), and sign-off wants one at every port, so
# each input port that does not drive a single buffer gets one.
if {$::env(LEVEL) eq "demb"} {
  set added 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || [$net getSigType] eq "CLOCK"
        || [$bterm getName] in {clk_core clk_cfg}} {
      continue
    }
    set loads [$net getITerms]
    if {[llength $loads] == 1} {
      set master [[[lindex $loads 0] getInst] getMaster]
      if {[string match BUF* [$master getName]]} {
        continue
      }
    }
    incr added
    insert_buffer -net [get_nets [$net getName]] -buffer_cell BUFx2_ASAP7_75t_$::env(PRIMARY_TAG) \
      -buffer_name portbuf_$added -net_name portnet_$added
  }
  puts "port buffers added at the top: $added"
}
global_placement -density $::env(PLACE_DENSITY) -timing_driven -routability_driven \
  -pad_left 1 -pad_right 1
estimate_parasitics -placement

# supplies of the cells that repair added
global_connect

# report
source flow/report.tcl
report_stage $report "global placement"

write_db $stage_dir/3_1_place_gp.odb
