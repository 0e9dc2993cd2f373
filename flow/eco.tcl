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
# keeps its place and its wires, as in the finish stage, so that the router has fewer nets to mend.
# On run r21's routed database this left 68 nets to reroute in place of 93.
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
set movable {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [threshold_twin $inst]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        lappend movable $name
    }
}
# The cells that move keep two sites clear on each side. The routed neighbours keep their wires and
# the access vias at their pins, which were chosen with the old neighbours beside them, and a new
# cell that abuts such a pin can leave it without an access point (DRT-1231) or with a short that
# the router cannot mend without moving the cell.
if {[llength $movable]} {
    set movable_cells {}
    foreach name $movable {
        set cell [sta::find_instance $name]
        if {$cell eq "NULL" || $cell eq ""} {
            error "eco: no timing instance for the cell $name to legalise"
        }
        lappend movable_cells $cell
    }
    set_placement_padding -instances $movable_cells -left 2 -right 2
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
    }
}
check_placement -verbose

# Nets whose pins changed or moved lose their wires and are routed again. A new cell can also take
# the access points of a neighbour's pins, and the router then stops on a net that nobody touched
# (DRT-1231); only then do the nets of cells beside a changed cell lose their wires as well, since
# each net that is routed again adds to the violations that every later pass must repair.
set changed {}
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
    lappend changed $inst
}

# Cells by 5 um bin, for the neighbour search
set bin [ord::microns_to_dbu 5.0]
set bins [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend bins "[expr {[$box xMin] / $bin}],[expr {[$box yMin] / $bin}]" $inst
}

# Cells whose outline comes within reach (dbu) of a box {x0 y0 x1 y1}
proc cells_within {box reach bins bin} {
    lassign $box x0 y0 x1 y1
    set cells {}
    for {set bx [expr {($x0 - $reach) / $bin - 1}]} {$bx <= ($x1 + $reach) / $bin} {incr bx} {
        for {set by [expr {($y0 - $reach) / $bin - 1}]} {$by <= ($y1 + $reach) / $bin} {incr by} {
            if {![dict exists $bins "$bx,$by"]} continue
            foreach other [dict get $bins "$bx,$by"] {
                set other_box [$other getBBox]
                if {[$other_box xMax] + $reach < $x0 || [$other_box xMin] - $reach > $x1} continue
                if {[$other_box yMax] + $reach < $y0 || [$other_box yMin] - $reach > $y1} continue
                lappend cells $other
            }
        }
    }
    return $cells
}

# Removes the wires of the given nets and of every signal net on the given cells, and returns how
# many nets lost their wires.
proc destroy_wires {cells {nets {}}} {
    set touched [dict create]
    foreach net $nets {
        dict set touched [$net getName] $net
    }
    foreach cell $cells {
        foreach iterm [$cell getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
    set destroyed 0
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr destroyed
        }
    }
    return $destroyed
}

# Nets of the changed cells, or of every cell within the given distance of one (um)
proc destroy_wires_near {changed bins bin distance} {
    set reach [ord::microns_to_dbu $distance]
    set near {}
    foreach inst $changed {
        lappend near $inst
        if {$reach > 0} {
            set box [$inst getBBox]
            lappend near {*}[cells_within [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $reach $bins $bin]
        }
    }
    return [destroy_wires $near]
}

# Every signal net's wires
proc destroy_all_wires {} {
    set destroyed 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr destroyed
        }
    }
    return $destroyed
}

# The router writes its report even when it is empty, so a missing one stops the stage.
proc count_violations {report} {
    if {![file exists $report]} {
        error "eco: the router wrote no report $report"
    }
    return [regexp -all -line {^\s*violation type:} [exec cat $report]]
}

set rerouted [destroy_wires_near $changed $bins $bin 0.0]
global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt
puts "eco: $added cells added, $resized resized or moved, $swapped threshold swaps, $rerouted nets lose their wires"

# Detailed routing takes most of the run, so it gets 14 of the machine's 15 cores whatever the
# stage's own count. The count is fixed here because the router repeats exactly only at one count.
set_thread_count 14

