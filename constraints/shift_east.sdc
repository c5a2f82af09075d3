# Scan shift mode, east-pin revision
set core_period 40.0

# Hold the chains in shift, with every clock gate open
set_case_analysis 1 [get_ports scan_en]
# Reset synchronizers pass their reset ports straight through in test_mode.
set_case_analysis 1 [get_ports test_mode]

source constraints/common.tcl

# Symbol stream on the east edge
# These delays replace the base budgets that common.tcl set on the same
# ports, clock and reference pin, so the base constraints stay as they are.
set east_share [expr {0.50 * $core_period}]
set_input_delay {*}$outside -max $east_share [get_ports {sym_valid sym_iq[*] sym_side[*]}]
set_output_delay {*}$outside -max $east_share [get_ports sym_ready]

# Result outputs
set east_result_share [expr {0.45 * $core_period}]
set_output_delay {*}$outside -max $east_result_share [get_ports {res_valid res_data[*]}]
