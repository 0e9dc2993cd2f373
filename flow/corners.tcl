# Session setup for the stages after placement, timed at one corner or several

set flow_dir [file dirname [file normalize [info script]]]
set build_dir $::env(FLOW_BUILD)
set platform_dir $::env(FLOW_PLATFORM)
set report_dir $build_dir/reports
file mkdir $report_dir
source $flow_dir/scan_enable.tcl

# Cells kept from repair, as in placement
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_*}

# Reads the cell libraries of each named corner (ss, tt, ff). The macros have only a typical view,
# which every corner reads. A single corner is read without define_corners, so that its views carry
# no other corner's delays.
proc read_corners {corners} {
    source $::platform_dir/liberty_suppressions.tcl
    if {[llength $corners] > 1} {
        define_corners {*}$corners
        suppress_message STA 1140
    }
    foreach corner $corners {
        set process [string toupper $corner]
        set libs {}
        foreach vt {LVT SLVT} {
            lappend libs {*}[lsort [glob $::platform_dir/lib/NLDM/asap7sc7p5t_*_${vt}_${process}_nldm_2*.lib*]]
        }
        lappend libs $::platform_dir/lib/NLDM/fakeregfile_128x64.lib $::platform_dir/lib/NLDM/fakeram_256x64.lib
        foreach lib $libs {
            if {[llength $corners] > 1} {
                read_liberty -corner $corner $lib
            } else {
                read_liberty $lib
            }
        }
    }
}

# Reads a mode's constraints and stops on any warning, so that a name that matches nothing fails the
# stage. In the flow scan_en stays free, so that repair sees the shift paths.
proc read_constraints {{mode func}} {
    set ::scan_en_free 1
    utl::teeStringBegin
    read_sdc constraints/$mode.sdc
    set messages [utl::teeStringEnd]
    if {[regexp -line {^.*(WARNING|ERROR|Warning|Error).*$} $messages line]} {
        error "constraints: $line"
    }

    # The mode's multicycle on scan_en counts lite_clk cycles at a lite_clk register, which puts its
    # hold edge 8.9 ns late. We bound those paths in lite_clk cycles instead, four for setup (8.9 ns,
    # inside the 10 ns shift period) and hold on the launch edge.
    set_multicycle_path -setup 4 -from [get_ports scan_en] -to [get_clocks lite_clk]
    set_multicycle_path -hold -end 3 -from [get_ports scan_en] -to [get_clocks lite_clk]

    source $::platform_dir/setRC.tcl
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

    # The platform's clock wire (51 ohm/um) is far above M5, where the trunks run (19 ohm/um).
    set_wire_rc -clock -layer M5
}

# Stops on anything that check_setup reports.
proc check_constraints {} {
    utl::teeStringBegin
    check_setup -verbose
    set messages [string trim [utl::teeStringEnd]]
    if {$messages ne ""} {
        error "check_setup: [lindex [split $messages \n] 0]"
    }
}

# Stops unless every supply pin is on its net and each net reaches the grid.
proc check_supplies {args} {
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
                incr open
            }
        }
    }
    if {$open} {
        error "supplies: $open supply pins are unconnected"
    }
    foreach net {VDD VSS} {
        check_power_grid -net $net {*}$args
    }
}

# Returns what a report command prints.
proc capture {args} {
    utl::teeStringBegin
    uplevel 1 $args
    return [utl::teeStringEnd]
}

