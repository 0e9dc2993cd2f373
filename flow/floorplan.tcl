# Floorplan of the timer slice: outline, macros, keep-out, taps and pins

source [file join [file dirname [info script]] common.tcl]
read_db $build_dir/synth.odb
read_constraints
check_constraints

set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]

proc microns {dbu} {
    return [ord::dbu_to_microns $dbu]
}

# Outline
# The core holds the cells, taps and macros at the target utilization, at 1.3 times as wide as tall.
# The cell area after scan swap and the macro area come from the flow's settings, so that they can be
# fixed at RTL freeze. Taps and end caps are not placed yet, so they enter as their usual share of
# the core.
set target_utilization 0.48
set tap_share 0.006
set aspect_ratio 1.3
set cell_area $::env(FLOORPLAN_CELL_AREA)
set planned_macro_area $::env(FLOORPLAN_MACRO_AREA)
set core_margin 2.16

set macro_area 0.0
set netlist_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[regexp {^DFF([HL])QNx(\d)_(ASAP7_75t_\w+)$} [$master getName] -> edge drive flavor]} {
        set scan_master [$db findMaster SDF${edge}x${drive}_$flavor]
        set area [expr {[microns [$scan_master getWidth]] * [microns [$scan_master getHeight]]}]
    }
    set netlist_area [expr {$netlist_area + $area}]
}

foreach lib [$db getLibs] {
    if {[$lib findSite asap7sc7p5t] ne "NULL"} {
        set site [$lib findSite asap7sc7p5t]
        break
    }
}
set row_height [microns [$site getHeight]]
set site_width [microns [$site getWidth]]
set core_area [expr {($cell_area + $planned_macro_area) / ($target_utilization - $tap_share)}]
set core_height [expr {$row_height * round(sqrt($core_area / $aspect_ratio) / $row_height)}]
set core_width [expr {$site_width * round($aspect_ratio * $core_height / $site_width)}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "outline: core %.2f x %.2f um, macros %.0f um2, planned cells %.0f um2, netlist cells with scan %.0f um2 (%.1f%% of the core)" \
    $core_width $core_height $macro_area $cell_area $netlist_area \
    [expr {100.0 * ($netlist_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_margin + $core_width}]
set core_y1 [expr {$core_margin + $core_height}]

# Macro roles
# Macros are found by master and told apart by the unit that holds them. Wheel banks are ordered by
# the index in their name, the others by name.
set bank_names {}
set refill_names {}
set table_names {}
set staging_names {}
set queue_names {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    switch [[$inst getMaster] getName] {
        fakeregfile_128x64 {
            if {[regexp -nocase {prefetch|refill} $name]} {
                lappend refill_names $name
            } elseif {[regexp -nocase {stager} $name]} {
                lappend queue_names $name
            } elseif {[regexp {bank\\?\[(\d+)\\?\]} $name -> index]} {
                lappend bank_names [list $index $name]
            } else {
                error "macros: no bank index in $name"
            }
        }
        fakeram_256x64 {
            if {[regexp -nocase {handle|table} $name]} {
                lappend table_names $name
            } else {
                lappend staging_names $name
            }
        }
    }
}
set wheel_banks [lmap entry [lsort -integer -index 0 $bank_names] {$block findInst [lindex $entry 1]}]
set refill_buffers [lmap name $refill_names {$block findInst $name}]
set table_macros [lmap name [lsort -dictionary $table_names] {$block findInst $name}]
set staging_macros [lmap name [lsort -dictionary $staging_names] {$block findInst $name}]
set queue_macros [lmap name [lsort -dictionary $queue_names] {$block findInst $name}]
if {[llength $wheel_banks] != 8 || [llength $refill_buffers] != 1 ||
    [llength $table_macros] != 4 || [llength $staging_macros] != 2 || [llength $queue_macros] != 2} {
    error "macros: found [llength $wheel_banks] wheel banks, [llength $refill_buffers] refill buffers,\
        [llength $table_macros] handle-table, [llength $staging_macros] staging and [llength $queue_macros] stager queue macros"
}

set bank_master [$db findMaster fakeregfile_128x64]
set ram_master [$db findMaster fakeram_256x64]
set bank_width [microns [$bank_master getWidth]]
set bank_height [microns [$bank_master getHeight]]
set ram_width [microns [$ram_master getWidth]]
set ram_height [microns [$ram_master getHeight]]
set bank_pitch [expr {2.16 * ceil($bank_height / 2.16)}]
set ram_pitch [expr {2.16 * ceil($ram_height / 2.16)}]

# Every macro has its pins on its left edge in R0, so MY turns them to face east. Lower-left corners
# are snapped to 0.432 um in x (sites and M5 tracks) and 2.16 um in y (rows and M4 tracks).
proc place_at {inst x y orientation} {
    set x [expr {0.432 * round($x / 0.432)}]
    set y [expr {2.16 * round($y / 2.16)}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
}

set channel 9.0
set north_strip 18.0
set port_strip 6.0
set halo 1.08

# Keep-out
# The process and voltage monitor takes 15 x 15 um. Cells are kept out by a hard blockage and by
# cutting the rows, and signals and M1 to M7 power by obstructions. Only the M8 and M9 mesh crosses it.
# Its centre is measured on the die, from the die's corner, and not on the core.
set keepout_size 15.0
set keepout_centre_x [expr {0.40 * $die_width}]
set keepout_centre_y [expr {0.35 * $die_height}]
set keepout_x0 [expr {$keepout_centre_x - $keepout_size / 2}]
set keepout_y0 [expr {$keepout_centre_y - $keepout_size / 2}]
set keepout_x1 [expr {$keepout_x0 + $keepout_size}]
set keepout_y1 [expr {$keepout_y0 + $keepout_size}]
create_blockage -region [list $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1]
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    odb::dbObstruction_create $block [$tech findLayer $layer] \
        [ord::microns_to_dbu $keepout_x0] [ord::microns_to_dbu $keepout_y0] \
        [ord::microns_to_dbu $keepout_x1] [ord::microns_to_dbu $keepout_y1]
}

set cut_x0 [ord::microns_to_dbu $keepout_x0]
set cut_x1 [ord::microns_to_dbu $keepout_x1]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= [ord::microns_to_dbu $keepout_y0] || [$box yMin] >= [ord::microns_to_dbu $keepout_y1] ||
        [$box xMax] <= $cut_x0 || [$box xMin] >= $cut_x1} continue
    set row_site [$row getSite]
    set spacing [$row getSpacing]
    set name [$row getName]
    set orient [$row getOrient]
    lassign [$row getOrigin] origin_x origin_y
    set end_x [$box xMax]
    odb::dbRow_destroy $row
    set left_sites [expr {($cut_x0 - $origin_x) / $spacing}]
    if {$left_sites > 0} {
        odb::dbRow_create $block ${name}_west $row_site $origin_x $origin_y $orient HORIZONTAL $left_sites $spacing
    }
    set right_x [expr {$origin_x + $spacing * int(ceil(double($cut_x1 - $origin_x) / $spacing))}]
    set right_sites [expr {($end_x - $right_x) / $spacing}]
    if {$right_sites > 0} {
        odb::dbRow_create $block ${name}_east $row_site $right_x $origin_y $orient HORIZONTAL $right_sites $spacing
    }
}

