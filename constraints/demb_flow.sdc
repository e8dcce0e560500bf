# Flow constraints of the demb level: the functional constraints with the
# scan enable and test mode left free. Under case analysis the scan enable
# net is a constant to the repair commands, so its slew is never repaired
# and shift paths get no hold repair; left free, both are repaired. The
# sign-off modes (func and shift) hold both ports by case analysis.
# The port budgets count from a pin at each corner's mean (flow/budgets.tcl).
source flow/budgets.tcl
read_sdc_by_corner constraints/demb_func.sdc
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# In shift mode test_mode hands the reset pins straight to the reset
# registers, and sign-off times them there as tester inputs: without this,
# hold from core_rst_n missed by 145.5 ps at SS in shift (demb-base-13),
# since the func constraints hold the pins asynchronous and the flow never
# repaired them. Here they get a hold check against their clocks.
unset_path_exceptions -hold -from [get_ports {core_rst_n cfg_rst_n}]
set_input_delay {*}$core_min -min 0 [get_ports core_rst_n]
set_input_delay {*}$cfg_min -min 0 [get_ports cfg_rst_n]
