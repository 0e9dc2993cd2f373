# Clocks, drivers, derates and port delays shared by the sign-off modes (ps, fF)

# Clocks
# lite_clk is the divided core clock brought in on its own pin, with its rising edges on rising
# edges of clk, so the two are timed together and nothing between them is asynchronous.
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name lite_clk -period $lite_period -waveform [list 0 [expr {$lite_period / 2}]] [get_ports lite_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Scan enable
if {![info exists ::scan_en_free]} {
    # Case analysis holds scan_en at the value of the mode.
    set_case_analysis $scan_en_value [get_ports scan_en]
} else {
    # The flow sets ::scan_en_free to time the shift paths along with the functional ones, so that
    # repair buffers the enable and mends hold on the chains. scan_en changes only at the 10 ns shift
    # rate, nine core cycles, and keeps its hold check on the launch edge.
    set_multicycle_path -setup 9 -from [get_ports scan_en]
    set_multicycle_path -hold 8 -from [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have only a typical view, so their delays get 10% each way instead of 5%.
set sram_cells [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Budgets count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set lite_outside [at_mean_arrival lite_clk]

# Arm and expiry ports
set engine_inputs [get_ports -filter "direction == input" {arm_* exp_*}]
set engine_outputs [get_ports -filter "direction == output" {arm_* exp_*}]
set_input_delay {*}$clk_outside -max $engine_budget $engine_inputs
set_input_delay {*}$clk_outside -min 0 $engine_inputs
set_output_delay {*}$clk_outside -max $engine_budget $engine_outputs
set_output_delay {*}$clk_outside -min 0 $engine_outputs

# AXI4 manager
set host_inputs [get_ports -filter "direction == input" m_axi_*]
set host_outputs [get_ports -filter "direction == output" m_axi_*]
set_input_delay {*}$clk_outside -max $host_budget $host_inputs
set_input_delay {*}$clk_outside -min 0 $host_inputs
set_output_delay {*}$clk_outside -max $host_budget $host_outputs
set_output_delay {*}$clk_outside -min 0 $host_outputs

# AXI4-Lite
set register_inputs [get_ports -filter "direction == input" s_axil_*]
set register_outputs [get_ports -filter "direction == output" s_axil_*]
set_input_delay {*}$lite_outside -max $register_budget $register_inputs
set_input_delay {*}$lite_outside -min 0 $register_inputs
set_output_delay {*}$lite_outside -max $register_budget $register_outputs
set_output_delay {*}$lite_outside -min 0 $register_outputs

# Resets
# Both resets come from the NIC's reset controller as synchronous inputs of their own clocks, with
# the budget of the interface on the same clock.
set_input_delay {*}$clk_outside -max $engine_budget [get_ports rst_n]
set_input_delay {*}$clk_outside -min 0 [get_ports rst_n]
set_input_delay {*}$lite_outside -max $register_budget [get_ports lite_rst_n]
set_input_delay {*}$lite_outside -min 0 [get_ports lite_rst_n]

# Scan ports
# Chains 0 to 6 shift on clk and chain 7 on lite_clk.
set scan_clk_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set scan_clk_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$clk_outside -max $scan_budget $scan_clk_inputs
set_input_delay {*}$clk_outside -min 0 $scan_clk_inputs
set_output_delay {*}$clk_outside -max $scan_budget $scan_clk_outputs
set_output_delay {*}$clk_outside -min 0 $scan_clk_outputs
set_input_delay {*}$lite_outside -max $scan_budget [get_ports {scan_in[7]}]
set_input_delay {*}$lite_outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$lite_outside -max $scan_budget [get_ports {scan_out[7]}]
set_output_delay {*}$lite_outside -min 0 [get_ports {scan_out[7]}]
