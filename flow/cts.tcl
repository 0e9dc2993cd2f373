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
# The macros' clock pins leave the clock net while the tree is built. On a tree of their own they
# came out no earlier than the registers and left more hold misses (run r08), so each macro is
# clocked from the register tree afterwards, through a buffer of its own.
set macro_clock_pins [get_pins -of_objects [get_cells -hierarchical -filter is_memory] -filter is_clock]
foreach pin $macro_clock_pins {
    [sta::sta_to_db_pin $pin] disconnect
}

# Trees
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer -sink_clustering_enable -repair_clock_nets

proc center {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Leaf buffers at their registers
# The tree puts a leaf buffer at its branch point, which can leave it 20 to 50 um from its
# registers: one that falls on a macro is moved to the macro's nearest edge, and a table queue
# entry's data registers sit at the macro's write-data pins far from the rest of the entry. In run
# r15 such a leaf read 66.7 ps of clock slew at TT. A leaf buffer more than 10 um from the middle of
# its registers moves next to the register nearest that middle, which is always in a row, and takes
# its dummy load (clkload*) along, so that the leaf's load stays as the tree builder balanced it.
# The detailed placement below makes them legal.
set moved_leaves 0
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne [[ord::get_db] findMaster $clock_buffer]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} continue
    set sinks {}
    set dummies {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set sink [$iterm getInst]
        if {[string match clkload* [$sink getName]]} {
            lappend dummies $sink
        } elseif {[string match SDF* [[$sink getMaster] getName]]} {
            lappend sinks [center [$sink getBBox]]
        } else {
            set sinks {}
            break
        }
    }
    if {[llength $sinks] == 0} continue
    set middle_x [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 0}]] / [llength $sinks]}]
    set middle_y [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 1}]] / [llength $sinks]}]
    lassign [center [$inst getBBox]] x y
    if {abs($x - $middle_x) + abs($y - $middle_y) <= [ord::microns_to_dbu 10.0]} continue
    set nearest [lindex [lsort -integer -index 2 [lmap sink $sinks {
        list {*}$sink [expr {abs([lindex $sink 0] - $middle_x) + abs([lindex $sink 1] - $middle_y)}]
    }]] 0]
    lassign $nearest x y
    foreach cell [list $inst {*}$dummies] {
        $cell setLocation [expr {$x - [[$cell getMaster] getWidth] / 2}] [expr {$y - [[$cell getMaster] getHeight] / 2}]
    }
    incr moved_leaves
}
puts "cts: $moved_leaves leaf buffers moved to their registers"

# Register arrivals
proc register_median {} {
    set arrivals {}
    foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {[string is double -strict $arrival] && ![get_property [get_cells -of_objects $pin] is_memory]} {
            lappend arrivals $arrival
        }
    }
    set arrivals [lsort -real $arrivals]
    return [lindex $arrivals [expr {[llength $arrivals] / 2}]]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set median_arrival [register_median]

# Nets of the free-running clk tree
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

set tree_nets {}
foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [clock_root $net] ne "clk"} continue
    set loads {}
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet [$net getName]]] {
        set arrival [get_property $pin arrival_max_rise]
        if {[get_property $pin direction] eq "input" && [string is double -strict $arrival]} {
            lappend loads {*}[center [[sta::sta_to_db_pin $pin] getBBox]] $arrival
        }
    }
    dict set tree_nets $net $loads
}

# Picks the tree net whose load nearest to (x, y) sees a clock that, one buffer later, lands closest
# to the register median. Each micron of wire to that load counts as half a picosecond, and each
# macro buffer already on the net as 5 ps, since every buffer there slows it.
proc macro_feed {x y buffer_delay} {
    set best ""
    set best_cost Inf
    dict for {net loads} $::tree_nets {
        set distance Inf
        foreach {load_x load_y arrival} $loads {
            set d [ord::dbu_to_microns [expr {abs($load_x - $x) + abs($load_y - $y)}]]
            if {$d < $distance} {
                set distance $d
                set load_arrival $arrival
            }
        }
        if {$distance > 40.0} continue
        set cost [expr {abs($load_arrival + $buffer_delay - $::median_arrival) + 0.5 * $distance}]
        if {[dict exists $::feed_count $net]} {
            set cost [expr {$cost + 5.0 * [dict get $::feed_count $net]}]
        }
        if {$cost < $best_cost} {
            set best [list $net $load_arrival $distance]
            set best_cost $cost
        }
    }
    if {$best eq ""} {
        error "no clk tree net within 40 um of the macro clock pins at ($x, $y)"
    }
    return $best
}

