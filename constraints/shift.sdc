# Scan shift mode
set core_period 40.0

# Hold the chains in shift, with every clock gate open
set_case_analysis 1 [get_ports scan_en]
# Reset synchronizers pass their reset ports straight through in test_mode.
set_case_analysis 1 [get_ports test_mode]

source constraints/common.tcl
