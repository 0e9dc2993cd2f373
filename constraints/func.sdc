# Functional mode of the timer slice
set clk_period 1111
set lite_period 2222

# The functional mode never shifts.
set scan_en_value 0

# Port budgets of the specification
set engine_budget 450
set host_budget 610
set register_budget 1100

# The tester's budget at the scan ports, 40% of the core period
set scan_budget 444

source constraints/clocks_ports.tcl
