# Power recovery on a stage database, as a probe (run power-2, item 2): the
# standard cells' power at the typical corner with a sign-off run's activity
# annotated on every pin, worst setup and hold, and the SLVT share, before
# and after repair_timing -recover_power. The database is not written.
#
#   make -s env-band > /tmp/env && set -a && . /tmp/env && set +a
#   EXP_ODB=build/band-base/5_1_grt.odb EXP_TT_LIBS="$(echo $LIB_FILES | sed s/_SS_/_TT_/g)" \
#     EXP_ACTIVITY=build/signoff/band-base/activity/activity.tcl EXP_PERCENT=100 EXP_MARGIN=20 \
#     EXP_ARGS= openroad -no_init -threads 4 -exit scripts/recover_probe.tcl
set odb $::env(EXP_ODB)
read_db $odb
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
define_corners slow fast typ
foreach {corner libs} [list slow $::env(LIB_FILES_SLOW) fast $::env(LIB_FILES_FAST) typ $::env(EXP_TT_LIBS)] {
  foreach lib [concat $libs $::env(MACRO_LIBS)] { read_liberty -corner $corner $lib }
}
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
namespace eval ::so {}
source $::env(EXP_ACTIVITY)
proc cellpower {} {
  set total 0.0
  foreach inst [get_cells *] {
    set m [[sta::sta_to_db_inst $inst] getMaster]
    if {[$m isBlock]} continue
    set p [sta::instance_power $inst [sta::find_scene typ]]
    set total [expr {$total + [lindex $p 3]}]
  }
  return [expr {$total * 1e3}]
}
proc state {tag} {
  puts [format "%s: cell power %.3f mW, setup slow %.1f ps, hold fast %.1f ps, slvt %.1f%%" $tag [cellpower] \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] [slvt_share]]
}
source flow/report.tcl
state before
repair_timing -recover_power $::env(EXP_PERCENT) -setup_margin $::env(EXP_MARGIN) {*}$::env(EXP_ARGS)
state after
