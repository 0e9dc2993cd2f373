# Fill, final database, netlist and layout picture of the timer slice

source [file join [file dirname [info script]] corners.tcl]
read_corners {ss ff}
read_db $build_dir/eco.odb
set ::clock_tree_built 1
read_constraints

set block [ord::get_db_block]
set_dont_use $dont_use_cells

read_lef -library $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef
source $flow_dir/rvt.tcl
read_rvt_corners {ss ff}

source $flow_dir/net_names.tcl
set renamed [rename_scan_enable_nets]
puts "finish: $renamed scan-enable nets renamed"

# Threshold swaps on the routed block
# A low-threshold cell on a path short of the setup target at SS takes its super-low twin, which has
# the same outline and pins, so the wires stay as routed (the resizer's own swaps removed the wires
# of 121 nets in run r18, so it is not used). Latches, hold buffers and the cells of the clock
# trees keep their threshold, and so do clock gates, save one whose enable ends such a path. After
# each round, a swapped cell on a hold path under the hold floor at FF or SS takes its old master
# back. The target leaves room for sign-off's own extraction, which read 3 ps above the flow in run
# r15.
#
# Extraction rewrites every wire of the database in order and drops the router's patches (run r18:
# 61,000 stacked vias lost their M2 patch, and sign-off's DRC and routing checks failed), so the ECO's
# database is extracted in a session of its own and this one is never extracted before it is saved.
exec openroad -exit -no_init -no_splash -threads $::env(THREADS) -log $build_dir/logs/finish_parasitics.log \
    $flow_dir/finish_parasitics.tcl >@ stdout 2>@ stderr
foreach corner {ss ff} {
    read_spef -corner $corner $build_dir/finish_before.spef
}
set swap_target 8.0
set hold_floor 5.0
set db [ord::get_db]

# Returns the instance of a path pin that may take a faster threshold, or NULL.
proc path_inst {pin} {
    return [sta::sta_to_db_inst [$pin instance]]
}

proc swap_candidate {pin path} {
    set inst [path_inst $pin]
    if {$inst eq "NULL"} {
        return NULL
    }
    set master [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_L $master]} {
        return NULL
    }
    # A clock gate whose enable ends the path takes the faster threshold, for its shorter setup
    if {[string match ICG* $master]} {
        if {[get_full_name $pin] eq [get_full_name [$path pin]]} {
            return $inst
        }
        return NULL
    }
    if {[regexp {^(DHL|DLL|HB)} $master]} {
        return NULL
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return NULL
        }
    }
    return $inst
}

# Gives each cell of this round's swaps that lies on one of the paths its old master back, and
# returns the cells still swapped and the count given back.
proc revert_on_paths {ends round_swaps old_masters} {
    set reverted 0
    foreach end $ends {
        foreach pin [[$end path] pins] {
            set inst [path_inst $pin]
            if {$inst eq "NULL" || $inst ni $round_swaps} continue
            $inst swapMaster [[ord::get_db] findMaster [dict get $old_masters [$inst getName]]]
            set round_swaps [lsearch -all -inline -not -exact $round_swaps $inst]
            incr reverted
        }
    }
    return [list $round_swaps $reverted]
}

proc worst_ps {scene min_max} {
    return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $min_max]]
}

set swapped [dict create]
set reverted 0
for {set round 1} {$round <= 30} {incr round} {
    set ends [find_timing_paths -path_delay max -scenes ss -group_path_count 5000 -endpoint_path_count 10 \
        -slack_max $swap_target]
    set round_swaps {}
    foreach end $ends {
        foreach pin [[$end path] pins] {
            set inst [swap_candidate $pin [$end path]]
            if {$inst eq "NULL" || [dict exists $swapped [$inst getName]]} continue
            set old [[$inst getMaster] getName]
            set new [$db findMaster [regsub {_L$} $old _SL]]
            if {$new eq "NULL"} continue
            $inst swapMaster $new
            dict set swapped [$inst getName] $old
            lappend round_swaps $inst
        }
    }
    if {![llength $round_swaps]} break
    # Hold: swapped cells on hold paths below the floor go back
    foreach scene {ff ss} {
        set ends [find_timing_paths -path_delay min -scenes $scene -group_path_count 5000 -endpoint_path_count 3 \
            -slack_max $hold_floor]
        lassign [revert_on_paths $ends $round_swaps $swapped] round_swaps count
        incr reverted $count
    }
    puts [format "finish: swap round %d: %d cells to SLVT, setup at SS %.1f ps, hold at FF %.1f ps, at SS %.1f ps" \
        $round [llength $round_swaps] [worst_ps ss max] [worst_ps ff min] [worst_ps ss min]]
}
set swap_note [format "threshold swaps: %d cells to SLVT (%d taken back for hold), setup at SS %.1f ps before extraction" \
    [expr {[dict size $swapped] - $reverted}] $reverted [worst_ps ss max]]
