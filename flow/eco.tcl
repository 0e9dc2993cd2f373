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
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Pin shapes and metal and via obstructions of a master (the implant layers tell the twins apart)
proc master_shapes {master} {
    set shapes {}
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    foreach box [$master getObstructions] {
        set layer [$box getTechLayer]
        if {[$layer getType] in {ROUTING CUT}} {
            lappend shapes [list OBS [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return [lsort $shapes]
}

# A cell that only changed its threshold (the twin has the same outline, pins and obstructions)
# keeps its place, as in the finish stage.
proc threshold_twin {inst} {
    lassign [dict get $::cells_before [$inst getName]] master_name
    set old [[ord::get_db] findMaster $master_name]
    set new [$inst getMaster]
    if {$old eq $new} {
        return 1
    }
    return [expr {[$old getWidth] == [$new getWidth] && [$old getHeight] == [$new getHeight] &&
        [master_shapes $old] eq [master_shapes $new]}]
}

# Repair
# Slew and load come first, for long nets that the global route estimated badly and that break
# their limits after routing. The repair aims at the limits themselves: the buffers that a margin
# adds on nets within their limits are long-wire buffers with fanouts of up to 61, placed in gaps
# beside macro pins and in the occupancy array, and the router could not route them. Only new and
# resized cells may move, so every other cell is locked while the new ones are legalised.
global_route -start_incremental
repair_design
repair_timing -setup -skip_last_gasp -verbose
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin 10 -verbose
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [threshold_twin $inst]} {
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

# Cells that the ECO added, resized or moved, and those that only changed threshold
set added 0
set resized 0
set swapped 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name]} {
        lassign [dict get $cells_before $name] master location orient
        if {$location eq [$inst getLocation] && $orient eq [$inst getOrient] && [threshold_twin $inst]} {
            if {$master ne [[$inst getMaster] getName]} {
                incr swapped
            }
            continue
        }
        incr resized
    } else {
        incr added
    }
}
global_route -end_incremental

# Every signal wire goes, and the block is routed again in a session of its own (eco_route.tcl), as
# the route stage routes it: pin access, global route and detailed route on a database without
# signal wires. A session that reads the routed database gives some untouched pins no access point
# or a poor one, and its router then holds the same violations however many wires it takes away.
set removed 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr removed
    }
}
set edits "cells added: $added, resized or moved: $resized, threshold swaps: $swapped, nets unrouted: $removed"
puts "eco: $edits"
set edits_file [open $report_dir/eco_edits.txt w]
puts $edits_file $edits
close $edits_file
global_connect
write_db $build_dir/eco_placed.odb
