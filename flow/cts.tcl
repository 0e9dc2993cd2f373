# Clock trees of the timer slice, then timing repair at the slow and fast corners

source [file join [file dirname [info script]] corners.tcl]
read_corners {ss ff}
read_db $build_dir/place.odb
read_constraints

set block [ord::get_db_block]
set_dont_use $dont_use_cells
set_routing_layers -signal M2-M7 -clock M4-M7
set clock_buffer BUFx12_ASAP7_75t_L

# SRAM clock pins
# The macros' clock pins leave the clock net while the tree is built and join the register tree
# afterwards. On a tree of their own they came out no earlier than the registers and left more hold
# misses (run r08).
set macro_clock_pins [get_pins -of_objects [get_cells -hierarchical -filter is_memory] -filter is_clock]
foreach pin $macro_clock_pins {
    [sta::sta_to_db_pin $pin] disconnect
}

# Trees
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer -sink_clustering_enable -repair_clock_nets

# SRAMs on the register tree
# Each macro clock pin joins the nearest leaf of the free-running clk tree, one whose loads include
# flops and which no clock gate feeds.
proc clock_root {net} {
    while {[llength [$net getBTerms]] == 0} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
    return [[lindex [$net getBTerms] 0] getName]
}

proc center {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set leaves {}
foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    set flops 0
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && [$master isSequential] && ![string match ICG* [$master getName]]} {
            incr flops
        }
    }
    if {$flops > 0 && [clock_root $net] eq "clk"} {
        lappend leaves [list $net {*}[center [$inst getBBox]]]
    }
}

set hookup [open $report_dir/cts_macro_clocks.txt w]
foreach pin $macro_clock_pins {
    set iterm [sta::sta_to_db_pin $pin]
    lassign [center [$iterm getBBox]] pin_x pin_y
    set nearest ""
    set distance Inf
    foreach leaf $leaves {
        lassign $leaf net x y
        set d [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$d < $distance} {
            set nearest $net
            set distance $d
        }
    }
    $iterm connect $nearest
    puts $hookup [format "%-60s %-28s %6.1f um" [get_full_name $pin] [$nearest getName] [ord::dbu_to_microns $distance]]
}

# Scan chains by clock leaf
source $flow_dir/scan_order.tcl
restitch_by_clock_leaf $build_dir/scan_chains.txt

# Arrivals at the macros against the registers
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set register_arrivals {}
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && ![get_property [get_cells -of_objects $pin] is_memory]} {
        lappend register_arrivals $arrival
    }
}
set register_arrivals [lsort -real $register_arrivals]
set median_arrival [lindex $register_arrivals [expr {[llength $register_arrivals] / 2}]]
puts $hookup [format "median register arrival at SS %.1f ps" $median_arrival]
foreach pin $macro_clock_pins {
    puts $hookup [format "%-60s %-28s %6.1f ps" [get_full_name $pin] [[[sta::sta_to_db_pin $pin] getNet] getName] \
        [get_property $pin arrival_max_rise]]
}
close $hookup

# Tree balance
# lite_clk has a small tree and arrives far ahead of clk. Buffers at its root delay it until its
# registers that exchange data with clk registers see the same mean arrival as those clk registers
# at the slow corner.
set crossing {clk {} lite_clk {}}
foreach {launch capture} {lite_clk clk clk lite_clk} {
    foreach path [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -scenes ss \
        -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
        foreach clock [list $launch $capture] pin [list [get_property $path startpoint] [get_property $path endpoint]] {
            set clock_pin [get_pins -quiet -of_objects [get_cells -quiet -of_objects $pin] -filter is_clock]
            if {[llength $clock_pin] == 1} {
                dict set crossing $clock [get_full_name $clock_pin] $clock_pin
            }
        }
    }
}

proc crossing_arrival {pins} {
    set sum 0.0
    dict for {name pin} $pins {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$sum / [dict size $pins]}]
}

set lite_port [$block findBTerm lite_clk]
lassign [center [$lite_port getBBox]] port_x port_y
set port_location [list [ord::dbu_to_microns $port_x] [ord::dbu_to_microns $port_y]]
set clk_arrival [crossing_arrival [dict get $crossing clk]]
set lite_arrival [crossing_arrival [dict get $crossing lite_clk]]
# The first buffer also takes over the port's drive of the wire to the tree, so the delay of one
# more stage is measured from the second before the rest are added together.
set count [expr {$clk_arrival > $lite_arrival ? 1 : 0}]
set delay_buffers 0
set rounds 0
while {$count > 0} {
    for {set i 0} {$i < $count} {incr i} {
        insert_buffer -buffer_cell $clock_buffer -net [[$lite_port getNet] getName] -location $port_location \
            -buffer_name lite_clk_delay_$delay_buffers
        incr delay_buffers
    }
    estimate_parasitics -placement
    set arrival [crossing_arrival [dict get $crossing lite_clk]]
    set step [expr {max(1.0, ($arrival - $lite_arrival) / $count)}]
    set lite_arrival $arrival
    set count [expr {round(($clk_arrival - $lite_arrival) / $step)}]
    if {[incr rounds] < 2} {
        set count [expr {min($count, 1)}]
    }
}
set balance [format "crossing registers at SS: clk %.1f ps, lite_clk %.1f ps, after %d delay buffers" \
    $clk_arrival $lite_arrival $delay_buffers]
puts $balance

detailed_placement

# Constraints with the tree
# Port budgets now count from the registers' mean clock arrival, so the mode's constraints are read
# again.
set ::clock_tree_built 1
read_constraints
check_constraints
estimate_parasitics -placement

# Timing repair
# Setup repair skips the last sweep over the remaining endpoints, which takes longer than the rest of
# the stage and gains a few picoseconds, so what it leaves is mended by ECO after routing.
repair_timing -setup -skip_last_gasp -verbose
# The platform bars the HB delay cells with the other small masters. Hold repair may use them,
# because a macro input needs about 50 ps at the fast corner, five or six buffers' worth.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
set before_hold [llength [$block getInsts]]
repair_timing -hold -hold_margin 15 -verbose
set hold_buffers [expr {[llength [$block getInsts]] - $before_hold}]

detailed_placement
optimize_mirroring
check_placement -verbose

# Checks
global_connect
check_supplies

write_db $build_dir/cts.odb
write_def $build_dir/cts.def

# Reports
estimate_parasitics -placement
report_stage cts [list "clock balance: $balance" "hold buffers added: $hold_buffers"]