proc macro_arrival {pins} {
    set latest 0.0
    foreach pin $pins {
        set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
    }
    return $latest
}

# Macro clock buffers
# A macro clock pin loads a net as much as forty flops. Each macro gets a buffer of its own just
# outside its edge at the clock pins, so that no leaf carries a macro, and the buffer hangs one level
# above the leaves. BUFx16f takes about 40 ps into a macro at the slow corner, which puts the macro
# near the register median from there. BUFx12 takes 50 ps and left most macros 15 to 25 ps late.
set macro_pins {}
foreach pin $macro_clock_pins {
    dict lappend macro_pins [get_full_name [get_cells -of_objects $pin]] $pin
}

set buffer_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set feed_count {}
set macro_buffers {}
set index 0
dict for {macro pins} $macro_pins {
    set x 0
    set y 0
    foreach pin $pins {
        lassign [center [[sta::sta_to_db_pin $pin] getBBox]] pin_x pin_y
        incr x $pin_x
        incr y $pin_y
    }
    set x [expr {$x / [llength $pins]}]
    set y [expr {$y / [llength $pins]}]
    set box [[[sta::sta_to_db_pin [lindex $pins 0]] getInst] getBBox]
    set gap [ord::microns_to_dbu 0.5]
    set left [expr {$x - [$buffer_master getWidth] / 2}]
    set bottom [expr {$y - [$buffer_master getHeight] / 2}]
    set edges [list [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}] [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}]]
    switch [lsearch $edges [tcl::mathfunc::min {*}$edges]] {
        0 {set bottom [expr {[$box yMin] - $gap - [$buffer_master getHeight]}]}
        1 {set bottom [expr {[$box yMax] + $gap}]}
        2 {set left [expr {[$box xMin] - $gap - [$buffer_master getWidth]}]}
        3 {set left [expr {[$box xMax] + $gap}]}
    }

    lassign [macro_feed $x $y 40.0] feed feed_arrival distance
    dict incr feed_count $feed
    set buffer [odb::dbInst_create $block $buffer_master macro_clock_$index]
    $buffer setLocation $left $bottom
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block macro_clock_net_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    foreach pin $pins {
        [sta::sta_to_db_pin $pin] connect $net
    }
    dict set macro_buffers $macro [list $buffer $x $y $feed $feed_arrival $distance]
    incr index
}

# Feeds by measured delay
# The loads' arrivals were taken before any buffer joined the tree, and a net with buffers on it
# comes out later. A macro that lands more than 10 ps from the median moves to the net that suits
# the delay it showed from its feed's old arrival. The tree's levels lie about 45 ps apart, so a
# move can overshoot: no net is tried twice, and each macro ends on the best feed it was measured on.
proc move_feed {macro feed} {
    lassign [dict get $::macro_buffers $macro] buffer x y old_feed
    if {$feed eq $old_feed} return
    set input [$buffer findITerm A]
    $input disconnect
    $input connect $feed
    dict incr ::feed_count $old_feed -1
    dict incr ::feed_count $feed
    lassign [dict get $::tried $macro $feed] feed_arrival distance
    dict set ::macro_buffers $macro [list $buffer $x $y $feed $feed_arrival $distance]
}

set tried {}
dict for {macro hookup} $macro_buffers {
    lassign $hookup buffer x y feed feed_arrival distance
    dict set tried $macro $feed [list $feed_arrival $distance]
}
set offsets {}
foreach round {1 2 3} {
    estimate_parasitics -placement
    set median_arrival [register_median]
    dict for {macro hookup} $macro_buffers {
        lassign $hookup buffer x y feed feed_arrival distance
        set arrival [macro_arrival [dict get $macro_pins $macro]]
        dict set offsets $macro $feed [expr {abs($arrival - $median_arrival)}]
        if {$round == 3 || abs($arrival - $median_arrival) <= 10.0} continue
        lassign [macro_feed $x $y [expr {$arrival - $feed_arrival}]] new_feed new_arrival new_distance
        if {[dict exists $tried $macro $new_feed]} continue
        dict set tried $macro $new_feed [list $new_arrival $new_distance]
        move_feed $macro $new_feed
    }
}
dict for {macro measured} $offsets {
    set best [lindex [lsort -stride 2 -index 1 -real $measured] 0]
    move_feed $macro $best
}

