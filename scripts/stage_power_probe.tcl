# Standard-cell power by role on a stage database, as a probe (run power-4):
# the typical corner, placement parasitics, clock wires on M5, and a
# sign-off run's activity annotated on every pin that keeps its name (new
# cells take propagated activity). Roles by name: delay (delaybuf*), hold
# (hold*), tree (clkbuf*, clktrim*, clkbal*, clksplit* and the ICGs), flops
# (SDF*) and other. The database is not written.
#
#   make -s env-band > /tmp/env && set -a && . /tmp/env && set +a
#   EXP_ODB=build/band-base/4_cts.odb EXP_TT_LIBS="$(echo $LIB_FILES | sed s/_SS_/_TT_/g)" \
#     EXP_SDC=constraints/band_func.sdc EXP_ACT=build/signoff/band-base/activity/activity.tcl \
#     openroad -no_init -threads 4 -exit scripts/stage_power_probe.tcl
# (at the top, EXP_TT_LIBS also names a band view, e.g. build/band-base/views/demb_band_SS.lib)
read_db $::env(EXP_ODB)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib [concat $::env(EXP_TT_LIBS) $::env(MACRO_LIBS)] { read_liberty $lib }
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc $::env(EXP_SDC)
estimate_parasitics -placement
namespace eval ::so {}
source $::env(EXP_ACT)
set power {}
set count {}
foreach inst [sta::network_leaf_instances] {
  set name [get_full_name $inst]
  set cell [get_property $inst ref_name]
  if {![string match *ASAP7* $cell]} {
    continue
  }
  if {[string match delaybuf* $name]} {
    set role delay
  } elseif {[string match hold* $name]} {
    set role hold
  } elseif {[regexp {^(clkbuf|clktrim|clkbal|clksplit)} $name] || [string match ICG* $cell]} {
    set role tree
  } elseif {[string match SDF* $cell]} {
    set role flops
  } else {
    set role other
  }
  dict incr count $role
  if {![dict exists $power $role]} {
    dict set power $role 0.0
  }
  dict set power $role [expr {[dict get $power $role] + [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]}]
}
set total 0.0
foreach role [lsort [dict keys $power]] {
  set mw [expr {[dict get $power $role] * 1e3}]
  set total [expr {$total + $mw}]
  puts [format "ROLE %-6s %6d %8.3f mW" $role [dict get $count $role] $mw]
}
puts [format "ROLE total  %6s %8.3f mW" "" $total]
