yosys -import

set top $::env(DESIGN)
set out $::env(STAGE_DIR)
set reports $::env(REPORT_DIR)

# liberty views, with every kit macro that the RTL names at any level
foreach lib [concat $::env(SYNTH_LIB_FILES) $::env(KIT_MACRO_LIBS)] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# rtl
set slang_args [list -D SYNTHESIS --top $top --compat vcs --ignore-assertions]
if {[llength $::env(KEEP_MODULES)]} {
  lappend slang_args --keep-hierarchy
}
foreach module [concat $::env(KIT_MACROS) $::env(BLACKBOXES)] {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $top

# slang names each kept module after its instance (module$top.instance)
foreach module $::env(KEEP_MODULES) {
  setattr -mod -set keep_hierarchy 1 "${module}\$*"
}

# generic synthesis
# Adders go to the Kogge-Stone carry map and then to ABC, with no full-adder
# cell map, which is faster at this clock on ASAP7.
synth -top $top -booth -run :fine -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
flatten
opt_clean -purge
synth -top $top -booth -noabc -run fine: -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print
yosys rename -wire
opt -purge

# clock gates
# The gates' test enable is tied low here and moved to scan_en when the
# flops are swapped for scan flops after floorplan.
clockgate -pos {*}$::env(CLOCK_GATE_CELL) -tie_lo SE -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)
yosys rename -enumerate -pattern inserted_gate_% t:[lindex $::env(CLOCK_GATE_CELL) 0]

# mapping
set dont_use {}
foreach pattern $::env(DONT_USE_CELLS) {
  lappend dont_use -dont_use $pattern
}
dfflibmap -liberty $::env(DFF_LIB_FILE) {*}$dont_use
opt
setundef -zero

set constr $::env(STAGE_DIR)/abc.constr
set handle [open $constr w]
puts $handle "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $handle "set_load $::env(ABC_LOAD_IN_FF)"
close $handle

set lib_args {}
foreach lib $::env(SYNTH_LIB_FILES) {
  lappend lib_args -liberty $lib
}
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$lib_args {*}$dont_use \
  -constr $constr -D $::env(CLOCK_PERIOD_PS)

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# reports
tee -o $reports/synth_check.txt check
tee -o $reports/synth_stat.txt stat {*}$lib_args
tee -q -o $reports/synth_stat.json stat -json {*}$lib_args
check -assert -mapped

write_verilog -noexpr -noattr -nohex -nodec $out/1_synth.v

# A black box's instance takes the module's defaults, as the RTL leaves it,
# but the writer repeats them as an override, which the back end's netlist
# reader refuses (the profile band's SEGMENTS), so they are dropped.
set handle [open $out/1_synth.v]
set netlist [read $handle]
close $handle
foreach module $::env(BLACKBOXES) {
  regsub -all "\n(  $module) #\\(\n(?:    \\.\[A-Za-z_0-9\]+\\(\[^\n\]*\\),?\n)+  \\)" $netlist "\n\\1" netlist
  if {[regexp "\n  $module #\\(" $netlist]} {
    error "synth: an override of $module is left in the netlist"
  }
}
set handle [open $out/1_synth.v w]
puts -nonewline $handle $netlist
close $handle