puts "finish: $swap_note"

# Hold swaps on the routed block
# The ECO's route moves hold at FF by up to 10 ps from what its repair saw on the routed database
# (run r26: a scanner queue entry went from 11.5 to 4.5 ps, mostly by the rerouted clock nets), and
# a top that times the block flat reads its hold a few ps worse again. So on a path under the hold
# target at FF or SS, the driver nearest the endpoint takes its next slower twin (SLVT to LVT, LVT
# to RVT), which keeps every wire. A swap goes back when a setup path under the swap target at SS
# runs through the cell.
set hold_target 12.0
set slower {_SL _L _L _R}
set hold_swapped [dict create]
set hold_reverted 0
set hold_before [format "hold at FF %.1f ps, at SS %.1f ps" [worst_ps ff min] [worst_ps ss min]]
for {set round 1} {$round <= 20} {incr round} {
    set round_swaps {}
    foreach scene {ff ss} {
        foreach end [find_timing_paths -path_delay min -scenes $scene -group_path_count 5000 -endpoint_path_count 1 \
                -slack_max $hold_target] {
            # A path's pins run from the endpoint back to the clock source, so the data path ends at
            # the launching register's clock pin.
            foreach pin [[$end path] pins] {
                if {[get_property $pin is_clock]} break
                if {[get_property $pin direction] ne "output"} continue
                set inst [path_inst $pin]
                if {$inst eq "NULL" || [dict exists $hold_swapped [$inst getName]]} continue
                set old [[$inst getMaster] getName]
                if {[regexp {^(ICG|DHL|DLL)} $old] || ![regexp {^(.*)(_SL|_L)$} $old -> base flavour]} continue
                set new [$db findMaster $base[string map $slower $flavour]]
                if {$new eq "NULL"} continue
                $inst swapMaster $new
                dict set hold_swapped [$inst getName] $old
                lappend round_swaps $inst
                break
            }
        }
    }
    if {![llength $round_swaps]} break
    set ends [find_timing_paths -path_delay max -scenes ss -group_path_count 5000 -endpoint_path_count 3 \
        -slack_max $swap_target]
    lassign [revert_on_paths $ends $round_swaps $hold_swapped] round_swaps count
    incr hold_reverted $count
    puts [format "finish: hold round %d: %d cells slower, setup at SS %.1f ps, hold at FF %.1f ps, at SS %.1f ps" \
        $round [llength $round_swaps] [worst_ps ss max] [worst_ps ff min] [worst_ps ss min]]
}
set hold_note [format "hold swaps: %d cells to a slower threshold (%d taken back for setup), %s before and at FF %.1f ps, at SS %.1f ps after, before extraction" \
    [expr {[dict size $hold_swapped] - $hold_reverted}] $hold_reverted $hold_before [worst_ps ff min] [worst_ps ss min]]
puts "finish: $hold_note"

# Fill
# Every gap in the rows gets a filler of the threshold beside it. Decap cells are left out, because
# their M1 can come too close to routed wires.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL \
    FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
check_placement -verbose

# Final database
global_connect
check_supplies
# Every signal net with two pins or more keeps its wire
set unrouted 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
        incr unrouted
    }
}
if {$unrouted} {
    error "finish: $unrouted nets have no wire"
}

write_db $build_dir/final.odb
write_def $build_dir/final.def

# Netlist
# Fillers and taps have no function and stay out of the netlist.
set physical_masters {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
            lappend physical_masters [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_masters $build_dir/final.v

# Reports
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
foreach corner {ss ff} {
    read_spef -corner $corner $build_dir/final.spef
}
report_stage final [list "scan-enable nets renamed: $renamed" $swap_note $hold_note]

# Layout picture
# Only the clock nets' wires are drawn, so that the macros, the cells, the tree and the keep-out stay
# readable, and the width shrinks until the picture is under 200 KB.
set picture $build_dir/final.png
foreach width {640 480 360 280} {
    gui::show "
        gui::set_display_controls * visible false
        gui::set_display_controls Layers/* visible true
        gui::set_display_controls Instances/* visible true
        gui::set_display_controls {Instances/Physical/*} visible false
        gui::set_display_controls {Shape Types/*} visible true
        gui::set_display_controls Nets/* visible false
        gui::set_display_controls Nets/Clock visible true
        gui::set_display_controls Blockages/* visible true
        gui::set_display_controls {Misc/Detailed view} visible true
        save_image -width $width $picture
    " false
    if {[file size $picture] < 200000} break
}
