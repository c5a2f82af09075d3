# Functional mode
set core_period 7.30

# Hold scan shift and test bypasses off in functional operation
set_case_analysis 0 [get_ports scan_en]
# Reset synchronizers and clock gates run normally with test_mode low.
set_case_analysis 0 [get_ports test_mode]

source constraints/common.tcl
