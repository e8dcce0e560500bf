# The standard cells' full-load power of a sign-off folder's layout with its
# flops, and then its clock tree's cells and delay buffers, swapped from LVT
# to RVT, as a probe (run power-4). Power as sign-off's power step computes
# it: the typical corner, the folder's TT parasitics and activity; no timing
# repair follows the swap. Don't-touch cells (spares) keep their masters.
#
#   SO_DIR=build/signoff/band-base openroad -no_init -threads 4 -exit scripts/vt_swap_probe.tcl
set dir [file normalize $::env(SO_DIR)]
set handle [open $dir/power/power.tcl]
set text [read $handle]
close $handle
if {![regexp {set ::so::libs (\[list [^\n]*\])} $text -> libs]} {
  error "no library list in $dir/power/power.tcl"
}
foreach lib [lrange [subst $libs] 0 end] { read_liberty $lib }
read_db $dir/layout/final.odb
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $dir/parasitics/TT.spef] 1]
read_spef $dir/parasitics/TT.spef
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
cd $dir/power
source ports.sdc
namespace eval ::so {}
source $dir/activity/activity.tcl
proc cell_power {} {
  set sum 0.0
  foreach inst [sta::network_leaf_instances] {
    if {![string match *ASAP7* [get_property $inst ref_name]]} {
      continue
    }
    set sum [expr {$sum + [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]}]
  }
  return [expr {$sum * 1e3}]
}
puts [format "standard cells %.3f mW" [cell_power]]
set db [ord::get_db]
foreach what {flops tree} {
  set swapped 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$what eq "flops"} {
      set hit [expr {[string match SDF* $master] || [string match DLL* $master]}]
    } else {
      set hit [expr {[regexp {^(clkbuf|clktrim|clkbal|clksplit|delaybuf)} [$inst getName]] || [string match ICG* $master]}]
    }
    if {!$hit || ![string match *_L $master] || [$inst isDoNotTouch]} {
      continue
    }
    set twin [$db findMaster [string range $master 0 end-1]R]
    if {$twin eq "NULL"} {
      error "no RVT twin of $master"
    }
    $inst swapMaster $twin
    incr swapped
  }
  puts [format "%s to RVT (%d cells): standard cells %.3f mW" $what $swapped [cell_power]]
}
