set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set fault $::env(FLAT_FAULT)
set top_netlist $::env(FLAT_TOP_NETLIST)
set top_spef $::env(FLAT_TOP_SPEF)
set band_netlist $::env(FLAT_BAND_NETLIST)
set band_spef $::env(FLAT_BAND_SPEF)
set report_file $::env(FLAT_REPORT)
set bands {u_band0 u_band1 u_band2 u_band3}
set failures {}

proc fail {text} {
  lappend ::failures $text
  puts "FAIL $text"
}

proc figure {name value} {
  puts [format "flat %s %s %-28s %s" $::mode $::corner $name $value]
  lappend ::figures $name $value
}

proc finish {} {
  set handle [open $::report_file a]
  puts $handle "\nchecks"
  if {[llength $::failures]} {
    foreach text $::failures { puts $handle "FAIL $text" }
    puts $handle "result fail"
    close $handle
    puts "flat result fail"
    exit 1
  }
  puts $handle "result pass"
  close $handle
  puts "flat result pass"
  exit 0
}

# inputs
set sdc_file constraints/demb_$mode.sdc
set inputs [concat $::env(FLAT_LIB_FILES) $::env(FLAT_MACRO_LIBS) $top_netlist $band_netlist $sdc_file]
if {$top_spef ne "none"} { lappend inputs $top_spef }
if {$fault ne "spef"} { lappend inputs $band_spef }
foreach file $inputs {
  if {![file exists $file]} { fail "missing $file" }
}

set handle [open $report_file w]
puts $handle "flat timing of demb, mode $mode, corner $corner"
puts $handle "top netlist $top_netlist"
puts $handle "top parasitics $top_spef"
puts $handle "band netlist $band_netlist"
puts $handle "band parasitics $band_spef"
if {$fault eq "spef"} { puts $handle "fault: u_band3 is read without parasitics" }
if {$fault eq "period"} { puts $handle "fault: every clock period is 20% shorter" }
close $handle
if {[llength $failures]} { finish }

# libraries
# 1212 is the kit's output-pin timing group, 198 and 199 the pinless tap
# and filler cells, which are counted below instead
suppress_msg 1212 198 199
foreach lib [concat $::env(FLAT_LIB_FILES) $::env(FLAT_MACRO_LIBS)] {
  read_liberty $lib
}

# link
read_verilog $band_netlist
read_verilog $top_netlist
if {![link_design demb]} {
  fail "demb does not link"
  finish
}

# A leaf without a Liberty cell is linked as a black box. Taps and fillers
# have no pins in the netlist and are harmless; one with pins is a missing
# cell or module and fails.
set physical {}
foreach inst [get_cells -hierarchical *] {
  if {![$inst is_leaf] || [$inst liberty_cell] ne "NULL"} continue
  set pins [get_pins -quiet -of_objects $inst]
  if {[llength $pins]} {
    fail "black box [get_full_name $inst] ([get_property $inst ref_name])"
  } else {
    dict incr physical [get_property $inst ref_name]
  }
}
foreach band $bands {
  set inst [get_cells -quiet $band]
  if {![llength $inst]} {
    fail "no instance $band"
  } elseif {[$inst is_leaf]} {
    fail "$band is not linked to the band netlist"
  }
}
if {[llength $failures]} { finish }

# parasitics
if {$top_spef ne "none"} {
  read_spef $top_spef
}
foreach band $bands {
  if {$fault eq "spef" && $band eq "u_band3"} continue
  read_spef -path $band $band_spef
}

# unannotated drivers by level
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
set handle [open [file rootname $report_file]_annotation.txt w]
puts -nonewline $handle $text
close $handle

