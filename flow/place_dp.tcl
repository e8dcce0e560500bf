set stage_dir $::env(STAGE_DIR)
set report $::env(REPORT_DIR)/3_3_place_dp.rpt

read_db $stage_dir/3_2_scan.odb
source flow/load.tcl
read_sdc $::env(SDC_FILE)
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

source flow/report.tcl

# electrical repair; where MAX_WIRE_UM is set, long wires get repeaters too.
# The profile top's scan inputs ran about 330 um from the south edge to the
# north band's pins as one wire of up to 10 kOhm: 1.44 ns of slew at the
# band's pin (which has no limit of its own in the band's view) and 694 ps
# of wire delay, so flat timing missed setup by 192 ps in func at SS
# (scan_in[25] to a scan flop in u_band3; release run of demb-profile).
set long_wires {}
if {[info exists ::env(MAX_WIRE_UM)] && $::env(MAX_WIRE_UM) ne ""} {
  set long_wires [list -max_wire_length $::env(MAX_WIRE_UM)]
}
repair_design -slew_margin 10 -cap_margin 10 {*}$long_wires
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