# Wheel banks
# Two rows of two bank pairs, the south row on the south edge and the north row below the north
# strip, with banks 0 to 3 (the first crossbar group) in the south row. The banks of a pair face each
# other across a pin channel. The two pairs of a row stand one channel apart on either side of the
# keep-out's centre line, so the keep-out lies over the backs of the middle south banks and leaves
# both south channels open toward the spine.
set pair_width [expr {2 * $bank_width + $channel}]
set wheel_x0 [expr {$keepout_centre_x - $channel / 2 - $pair_width}]
set wheel_x1 [expr {$keepout_centre_x + $channel / 2 + $pair_width}]
set row_y [list $core_y0 [expr {$core_y1 - $north_strip - $bank_height}]]
set channels {}
foreach inst $wheel_banks index {0 1 2 3 4 5 6 7} {
    set row [expr {$index / 4}]
    set pair [expr {($index / 2) % 2}]
    set x [expr {$wheel_x0 + $pair * ($pair_width + $channel)}]
    if {$index % 2 == 0} {
        place_at $inst $x [lindex $row_y $row] MY
        lappend channels [microns [[$inst getBBox] xMax]]
    } else {
        place_at $inst [expr {$x + $bank_width + $channel}] [lindex $row_y $row] R0
    }
}
foreach channel_x0 $channels {
    if {$channel_x0 < $keepout_x1 && $channel_x0 + $channel > $keepout_x0} {
        error "floorplan: a bank pin channel at x = [format %.2f $channel_x0] um lies under the keep-out"
    }
}

# The gap between the two pairs of a row faces only the banks' backs, so no pin needs it. In run r11
# the placer filled it with occupancy cells, whose nets then had to cross the banks on M6 alone or go
# round the row (one flop's output net ran 110 um south and back, 63.7 fF). A hard blockage keeps
# the global placer out, and the gap loses its rows once the taps are in.
set pair_gaps {}
foreach first {1 5} {
    set west_box [[lindex $wheel_banks $first] getBBox]
    set east_box [[lindex $wheel_banks [expr {$first + 1}]] getBBox]
    lappend pair_gaps [list [$west_box xMax] [$west_box yMin] [$east_box xMin] [$east_box yMax]]
    create_blockage -region [list [microns [$west_box xMax]] [microns [$west_box yMin]] \
        [microns [$east_box xMin]] [microns [$east_box yMax]]]
}

