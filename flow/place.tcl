# Placement of the timer slice: port buffers, design repair and legal placement

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/scan_enable.tcl
read_db $build_dir/global_place.odb
read_constraints

set block [ord::get_db_block]
set_dont_use $dont_use_cells

# Occupancy fence
# The fence holds the occupancy array's cells for the global placer only. It is a fenced region, so
# while it stands no other cell may sit inside it: port, repair, clock-tree and hold buffers on the
# array's own nets would be legalised outside the square, away from the pins they serve, and the
# legaliser cannot give a resized or new cell a place beside a locked member. From here on the
# array's cells are ordinary cells that stay near where the global placer put them.
set fence_groups 0
foreach group [$block getGroups] {
    set region [$group getRegion]
    odb::dbGroup_destroy $group
    if {$region ne "NULL" && $region ne ""} {
        odb::dbRegion_destroy $region
    }
    incr fence_groups
}
if {[llength [$block getRegions]] != 0} {
    error "place: [llength [$block getRegions]] regions remain after the fence was taken away"
}
puts "place: $fence_groups fence groups taken away after global placement"
estimate_parasitics -placement

# Port buffers, scan-enable tree and design repair
buffer_ports -inputs -outputs
build_scan_enable_tree
estimate_parasitics -placement
repair_design

# Detailed placement
detailed_placement

# Setup repair with placement parasitics
# Clocks are still ideal here. Run r11 placed at -106.2 ps without this step: the rst_n port's
# buffer tree, and 186 occupancy-array endpoints behind it.
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp -verbose
detailed_placement
optimize_mirroring
check_placement -verbose

# Checks
global_connect
check_supplies
check_constraints

write_db $build_dir/place.odb
write_def $build_dir/place.def

# Reports
estimate_parasitics -placement
set report_dir $build_dir/reports
file mkdir $report_dir

set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set placed_area 0.0
set cells 0
set taps 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set placed_area [expr {$placed_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} continue
    if {[string match TAPCELL* [$master getName]]} {
        incr taps
        continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
        incr slvt
    }
}

set summary [open $report_dir/place_summary.txt w]
puts $summary [format "setup WNS at SS (func): %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $summary [format "setup TNS at SS (func): %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $summary [format "utilization (cells, taps and macros over the core): %.1f%%" [expr {100.0 * $placed_area / $core_area}]]
puts $summary "cells: $cells, taps and end caps: $taps"
puts $summary [format "SLVT share: %.1f%% of %d cells" [expr {100.0 * $slvt / $cells}] $cells]
puts $summary [report_scan_enable_slew]
close $summary
puts [exec cat $report_dir/place_summary.txt]

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
    -digits 1 > $report_dir/place_setup.txt
report_checks -path_delay max -group_path_count 200 -format end -digits 1 > $report_dir/place_endpoints.txt

# Placement picture
# Wires are hidden so that the cells, macros and keep-out stay readable, and the width shrinks until
# the picture is under 200 KB.
set picture $build_dir/place.png
foreach width {640 480 360} {
    gui::show "
        gui::set_display_controls * visible false
        gui::set_display_controls Layers/* visible true
        gui::set_display_controls Instances/* visible true
        gui::set_display_controls {Shape Types/*} visible true
        gui::set_display_controls {Shape Types/Routing/*} visible false
        gui::set_display_controls Blockages/* visible true
        gui::set_display_controls {Misc/Detailed view} visible true
        save_image -width $width $picture
    " false
    if {[file size $picture] < 200000} break
}
