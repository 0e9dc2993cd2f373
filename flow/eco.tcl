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
# while the new ones are legalised. In run r15 the repaired scan-enable nets came back from the
# router with 25 pins at up to 355 ps against the 320 ps limit, so the repair aims 15% lower.
global_route -start_incremental
repair_design -slew_margin 15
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

# Nets whose pins changed or moved lose their wires and are routed again. A new cell can also take
# the access points of a neighbour's pins, and the router then stops on a net that nobody touched
# (DRT-1231); only then do the nets of cells beside a changed cell lose their wires as well, since
# each net that is routed again adds to the violations that every later pass must repair.
set changed {}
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

# Removes the wires of every signal net on a changed cell, or on a cell within the given distance
# of one (um), and returns how many nets lost their wires.
proc destroy_wires_near {changed bins bin distance} {
    set reach [ord::microns_to_dbu $distance]
    set touched [dict create]
    foreach inst $changed {
        set box [$inst getBBox]
        set near [list $inst]
        if {$reach > 0} {
            set x0 [expr {([$box xMin] - $reach) / $bin - 1}]
            set x1 [expr {([$box xMax] + $reach) / $bin}]
            set y0 [expr {([$box yMin] - $reach) / $bin - 1}]
            set y1 [expr {([$box yMax] + $reach) / $bin}]
            for {set bx $x0} {$bx <= $x1} {incr bx} {
                for {set by $y0} {$by <= $y1} {incr by} {
                    if {![dict exists $bins "$bx,$by"]} continue
                    foreach other [dict get $bins "$bx,$by"] {
                        set other_box [$other getBBox]
                        if {[$other_box xMax] + $reach < [$box xMin] || [$other_box xMin] - $reach > [$box xMax]} continue
                        if {[$other_box yMax] + $reach < [$box yMin] || [$other_box yMin] - $reach > [$box yMax]} continue
                        lappend near $other
                    }
                }
            }
        }
        foreach cell $near {
            foreach iterm [$cell getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial]} {
                    dict set touched [$net getName] $net
                }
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

set rerouted [destroy_wires_near $changed $bins $bin 0.0]
global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt
puts "eco: $added cells added, $resized resized or moved, $rerouted nets lose their wires"

# Detailed routing takes most of the run, so it gets 14 of the machine's 15 cores whatever the
# stage's own count. The count is fixed here because the router repeats exactly only at one count.
set_thread_count 14

# Moves the cells within a micron of a pin that the router found no access point for, with two
# sites of padding on each side, while every other cell stays where it is, and returns them.
proc clear_around {inst changed} {
    set block [ord::get_db_block]
    set reach [ord::microns_to_dbu 1.0]
    set box [$inst getBBox]
    set near {}
    set changed_near {}
    foreach other [$block getInsts] {
        if {$other eq $inst || [[$other getMaster] isBlock] || [$other getPlacementStatus] in {FIRM FIXED COVER}} continue
        set other_box [$other getBBox]
        if {[$other_box xMax] + $reach < [$box xMin] || [$other_box xMin] - $reach > [$box xMax]} continue
        if {[$other_box yMax] + $reach < [$box yMin] || [$other_box yMin] - $reach > [$box yMax]} continue
        lappend near $other
        if {$other in $changed} {
            lappend changed_near $other
        }
    }
    set moving [expr {[llength $changed_near] ? $changed_near : $near}]
    foreach other [$block getInsts] {
        if {$other ni $moving && [$other getPlacementStatus] eq "PLACED"} {
            $other setPlacementStatus LOCKED
        }
    }
    set names [lmap cell $moving {$cell getName}]
    set_placement_padding -instances [get_cells $names] -left 2 -right 2
    detailed_placement
    set_placement_padding -instances [get_cells $names] -left 0 -right 0
    foreach other [$block getInsts] {
        if {[$other getPlacementStatus] eq "LOCKED" && ![[$other getMaster] isBlock]} {
            $other setPlacementStatus PLACED
        }
    }
    return $moving
}

# If the router stops, the wires of the cells within 0.5 um of each changed cell go too and it runs
# again; if it stops once more, those within 3 um. A pin without an access point (DRT-1231) comes
# from a new or resized cell placed against it, which no loss of wires cures (run r18 stopped
# three times on one scan-enable pin), so the cells around that pin move and their nets and the
# pin's own lose their wires.
set route_note "first attempt"
set attempts 0
while {1} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $report_dir/eco_drc.rpt -verbose 1} message]
    set output [utl::teeStringEnd]
    if {!$failed} break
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
        global_route -start_incremental
        set moving [clear_around $inst $changed]
        lappend changed {*}$moving
        set more [destroy_wires_near [list $inst {*}$moving] $bins $bin 0.0]
        global_route -end_incremental
        set route_note "attempt after [llength $moving] cells beside $inst_name moved"
        puts "eco: [llength $moving] cells beside $inst_name moved, $more more nets lose their wires"
    } else {
        set distance [lindex {0.5 3.0 3.0 3.0} [expr {$attempts - 1}]]
        set more [destroy_wires_near $changed $bins $bin $distance]
        set route_note "attempt after wires within $distance um went: [lindex [split $message \n] 0]"
        puts "eco: $more more nets lose their wires (cells within $distance um)"
    }
    set rerouted [expr {$rerouted + $more}]
}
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
report_stage eco [list "cells added: $added, resized or moved: $resized, nets rerouted: $rerouted" \
    "detailed route violations: $violations ($route_note)"]

# A route that ends with violations stops the flow here, after the database and reports are saved
# for a look (run r19's ECO ended at 1,090 and went on to finish).
if {$violations} {
    error "eco: $violations detailed route violations remain"
}