# The tree builder gives the clock trees' upper nets a non-default rule of double spacing. The
# route stage's router honours it while it routes them, but a later call reads their wires back
# from the database and then holds the access vias at the tree buffers' input pins, 18 nm from the
# VDD and VSS rails (the layer's spacing, against the rule's 36), to the rule: run r19's ECO began
# with 1,290 violations, 1,083 of them such metal spacing on M1 and M2 across the die, none near a
# changed cell, and its router could not mend them (1,090 after 28 passes). Those wires are
# checked against the layers' own rules instead, which the route stage's result meets. The rule
# is taken off only the nets that keep their wires, given back to a net whose wires go, so that it
# is routed under the rule, and given back to all of them before the database is written. On
# r19's routed database the ECO then routed clean at its first attempt, and every net that carries
# the rule kept its wires as they were.
set ndr_nets [dict create]
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$net getWire] ne "NULL"} {
        dict set ndr_nets [$net getName] [list $net $rule]
        $net setNonDefaultRule NULL
    }
}
proc restore_rules_of_unrouted {ndr_nets} {
    set restored 0
    dict for {name entry} $ndr_nets {
        lassign $entry net rule
        if {[$net getWire] eq "NULL" && [$net getNonDefaultRule] eq "NULL"} {
            $net setNonDefaultRule $rule
            incr restored
        }
    }
    return $restored
}
set restored [restore_rules_of_unrouted $ndr_nets]
puts "eco: [dict size $ndr_nets] clock nets keep their wires and are checked without their rule, $restored lost their wires"

# The router can stop on a pin without an access point (DRT-1231) on a net that the ECO did not
# touch, as run r18 and r19 did on a staging FIFO register's scan-enable pin. The wires of every net
# on that pin's cell go and it runs again; at the second stop on the same cell, those of the cells
# within a micron too. Any other stop takes the wires of the cells within 0.5 um, then 3 um, of each
# changed cell. No cell moves.
# A route that ends with violations gets one more attempt: every signal wire goes, the global route
# is drawn again for the whole block, since the incremental one keeps the guides of every net that
# the ECO did not touch, and the whole block is routed again along it. Removing only the wires of
# the nets in the violations, or of the cells within 1 um of them, has never mended such a route:
# the router came back to the same count each time.
set route_note "first attempt"
set new_global_route 0
set attempts 0
set cleanups 0
set stops [dict create]
set report $report_dir/eco_drc.rpt
while {1} {
    file delete $report
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $report -verbose 1} message]
    set output [utl::teeStringEnd]
    if {!$failed} {
        set violations [count_violations $report]
        if {$violations == 0 || $cleanups == 1} break
        incr cleanups
        file copy -force $report $report_dir/eco_drc_$cleanups.rpt
        set more [destroy_all_wires]
        set new_global_route 1
        set route_note "attempt with every signal wire removed and a new global route, after $violations violations"
    } else {
        incr attempts
        puts "eco: detailed route stopped: $message"
        if {$attempts > 4} {
            error "eco: detailed route stopped $attempts times: $message"
        }
        if {[regexp {DRT-1231\] Pin (\S+)/[^/\s]+ does not have access point} $output -> inst_name]} {
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL"} {
                error "eco: no instance $inst_name for the pin without access"
            }
            dict incr stops $inst_name
            set distance [expr {[dict get $stops $inst_name] > 1 ? 1.0 : 0.0}]
            set more [destroy_wires_near [list $inst] $bins $bin $distance]
            set route_note "attempt after the wires at $inst_name (within $distance um) went"
        } else {
            set distance [lindex {0.5 3.0 3.0 3.0} [expr {$attempts - 1}]]
            set more [destroy_wires_near $changed $bins $bin $distance]
            set route_note "attempt after wires within $distance um went: [lindex [split $message \n] 0]"
        }
    }
    set restored [restore_rules_of_unrouted $ndr_nets]
    puts "eco: $more more nets lose their wires ($route_note), $restored of them clock nets"
    if {$new_global_route} {
        # The route stage's layer adjustments
        set_global_routing_layer_adjustment M2 0.45
        set_global_routing_layer_adjustment M3 0.3
        set_global_routing_layer_adjustment M4-M7 0.2
        global_route -congestion_report_file $report_dir/eco_congestion_full.rpt
        set new_global_route 0
    }
    set rerouted [expr {$rerouted + $more}]
}
dict for {name entry} $ndr_nets {
    lassign $entry net rule
    $net setNonDefaultRule $rule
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
report_stage eco [list "cells added: $added, resized or moved: $resized, threshold swaps: $swapped, nets rerouted: $rerouted" \
    "detailed route violations: $violations ($route_note)"]

# A route that ends with violations stops the flow here, after the database and reports are saved
# for a look (run r19's ECO ended at 1,090 and went on to finish).
if {$violations} {
    error "eco: $violations detailed route violations remain"
}
