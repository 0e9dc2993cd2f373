# Session setup for the flow's own stages

set flow_dir [file dirname [file normalize [info script]]]
set build_dir $::env(FLOW_BUILD)
set platform_dir $::env(FLOW_PLATFORM)

# Slow-corner libraries
source $platform_dir/liberty_suppressions.tcl
foreach vt {LVT SLVT} {
    foreach lib [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*]] {
        read_liberty $lib
    }
}
read_liberty $platform_dir/lib/NLDM/fakeregfile_128x64.lib
read_liberty $platform_dir/lib/NLDM/fakeram_256x64.lib

# Cells kept from repair: the platform's list against congestion, and the flop without a scan twin
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_*}

# Reads the functional constraints with scan_en free, and stops on any warning, so that a name that
# matches nothing fails the stage.
proc read_constraints {} {
    set ::scan_en_free 1
    utl::teeStringBegin
    read_sdc constraints/func.sdc
    set messages [utl::teeStringEnd]
    if {[regexp -line {^.*(WARNING|ERROR|Warning|Error).*$} $messages line]} {
        error "constraints: $line"
    }
    source $::platform_dir/setRC.tcl

    # M8 and M9 have no resistance in the platform, so the grid checks get the extraction rules' values.
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
}

# Stops on anything that check_setup reports, unconstrained endpoints first among them.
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
    set block [ord::get_db_block]
    set open 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL"} {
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
