# Global and detailed routing of the timer slice

source [file join [file dirname [info script]] corners.tcl]
read_corners {ss ff}
read_db $build_dir/cts.odb
set ::clock_tree_built 1
read_constraints

set block [ord::get_db_block]
set_dont_use $dont_use_cells

# Layers
# Signals use M2 to M7 and clocks M4 to M7, since M8 and M9 belong to the power mesh. M2 and M3
# also carry the cells' pins and the rail vias, so the router plans with less of their capacity.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M7 0.2

# Global route
pin_access
set congestion [capture global_route -congestion_report_file $report_dir/grt_congestion.rpt -verbose]
if {![regexp -line {^Total\s.*/\s*(\d+)\s*$} $congestion -> overflow]} {
    set overflow unknown
}

# Repair with routed parasitics
# Slew, capacitance and setup are mended here, and the moved nets routed again. In run r11 setup
# fell from +3.4 ps at the tree to -476.2 ps here, on nets that the global route took round the
# bank rows, and an ECO on the routed database pays far more for each move. Hold stays as the tree
# stage left it, because a pass over thousands of hold endpoints with rerouting would take hours.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design

# Run r23's repair reached its best slack by iteration 110, then swung between two endpoints for 260
# iterations without gain until the incremental global route failed (GRT-0229, an edge usage of
# 65535). The cap stops such a repair while its best result stands; what it leaves is taken up by the
# threshold swaps of the finish stage. The repair aims 15 ps past the target, since the detailed
# route's parasitics read 14.6 ps (run r24) and 20.3 ps (run r25) worse than the global route's.
repair_timing -setup -skip_last_gasp -max_iterations 150 -setup_margin 15 -verbose
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $report_dir/grt_congestion_repaired.rpt

# Antennas
# The platform's technology LEF has no antenna rules, so this finds nothing today and stays in case
# it gains them.
set antenna_nets [check_antennas -report_file $report_dir/grt_antennas.txt]
if {$antenna_nets > 0} {
    repair_antennas -iterations 5 -ratio_margin 20
    check_placement -verbose
}

global_connect
write_guides $build_dir/route.guide
write_db $build_dir/grt.odb
write_def $build_dir/grt.def

estimate_parasitics -global_routing
report_stage grt [list "global route overflow: $overflow" "nets with antenna violations: $antenna_nets"]

# Detailed routing takes most of the run, so it gets 14 of the machine's 15 cores whatever the
# stage's own count. The count is fixed here because the router repeats exactly only at one count.
set_thread_count 14

# Detailed route
detailed_route -output_drc $report_dir/route_drc.rpt -output_maze $build_dir/route_maze.log \
    -drc_report_iter_step 5 -verbose 1

set violations 0
if {[file exists $report_dir/route_drc.rpt]} {
    set violations [regexp -all -line {^\s*violation type:} [exec cat $report_dir/route_drc.rpt]]
}
set antenna_nets [check_antennas -report_file $report_dir/route_antennas.txt]

global_connect
write_db $build_dir/route.odb
write_def $build_dir/route.def

# Reports
# The database is written first, because extraction drops the router's patches.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/route.spef
foreach corner {ss ff} {
    read_spef -corner $corner $build_dir/route.spef
}
report_stage route [list "detailed route violations: $violations" "nets with antenna violations: $antenna_nets"]