# Writes a stage's paths, clocks and summary into the report folder. Notes are extra summary lines.
proc report_stage {stage {notes {}}} {
    set prefix $::report_dir/$stage
    foreach corner {ss ff} {
        report_checks -scenes $corner -path_delay max -group_path_count 5 -format full_clock_expanded \
            -fields {slew cap fanout} -digits 1 > ${prefix}_setup_$corner.txt
        report_checks -scenes $corner -path_delay min -group_path_count 5 -format full_clock_expanded \
            -fields {slew cap fanout} -digits 1 > ${prefix}_hold_$corner.txt
    }
    report_checks -scenes ss -path_delay max -group_path_count 500 -format end -digits 1 > ${prefix}_setup_endpoints.txt
    report_checks -scenes ff -path_delay min -group_path_count 500 -format end -digits 1 > ${prefix}_hold_endpoints.txt

    set lines [list "stage: $stage"]
    set ss [sta::find_scene ss]
    set ff [sta::find_scene ff]
    lappend lines [format "setup WNS at SS (func): %.1f ps" [sta::time_sta_ui [sta::worst_slack_scene $ss max]]]
    lappend lines [format "setup TNS at SS (func): %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $ss max]]]
    lappend lines [format "setup WNS at FF (func): %.1f ps" [sta::time_sta_ui [sta::worst_slack_scene $ff max]]]
    lappend lines [format "hold worst at FF (func): %.1f ps, TNS %.1f ps" [sta::time_sta_ui [sta::worst_slack_scene $ff min]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $ff min]]]
    lappend lines [format "hold worst at SS (func): %.1f ps, TNS %.1f ps" [sta::time_sta_ui [sta::worst_slack_scene $ss min]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $ss min]]]
    lappend lines "violating endpoints: setup [sta::endpoint_violation_count max], hold [sta::endpoint_violation_count min]"

    # Sign-off holds register clock pins to 60 ps of slew at the typical corner, which the flow does
    # not load. The slow corner reads about 8% more on the same pins (run r15), so 55 ps at SS stands in.
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        set worst_clock_slew 0.0
        set clock_slew_over 0
        foreach pin [all_registers -clock_pins] {
            if {[get_property [get_cells -of_objects $pin] is_memory]} continue
            set slew [get_property $pin slew_max]
            if {$slew > $worst_clock_slew} {
                set worst_clock_slew $slew
            }
            if {$slew > 55.0} {
                incr clock_slew_over
            }
        }
        lappend lines [format "register clock pin slew at SS: worst %.1f ps, %d pins over 55 ps" $worst_clock_slew $clock_slew_over]
    }
    lappend lines [report_scan_enable_slew]
    set slew_report [capture report_check_types -max_slew -violators]
    lappend lines "pins over their slew limit at SS or FF: [regexp -all {\(VIOLATED\)} $slew_report]"

    # Clock latency is counted at register and macro clock pins, and skew is its spread there.
    set clock_file [open ${prefix}_clocks.txt w]
    foreach corner {ss ff} {
        foreach clock {clk lite_clk} {
            set text [capture report_clock_latency -clocks $clock -scenes $corner -digits 1]
            puts $clock_file "$corner:\n$text"
            if {[regexp -line {^\s*(\S+)\s+(\S+) latency$} $text -> earliest latest] &&
                [regexp -line {^\s*(\S+) skew$} $text -> skew]} {
                lappend lines "clock $clock at [string toupper $corner]: latency $earliest to $latest ps, skew $skew ps"
            }
        }
        puts $clock_file [capture report_clock_skew -setup -scenes $corner -digits 1]
    }
    close $clock_file

    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
    set placed_area 0.0
    set cells 0
    set taps 0
    set fill 0
    set slvt 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[regexp {^(FILLER|DECAP)} $name]} {
            incr fill
            continue
        }
        set placed_area [expr {$placed_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        if {[$master isBlock]} continue
        if {[string match TAPCELL* $name]} {
            incr taps
            continue
        }
        incr cells
        if {[string match *_SL $name]} {
            incr slvt
        }
    }
    lappend lines [format "utilization (cells, taps and macros over the core): %.1f%%" [expr {100.0 * $placed_area / $core_area}]]
    lappend lines "cells: $cells, taps and end caps: $taps, fill and decap: $fill"
    lappend lines [format "SLVT share: %.1f%% of %d cells" [expr {100.0 * $slvt / $cells}] $cells]
    lappend lines {*}$notes

    set summary [open ${prefix}_summary.txt w]
    puts $summary [join $lines \n]
    close $summary
    puts [join $lines \n]
}
