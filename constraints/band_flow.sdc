# Flow constraints of the band level: the functional constraints with the
# scan enable and test mode left free. Under case analysis the scan enable
# net is a constant to the repair commands, so its slew is never repaired
# and shift paths get no hold repair; left free, both are repaired. The
# sign-off modes (func and shift) hold both ports by case analysis.
# The port budgets count from a pin at each corner's mean (flow/budgets.tcl).
source flow/budgets.tcl
read_sdc_by_corner constraints/band_func.sdc
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
