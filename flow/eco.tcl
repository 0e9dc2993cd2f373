# Timing ECO on the routed timer slice: setup and hold repair with extracted parasitics, then
# incremental routing of the nets that changed

source [file join [file dirname [info script]] corners.tcl]
read_corners {ss ff}
read_db $build_dir/route.odb
set ::clock_tree_built 1
read_constraints

set block [ord::get_db_block]
set_dont_use $dont_use_cells
set_routing_layers -signal M2-M7 -clock M4-M7
foreach corner {ss ff} {
    read_spef -corner $corner $build_dir/route.spef
}

# Cells before the edits
set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair
# Slew and load come first, because a few long nets that the global route estimated badly still
# break them after routing. Only new and resized cells may move, so every other cell is locked
# while the new ones are legalised.
global_route -start_incremental
repair_design
repair_timing -setup -skip_last_gasp -verbose
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin 10 -verbose
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
    }
}
check_placement -verbose

# Nets whose pins changed or moved lose their wires and are routed again.
set touched [dict create]
set added 0
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name]} {
        lassign [dict get $cells_before $name] master location
        if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} continue
        incr resized
    } else {
        incr added
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt
puts "eco: $added cells added, $resized resized or moved, [dict size $touched] nets rerouted"

detailed_route -output_drc $report_dir/eco_drc.rpt -verbose 1
set violations 0
if {[file exists $report_dir/eco_drc.rpt]} {
    set violations [regexp -all -line {^\s*violation type:} [exec cat $report_dir/eco_drc.rpt]]
}

global_connect
write_db $build_dir/eco.odb
write_def $build_dir/eco.def

# Reports
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/eco.spef
foreach corner {ss ff} {
    read_spef -corner $corner $build_dir/eco.spef
}
report_stage eco [list "cells added: $added, resized or moved: $resized, nets rerouted: [dict size $touched]" \
    "detailed route violations: $violations"]