# A driver with no net, or whose net reaches no other pin (no load, port or
# hierarchical pin), has no wire to extract. Such drivers are listed in the
# report and left out of the count, every other miss fails.
proc unloaded {pin} {
  set net [$pin net]
  if {$net eq "NULL"} { return 1 }
  set others 0
  set iter [$net connected_pin_iterator]
  while {[$iter has_next]} {
    if {[$iter next] ne $pin} { incr others }
  }
  $iter finish
  return [expr {$others == 0}]
}
set missing {}
set unloaded_drivers {}
set counted {}
set listed {}
set kind ""
foreach line [split $text \n] {
  if {[regexp {^Found (\d+) (partially )?unannotated drivers\.$} $line -> count partial]} {
    set kind [expr {$partial eq "" ? "unannotated" : "partial"}]
    dict set counted $kind $count
    dict set listed $kind 0
  } elseif {$line eq "" || ($kind eq "partial" && [regexp {^  \S+$} $line])} {
    # a partially annotated driver is followed by its loads without parasitics
    continue
  } elseif {$kind eq "" || ![regexp {^ (\S+)$} $line -> name]} {
    fail "unparsed annotation line: $line"
  } else {
    dict incr listed $kind
    set level top
    regexp {^(u_band\d)/} $name -> level
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      fail "unannotated driver $name is not a pin of the design"
      dict incr missing "$level $kind"
    } elseif {$kind eq "unannotated" && [unloaded $pin]} {
      dict incr missing "$level unloaded"
      lappend unloaded_drivers [list $level [get_full_name $pin] [get_property [get_cells -of_objects $pin] ref_name] \
        [expr {[$pin net] eq "NULL" ? "no net" : "net without load"}]]
    } else {
      dict incr missing "$level $kind"
    }
  }
}
foreach kind {unannotated partial} {
  if {![dict exists $counted $kind]} {
    fail "annotation report has no count of $kind drivers"
  } elseif {[dict get $counted $kind] != [dict get $listed $kind]} {
    fail "annotation report counts [dict get $counted $kind] $kind drivers and lists [dict get $listed $kind]"
  }
}

# constraints
# The SDC is read after the tree, so at_mean_arrival takes its reference
# pin from every register, the bands' included.
set ::clock_tree_built 1
if {$fault eq "period"} {
  rename create_clock create_clock_as_read
  proc create_clock {args} {
    set at [lsearch -exact $args -period]
    lset args [expr {$at + 1}] [expr {0.8 * [lindex $args [expr {$at + 1}]]}]
    create_clock_as_read {*}$args
  }
}
read_sdc $sdc_file
if {$fault eq "period"} {
  rename create_clock {}
  rename create_clock_as_read create_clock
}

# The top's SDC derates only its own RAM. The band's RAM has a typical view
# alone too and takes the band's 10% derate here as it does in the band's SDC.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]
set_propagated_clock [all_clocks]

# setup and hold by group
set figures {}
set worst {max {} min {}}
foreach {delay check} {max setup min hold} {
  foreach group [sta::path_group_names] {
    set path [find_timing_paths -path_delay $delay -path_group [list $group] -group_path_count 1 -endpoint_path_count 1]
    if {![llength $path]} continue
    set slack [get_property $path slack]
    regsub -all { } $group _ label
    figure ${check}_${label}_ps [format %.1f $slack]
    if {$slack < 0} { fail "$check slack $group [format %.1f $slack] ps" }
  }
}

# parasitic annotation
foreach level [concat top $bands] {
  set unloaded [expr {[dict exists $missing "$level unloaded"] ? [dict get $missing "$level unloaded"] : 0}]
  figure unloaded_drivers_$level $unloaded
  set unannotated [expr {[dict exists $missing "$level unannotated"] ? [dict get $missing "$level unannotated"] : 0}]
  set partial [expr {[dict exists $missing "$level partial"] ? [dict get $missing "$level partial"] : 0}]
  figure unannotated_drivers_$level $unannotated
  figure partial_drivers_$level $partial
  if {$unannotated + $partial} { fail "$level has $unannotated unannotated and $partial partially annotated drivers" }
}