# Handle table
# Two columns of two macros in the west band face a shared channel that holds the table pipeline.
set table_x [expr {$core_x0 + $port_strip}]
set table_y [expr {$core_y0 + ($core_height - 2 * $ram_pitch) / 2}]
foreach inst $table_macros column {0 0 1 1} level {0 1 0 1} {
    set y [expr {$table_y + $level * $ram_pitch}]
    if {$column == 0} {
        place_at $inst $table_x $y MY
    } else {
        place_at $inst [expr {$table_x + $ram_width + $channel}] $y R0
    }
}

# Staging and refill buffers
# One column in the east band with its pins facing west, the staging macros above the refill buffer.
set column_x [expr {$core_x1 - 2 * $port_strip - $ram_width}]
set column_height [expr {2 * $ram_pitch + $bank_pitch}]
set y [expr {$core_y0 + ($core_height + $column_height) / 2}]
foreach inst $staging_macros {
    set y [expr {$y - $ram_pitch}]
    place_at $inst $column_x $y R0
}
place_at [lindex $refill_buffers 0] $column_x [expr {$y - $bank_pitch}] R0

# Stager queues
# The write FIFOs' macros stand one channel west of the staging macros and face them, centred on
# the pair, so that the head buffers and the staging input registers sit in the channel between.
set queue_x [expr {$column_x - $channel - $bank_width}]
set queue_y [expr {$y + $ram_pitch - $bank_pitch}]
foreach inst $queue_macros level {1 0} {
    place_at $inst $queue_x [expr {$queue_y + $level * $bank_pitch}] MY
}

# Band widths
# The west band holds the handle-table block beside its port strip and the east band the macro column
# beside the AXI4 port registers, each at least two halos clear of the wheel and below the north strip.
set west_band [expr {$wheel_x0 - $core_x0}]
set east_band [expr {$core_x1 - $wheel_x1}]
set spine_height [expr {[lindex $row_y 1] - $core_y0 - $bank_height}]
puts [format "bands: west %.2f um, wheel %.2f um, east %.2f um, spine %.2f um between the bank rows" \
    $west_band [expr {$wheel_x1 - $wheel_x0}] $east_band $spine_height]
set strip_y [expr {$core_y1 - $north_strip}]
if {$table_x + 2 * $ram_width + $channel > $wheel_x0 - 2 * $halo || $table_y + 2 * $ram_pitch > $strip_y} {
    error "floorplan: the handle-table block does not fit the west band of [format %.2f $west_band] um"
}
if {$queue_x < $wheel_x1 + 2 * $halo || $core_y0 + ($core_height + $column_height) / 2 > $strip_y} {
    error "floorplan: the staging and refill column does not fit the east band of [format %.2f $east_band] um"
}

