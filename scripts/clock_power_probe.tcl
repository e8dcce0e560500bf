# The clock tree's power on a stage database, as a probe (run power-2, item
# 4): report_power at the typical corner with the default activity, the count
# of clock buffers by size, and the clock skew.
#
#   make -s env-band > /tmp/env && set -a && . /tmp/env && set +a
#   EXP_ODB=build/band-base/4_cts.odb EXP_TT_LIBS="$(echo $LIB_FILES | sed s/_SS_/_TT_/g)" \
#     openroad -no_init -threads 4 -exit scripts/clock_power_probe.tcl
read_db $::env(EXP_ODB)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib [concat $::env(EXP_TT_LIBS) $::env(MACRO_LIBS)] { read_liberty $lib }
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc constraints/band_func.sdc
estimate_parasitics -placement
report_power
set n 0; set b12 0; set b8 0; set b4 0
foreach inst [[ord::get_db_block] getInsts] {
  set m [[$inst getMaster] getName]
  if {[string match clkbuf* [$inst getName]]} { incr n; if {[string match BUFx12* $m]} {incr b12}; if {[string match BUFx8* $m]} {incr b8}; if {[string match BUFx4* $m]} {incr b4} }
}
puts "clock buffers $n: x12 $b12 x8 $b8 x4 $b4"
report_clock_skew
