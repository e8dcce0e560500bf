# clock
create_clock -name clk_core -period 889 [get_ports clk_core]
set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# mode
# scan shift is off in functional mode
set_case_analysis 0 [get_ports scan_en]
# test overrides are off in functional mode
set_case_analysis 0 [get_ports test_mode]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]

# band input
set_input_delay {*}$core -max 470 [get_ports in_*]
set_input_delay {*}$core -min -10 [get_ports in_*]

# band output
set_output_delay {*}$core -max 360 [get_ports out_*]
# the minimum is the top's shortest path from the pin less the capture's
# hold and the top's 20 ps offset (budget notes, Port budgets): out_data
# reaches the edge SRAMs' write data by wire alone (0 - 50 - 20), out_valid and
# out_sof their enables through two gates (15 - 50 - 20)
set_output_delay {*}$core -min -70 [get_ports out_data*]
set_output_delay {*}$core -min -55 [get_ports {out_valid out_sof}]

# configuration bus and reset from the top's registers
set_input_delay {*}$core -max 350 [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*] core_rst_n}]
set_input_delay {*}$core -min 0 [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*] core_rst_n}]
set_output_delay {*}$core -max 370 [get_ports {cfg_ack cfg_rdata[*]}]
set_output_delay {*}$core -min 0 [get_ports {cfg_ack cfg_rdata[*]}]

# scan ports, which carry data only in shift but stay timed here on the
# configuration budget
set_input_delay {*}$core -max 350 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 370 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