set hookup_file [open $report_dir/cts_macro_clocks.txt w]
dict for {macro hookup} $macro_buffers {
    lassign $hookup buffer x y feed feed_arrival distance
    puts $hookup_file [format "%-52s %-16s %-28s %6.1f um" $macro [$buffer getName] [$feed getName] $distance]
}

# Scan chains by clock leaf
source $flow_dir/scan_order.tcl
restitch_by_clock_leaf $build_dir/scan_chains.txt

# Arrivals at the macros against the registers
estimate_parasitics -placement
puts $hookup_file [format "median register arrival at SS %.1f ps" [register_median]]
foreach pin $macro_clock_pins {
    puts $hookup_file [format "%-60s %-24s %6.1f ps" [get_full_name $pin] [[[sta::sta_to_db_pin $pin] getNet] getName] \
        [get_property $pin arrival_max_rise]]
}
close $hookup_file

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

# Clock-gate skew
# A clock gate's clock arrives ahead of its registers by the gate and its own subtree, so an enable
# from the H3 lookup has that much less than a cycle. In run x25a the occupancy array's row-group
# enables missed setup at SS by up to 47 ps after the tree, while the paths from their registers kept
# over 30 ps. Where an enable misses and the gated registers' own paths have room for it, a buffer at
# the gate's clock pin delays the gate and its registers by one step, for up to three rounds.
proc gate_registers {gate} {
    set registers {}
    set nets [get_nets -of_objects [get_pins -of_objects $gate -filter "direction == output"]]
    while {[llength $nets]} {
        set next {}
        foreach pin [get_pins -quiet -of_objects $nets -filter "direction == input"] {
            set cell [get_cells -of_objects $pin]
            if {[string match BUF* [get_property $cell ref_name]]} {
                lappend next {*}[get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
            } else {
                lappend registers $cell
            }
        }
        set nets $next
    }
    return $registers
}

proc worst_slack_from {cells} {
    set paths [find_timing_paths -from $cells -scenes ss -path_delay max -group_path_count 1]
    if {[llength $paths] == 0} {
        return 1e9
    }
    return [get_property [lindex $paths 0] slack]
}

set gate_step 25.0
set gate_margin 5.0
set gate_buffers 0
set gate_master [[ord::get_db] findMaster $clock_buffer]
for {set round 0} {$round < 3} {incr round} {
    set delayed {}
    foreach enable [get_pins -hierarchical */u_icg/ENA] {
        set slack [get_property $enable slack_max]
        if {![string is double -strict $slack] || $slack >= 0} continue
        set gate [get_cells -of_objects $enable]
        set registers [gate_registers $gate]
        if {[llength $registers] == 0 || [worst_slack_from $registers] < $gate_step + $gate_margin} continue
        lappend delayed [sta::sta_to_db_pin [get_pins -of_objects $gate -filter is_clock]]
    }
    if {[llength $delayed] == 0} break
    foreach iterm $delayed {
        set feed [$iterm getNet]
        set buffer [odb::dbInst_create $block $gate_master gate_clock_delay_$gate_buffers]
        lassign [[$iterm getInst] getLocation] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set net [odb::dbNet_create $block gate_clock_net_$gate_buffers]
        $net setSigType CLOCK
        $iterm disconnect
        [$buffer findITerm A] connect $feed
        [$buffer findITerm Y] connect $net
        $iterm connect $net
        incr gate_buffers
    }
    estimate_parasitics -placement
}
set gate_skew "clock-gate delay buffers: $gate_buffers"
puts $gate_skew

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
report_stage cts [list "leaf buffers moved to their registers: $moved_leaves" "clock balance: $balance" $gate_skew "hold buffers added: $hold_buffers"]
