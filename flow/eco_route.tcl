# Routing of the timer slice after the timing ECO: the ECO's placed database, without signal wires,
# is routed again as in the route stage

source [file join [file dirname [info script]] corners.tcl]
read_corners {ss ff}
read_db $build_dir/eco_placed.odb
set ::clock_tree_built 1
read_constraints

set block [ord::get_db_block]
set_dont_use $dont_use_cells

# Layers, as in the route stage
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M7 0.2

# Global route
pin_access
set congestion [capture global_route -congestion_report_file $report_dir/eco_congestion.rpt -verbose]
if {![regexp -line {^Total\s.*/\s*(\d+)\s*$} $congestion -> overflow]} {
    error "eco_route: no overflow total in the global route's report"
}

# Detailed route
# Detailed routing takes most of the run, so it gets 14 of the machine's 15 cores whatever the
# stage's own count. The count is fixed here because the router repeats exactly only at one count.
set_thread_count 14
set report $report_dir/eco_drc.rpt
file delete $report
detailed_route -output_drc $report -verbose 1

# The router writes its report even when it is empty, so a missing one stops the stage.
if {![file exists $report]} {
    error "eco_route: the router wrote no report $report"
}
set violations [regexp -all -line {^\s*violation type:} [exec cat $report]]

global_connect
write_db $build_dir/eco.odb
write_def $build_dir/eco.def

# Reports
# The database is written first, because extraction drops the router's patches.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/eco.spef
foreach corner {ss ff} {
    read_spef -corner $corner $build_dir/eco.spef
}
set edits [string trim [exec cat $report_dir/eco_edits.txt]]
report_stage eco [list $edits "global route overflow: $overflow" "detailed route violations: $violations"]

# A route that ends with violations stops the flow here, after the database and reports are saved
# for a look.
if {$violations} {
    error "eco_route: $violations detailed route violations remain"
}