# Occupancy array
# The array's row-group lookup closes the H3 loop with the ingress, and its ways feed the crossbar
# and the scanner, so it belongs on the spine. Left to itself, the global placer put it under the
# north strip in run x25a, 60 um from the wheel, and global routing then missed setup by 145 ps on
# the H3 lookup. A fence holds its cells at 55% in a square above the keep-out, centred on the
# wheel's east edge between the keep-out and the north bank row.
set occupancy_cells {}
set occupancy_area 0.0
foreach inst [$block getInsts] {
    if {[string match u_occupancy/* [$inst getName]]} {
        lappend occupancy_cells $inst
        set master [$inst getMaster]
        set occupancy_area [expr {$occupancy_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
}
set occupancy_side [expr {sqrt($occupancy_area / 0.55)}]
set occupancy_x [expr {$wheel_x1 - $occupancy_side / 2}]
set occupancy_y [expr {($keepout_y1 + [lindex $row_y 1]) / 2 - $occupancy_side / 2}]
set occupancy_region [odb::dbRegion_create $block occupancy]
odb::dbBox_create $occupancy_region [ord::microns_to_dbu $occupancy_x] [ord::microns_to_dbu $occupancy_y] \
    [ord::microns_to_dbu [expr {$occupancy_x + $occupancy_side}]] [ord::microns_to_dbu [expr {$occupancy_y + $occupancy_side}]]
set occupancy_group [odb::dbGroup_create $occupancy_region occupancy]
foreach inst $occupancy_cells {
    $occupancy_group addInst $inst
}
puts [format "occupancy fence: %d cells, %.0f um2, in %.1f um square at (%.1f, %.1f) um" [llength $occupancy_cells] \
    $occupancy_area $occupancy_side $occupancy_x $occupancy_y]

# Macro legality
# Each macro must lie in the core in R0 or MY, clear of the keep-out and of every other macro.
set keepout [odb::Rect x [ord::microns_to_dbu $keepout_x0] [ord::microns_to_dbu $keepout_y0] \
    [ord::microns_to_dbu $keepout_x1] [ord::microns_to_dbu $keepout_y1]]
set core [$block getCoreArea]
set macros [concat $wheel_banks $refill_buffers $table_macros $staging_macros $queue_macros]
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getOrient] ni {R0 MY}} {
        error "macros: $name is placed in [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "macros: $name leaves the core"
    }
    if {[$box xMin] < [$keepout xMax] && [$box xMax] > [$keepout xMin] && [$box yMin] < [$keepout yMax] && [$box yMax] > [$keepout yMin]} {
        error "macros: $name enters the keep-out"
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$box xMax] > [$other_box xMin] &&
            [$box yMin] < [$other_box yMax] && [$box yMax] > [$other_box yMin]} {
            error "macros: $name overlaps [$other getName]"
        }
    }
    $inst setPlacementStatus FIRM
}

# Taps and macro halos
# Rows stop 1.08 um short of every macro, so that no cell crowds the pins, and end in caps.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $halo -halo_width_y $halo

# Row pieces in the pair gaps
# The placer's legality check counts a cap under a blockage as off its row, so the pieces go with
# their caps and taps.
set halo_dbu [ord::microns_to_dbu $halo]
foreach gap $pair_gaps {
    lassign $gap gap_x0 gap_y0 gap_x1 gap_y1
    set inside [list $gap_x0 [expr {$gap_y0 - $halo_dbu}] $gap_x1 [expr {$gap_y1 + $halo_dbu}]]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMin] >= [lindex $inside 0] && [$box xMax] <= [lindex $inside 2] &&
            [$box yMin] >= [lindex $inside 1] && [$box yMax] <= [lindex $inside 3]} {
            odb::dbRow_destroy $row
        }
    }
    foreach inst [$block getInsts] {
        if {![string match TAPCELL* [[$inst getMaster] getName]]} continue
        set box [$inst getBBox]
        if {[$box xMin] >= [lindex $inside 0] && [$box xMax] <= [lindex $inside 2] &&
            [$box yMin] >= [lindex $inside 1] && [$box yMax] <= [lindex $inside 3]} {
            odb::dbInst_destroy $inst
        }
    }
}

set taps 0
set tap_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match TAPCELL* [$master getName]]} {
        incr taps
        set tap_area [expr {$tap_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
}
puts [format "utilization with scan flops, %d taps and end caps (%.0f um2) and macros: %.1f%%" $taps $tap_area \
    [expr {100.0 * ($netlist_area + $tap_area + $macro_area) / ($core_width * $core_height)}]]

# Pins
# The pin order gives each edge its pins. West and east pins sit on M4, north pins on M5, spread
# evenly between corner margins of 5 um.
set edge_pins {west {} east {} north {}}
set pin_file [open $flow_dir/pin_order.txt]
foreach line [split [read $pin_file] \n] {
    if {[regexp {^\s*(#|$)} $line]} continue
    set words [regexp -all -inline {\S+} $line]
    set edge [lindex $words 0]
    foreach word [lrange $words 1 end] {
        if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $word -> base high low]} {
            for {set bit $low} {$bit <= $high} {incr bit} {
                dict lappend edge_pins $edge "$base\[$bit\]"
            }
        } else {
            dict lappend edge_pins $edge $word
        }
    }
}
close $pin_file

suppress_message PPL 70
set corner_margin 5.0
set pin_length 0.3
set placed {}
dict for {edge names} $edge_pins {
    set count [llength $names]
    set index 0
    foreach name $names {
        if {[$block findBTerm $name] eq "NULL"} {
            error "pins: $name of the pin order is no port of the design"
        }
        set fraction [expr {($index + 0.5) / $count}]
        switch $edge {
            west {
                set y [expr {$die_height - $corner_margin - $fraction * ($die_height - 2 * $corner_margin)}]
                place_pin -pin_name $name -layer M4 -location [list 0 $y] -pin_size [list $pin_length 0.024] -force_to_die_boundary
            }
            east {
                set y [expr {$die_height - $corner_margin - $fraction * ($die_height - 2 * $corner_margin)}]
                place_pin -pin_name $name -layer M4 -location [list $die_width $y] -pin_size [list $pin_length 0.024] -force_to_die_boundary
            }
            north {
                set x [expr {$corner_margin + $fraction * ($die_width - 2 * $corner_margin)}]
                place_pin -pin_name $name -layer M5 -location [list $x $die_height] -pin_size [list 0.024 $pin_length] -force_to_die_boundary
            }
        }
        lappend placed $name
        incr index
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getName] ni $placed && [$bterm getSigType] ni {POWER GROUND}} {
        error "pins: [$bterm getName] has no place in the pin order"
    }
}

# Scan flops
source $flow_dir/scan.tcl
swap_scan_flops

write_db $build_dir/floorplan.odb
