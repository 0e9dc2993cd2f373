# Global placement of the timer slice and its scan chains

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/scan.tcl
read_db $build_dir/pdn.odb
read_constraints

# Settings
# Signals stay on M2 to M7 so that M8 and M9 belong to the power mesh, and clocks start at M4.
set_dont_use $dont_use_cells
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# Tie cells
# Each constant input gets a tie cell of its own near its load, to avoid one tie net across the die.
repair_tie_fanout -separation 2 */TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 2 */TIEHIx1_ASAP7_75t_L/H

# Global placement
global_placement -timing_driven -routability_driven -density 0.6
estimate_parasitics -placement
report_worst_slack -max

# Scan chains
stitch_scan_chains $build_dir/scan_chains.txt

# Checks
# Cells are not on their rows yet, so the grid check looks only at the grid's own shapes. A failed
# check keeps the placement for a look under another name.
if {[catch {
    global_connect
    check_supplies -floorplanning
    check_constraints
} message]} {
    write_db $build_dir/global_place_failed.odb
    error $message
}

write_db $build_dir/global_place.odb
