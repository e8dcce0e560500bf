# clocks
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_cfg -period 10000 [get_ports clk_cfg]
set_clock_uncertainty -setup 27 [get_clocks {clk_core clk_cfg}]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_cfg}]

# mode
# scan flops take their scan input in shift mode
set_case_analysis 1 [get_ports scan_en]
# test overrides are on in shift mode
set_case_analysis 1 [get_ports test_mode]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_32x46]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_32x46]

# port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set cfg [at_mean_arrival clk_cfg]

# register port and its scan chain, tester budget on clk_cfg
set cfg_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*] cfg_rst_n scan_in[3]}]
set cfg_outputs [get_ports {reg_ack reg_rdata[*] scan_out[3]}]
set_input_delay {*}$cfg -max 4000 $cfg_inputs
set_input_delay {*}$cfg -min 0 $cfg_inputs
set_output_delay {*}$cfg -max 4000 $cfg_outputs
set_output_delay {*}$cfg -min 0 $cfg_outputs

# every other port, tester budget on clk_core
set core_inputs {}
foreach port [all_inputs -no_clocks] {
  if {[lsearch -exact $cfg_inputs $port] < 0} { lappend core_inputs $port }
}
set core_outputs {}
foreach port [all_outputs] {
  if {[lsearch -exact $cfg_outputs $port] < 0} { lappend core_outputs $port }
}
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# clock crossings
# the register port crosses into clk_core through synchronizers, so only the spread between bits is bounded
set_max_delay -ignore_clock_latency 10000 -from [get_clocks clk_cfg] -to [get_clocks clk_core]
# synchronized crossing from clk_cfg, so there is no hold relation with clk_core
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_core]
# acknowledge and read data cross back into clk_cfg through synchronizers, so only the spread between bits is bounded
set_max_delay -ignore_clock_latency 10000 -from [get_clocks clk_core] -to [get_clocks clk_cfg]
# synchronized crossing from clk_core, so there is no hold relation with clk_cfg
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_cfg]
