# Scan shift mode of the timer slice, both clocks from the tester
set clk_period 10000
set lite_period 10000

# The chains shift on every edge of both clocks.
set scan_en_value 1

# The tester drives and samples every port at 40% of the shift period.
set engine_budget 4000
set host_budget 4000
set register_budget 4000
set scan_budget 4000

source constraints/clocks_ports.tcl