# port registers
# A port register launches or captures through a port of the top or of a
# band. Constant ports (scan_en, test_mode) and clocks are left out, since
# they reach every register and set no port timing.
# A band pin has no timing vertex and crashes the simulator's queries, so it
# takes the value and clock role of the top port of the same name.
proc constant {port} {
  return [expr {[sta::pin_sim_logic_value [sta::get_port_pin $port]] in {0 1}}]
}
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
set inputs {}
set outputs {}
foreach port [all_inputs -no_clocks] {
  if {![constant $port]} { lappend inputs $port }
}
foreach port [all_outputs] { lappend outputs $port }
foreach band $bands {
  foreach pin [get_pins $band/*] {
    set name [get_full_name $pin]
    regsub {^[^/]+/} $name {} port_name
    regsub {\[\d+\]$} $port_name {} base_name
    if {$port_name in $clock_ports} continue
    set port [get_ports -quiet $base_name]
    if {[llength $port] == 1 && [constant $port]} continue
    if {[get_property $pin direction] eq "input"} { lappend inputs $pin } else { lappend outputs $pin }
  }
}
set register_pins {}
foreach pin [all_registers -clock_pins] {
  dict set register_pins [get_full_name [get_cells -of_objects $pin]] 1
}
set port_registers {}
set reached [concat \
  [get_fanout -from $inputs -flat -endpoints_only -trace_arcs enabled] \
  [get_fanin -to $outputs -flat -startpoints_only -trace_arcs enabled]]
foreach pin $reached {
  if {[get_property $pin is_port]} continue
  set name [get_full_name [get_cells -of_objects $pin]]
  if {[dict exists $register_pins $name]} { dict set port_registers $name 1 }
}

# clock arrival at port registers
set arrivals {}
dict for {clock pins} [::clock_arrival::latencies {fakeram_256x64 fakeram_32x46}] {
  dict for {pin corners} $pins {
    set name [get_full_name [get_cells -of_objects $pin]]
    if {![dict exists $port_registers $name]} continue
    set level top
    regexp {^(u_band\d)/} $name -> level
    dict for {scene time} $corners {
      dict set arrivals $clock $level [concat [expr {[dict exists $arrivals $clock $level] ? [dict get $arrivals $clock $level] : {}}] [sta::time_sta_ui $time]]
    }
  }
}
set rows {}
dict for {clock levels} $arrivals {
  set means {}
  set all {}
  foreach level [concat top $bands] {
    if {![dict exists $levels $level]} continue
    set times [dict get $levels $level]
    set least [tcl::mathfunc::min {*}$times]
    set greatest [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    lappend rows [list $clock $level [llength $times] $least $mean $greatest [expr {$greatest - $least}]]
    figure port_arrival_${clock}_${level}_ps [format "%.1f %.1f %.1f" $least $mean $greatest]
    dict set means $level $mean
    lappend all {*}$times
  }
  set spread [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]
  figure port_spread_${clock}_ps [format %.1f $spread]
  if {[dict exists $means top]} {
    foreach band $bands {
      if {![dict exists $means $band]} continue
      figure port_offset_${clock}_${band}_ps [format %.1f [expr {[dict get $means top] - [dict get $means $band]}]]
    }
  }
}

# report
set handle [open $report_file a]
puts $handle "\nfigures"
foreach {name value} $figures {
  puts $handle [format "%-36s %s" $name $value]
}
if {[dict size $physical]} {
  puts $handle "\npinless cells linked as black boxes"
  dict for {cell count} $physical { puts $handle [format "%-24s %d" $cell $count] }
}
puts $handle "\nclock arrival at port registers (ps)"
puts $handle [format "%-9s %-8s %9s %8s %8s %8s %8s" clock level registers least mean greatest spread]
foreach row $rows {
  puts $handle [format "%-9s %-8s %9d %8.1f %8.1f %8.1f %8.1f" {*}$row]
}
puts $handle "\nport offset is the top's mean less the band's"
puts $handle "\ndrivers without load, not counted as unannotated"
puts $handle [format "%-8s %-32s %-20s %s" level pin cell connection]
foreach row $unloaded_drivers {
  puts $handle [format "%-8s %-32s %-20s %s" {*}$row]
}
close $handle

report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end >> $report_file
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end >> $report_file
report_checks -path_delay max -fields {fanout cap slew} -digits 1 >> $report_file
report_checks -path_delay min -fields {fanout cap slew} -digits 1 >> $report_file

finish
