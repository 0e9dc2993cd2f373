# Hand-off views of the timer slice at one corner (VIEW_CORNER: ss, tt or ff)

source [file join [file dirname [info script]] corners.tcl]
set corner $::env(VIEW_CORNER)
read_corners [list $corner]
read_db $build_dir/final.odb
set views_dir $build_dir/views
file mkdir $views_dir
set written_by "Written by flow/views.tcl (make views) from the routed database of the timer slice"

# Parasitics
# The platform has one set of extraction rules, so every corner's SPEF has the same values.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $views_dir/timer_slice_$corner.spef
read_spef $views_dir/timer_slice_$corner.spef

# Functional constraints
# The port drivers are held back while the timing model is written, because write_timing_model
# counts the driving cell into every arc. The SPEF is read again after the constraints, since a
# load set after it is timed wrongly until then.
rename set_driving_cell apply_driving_cell
set held_drivers {}
proc set_driving_cell {args} {
    lappend ::held_drivers $args
}
set ::clock_tree_built 1
read_sdc constraints/func.sdc
rename set_driving_cell ""
rename apply_driving_cell set_driving_cell
read_spef $views_dir/timer_slice_$corner.spef

# Timing model
set raw_model $views_dir/timer_slice_${corner}_raw.lib
write_timing_model -library_name timer_slice_$corner -cell_name timer_slice $raw_model

# Interfaces and their budgets, as in the functional constraints
# The uncertainties are those of constraints/clocks_ports.tcl.
set setup_uncertainty 35
set hold_uncertainty 10
set interfaces [list \
    "Arm and expiry ports" clk $engine_budget $engine_inputs $engine_outputs \
    "AXI4 manager" clk $host_budget $host_inputs $host_outputs \
    "AXI4-Lite" lite_clk $register_budget $register_inputs $register_outputs \
    "Resets" clk $engine_budget [get_ports rst_n] {} \
    "" lite_clk $register_budget [get_ports lite_rst_n] {} \
    "Scan ports" clk $scan_budget $scan_clk_inputs $scan_clk_outputs \
    "" lite_clk $scan_budget [get_ports {scan_in[7]}] [get_ports {scan_out[7]}]]
set port_budgets {}
foreach {title clock budget inputs outputs} $interfaces {
    foreach port $inputs {
        dict set port_budgets [get_full_name $port] [list $clock $budget]
    }
}

# Port figures
# write_timing_model leaves out the derates, and with no drivers it sees an ideal edge at every
# input. Its setup and hold values are replaced by the block's own at each input, measured as
# read and then with drivers on the data inputs. Its single clock-to-output arc is the latest
# path, nominal, and the top derates it like any cell. The early view takes the earliest path
# instead, measured without derates, for hold at the top.
proc reference_arrivals {} {
    sta::worst_slack_cmd max
    sta::worst_slack_cmd min
    set arrivals {}
    foreach clock {clk lite_clk} outside [list $::clk_outside $::lite_outside] {
        set pin [lindex $outside [expr {[lsearch $outside -reference_pin] + 1}]]
        dict set arrivals $clock [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
    }
    return $arrivals
}

# Slacks of each input and the delay from the port into its loads, which takes the driver when
# one is placed, by edge, latest then earliest
proc input_figures {} {
    set figures {}
    foreach port [get_ports -filter "direction == input"] {
        set values {}
        foreach side {max min} {
            foreach edge {rise fall} {
                lappend values [get_property $port slack_${side}_$edge]
            }
        }
        set pin [sta::get_port_pin $port]
        set loads {}
        set edges [[lindex [$pin vertices] 0] out_edge_iterator]
        while {[$edges has_next]} {
            lappend loads [[$edges next] to_pin]
        }
        $edges finish
        foreach side {max min} {
            foreach edge {rise fall} {
                set delays {}
                foreach load $loads {
                    lappend delays [expr {[get_property $load arrival_${side}_$edge] - [get_property $pin arrival_${side}_$edge]}]
                }
                if {[llength $delays]} {
                    lappend values [tcl::mathfunc::$side {*}$delays]
                } else {
                    lappend values none
                }
            }
        }
        dict set figures [get_full_name $port] $values
    }
    return $figures
}

# Latest and earliest arrival at each output by edge
proc output_figures {} {
    sta::worst_slack_cmd max
    sta::worst_slack_cmd min
    set figures {}
    foreach port [get_ports -filter "direction == output"] {
        set pin [sta::get_port_pin $port]
        dict set figures [get_full_name $port] [lmap property {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall} {
            get_property $pin $property
        }]
    }
    return $figures
}

set leakage_pw [expr {[lindex [sta::design_power [sta::cmd_scene]] 2] * 1e12}]
set as_read [dict create references [reference_arrivals] inputs [input_figures]]

set data_inputs [get_ports -filter {direction == input && name != clk && name != lite_clk} *]
foreach args $held_drivers {
    set_driving_cell {*}[lrange $args 0 end-1] $data_inputs
}
set with_drivers [dict create references [reference_arrivals] inputs [input_figures]]

set_timing_derate -early 1.0 -cell_delay
set_timing_derate -late 1.0 -cell_delay
set_timing_derate -early 1.0 -net_delay
set_timing_derate -late 1.0 -net_delay
set_timing_derate -early 1.0 -cell_delay $sram_cells
set_timing_derate -late 1.0 -cell_delay $sram_cells
set nominal [dict create outputs [output_figures]]

# Setup and hold by input and edge
# Each is taken from the block's own slack at sign-off conditions (derates, and the driver on the
# data input), less the driver's delay, which the top places itself. A budget counts from the
# reference register's arrival.
proc model_constraint {port clock edge check} {
    set side [expr {$check eq "setup" ? 0 : 1}]
    set column [expr {2 * $side + ($edge eq "fall")}]
    foreach state {as_read with_drivers} {
        set figures [dict get [set ::$state] inputs $port]
        set slack($state) [lindex $figures $column]
        set drive($state) [lindex $figures [expr {4 + $column}]]
        foreach value [list $slack($state) $drive($state)] {
            if {![string is double -strict $value] || abs($value) > 1e6} {
                error "views: $port has a $check arc to $clock in the model but no $edge figures"
            }
        }
    }
    set driver [expr {$drive(with_drivers) - $drive(as_read)}]
    set reference [lindex [dict get $::with_drivers references $clock] $side]
    lassign [dict get $::port_budgets $port] budget_clock budget
    if {$budget_clock ne $clock} {
        error "views: $port is budgeted on $budget_clock but has a $check arc to $clock"
    }
    if {$check eq "setup"} {
        set period [get_property [get_clocks $clock] period]
        return [expr {$period - $::setup_uncertainty - $budget - $reference - $driver - $slack(with_drivers)}]
    }
    return [expr {$reference - $::hold_uncertainty + $driver - $slack(with_drivers)}]
}

# Earliest less latest clock-to-output, nominal, by output and edge
proc early_shift {port edge} {
    set figures [dict get $::nominal outputs $port]
    set latest [lindex $figures [expr {$edge eq "fall"}]]
    set earliest [lindex $figures [expr {2 + ($edge eq "fall")}]]
    if {![string is double -strict $latest] || ![string is double -strict $earliest]} {
        error "views: $port has a clock-to-output arc in the model but no $edge arrival"
    }
    return [expr {$earliest - $latest}]
}

proc model_values {line value} {
    regexp {^(\s*values\(")([^"]+)("\);)$} $line -> head values tail
    return [format "%s%.5f%s" $head $value $tail]
}

proc shifted_values {line shift} {
    regexp {^(\s*values\(")([^"]+)("\);)$} $line -> head values tail
    set moved [lmap value [split $values ,] {format %.5f [expr {[string trim $value] + $shift}]}]
    return "$head[join $moved ,]$tail"
}

# Liberty views
# The tool writes the area without its semicolon and no leakage, so both are added here.
set input [open $raw_model]
set model [open $views_dir/timer_slice_$corner.lib w]
set early [open $views_dir/timer_slice_${corner}_early.lib w]
puts $model "/* $written_by at [string toupper $corner]; read with -max beside the early view */"
puts $early "/* $written_by at [string toupper $corner], earliest clock-to-output; read with -min */"
set pin ""
set related ""
set arc ""
set table ""
while {[gets $input line] >= 0} {
    set early_line $line
    if {[regexp {^(\s*)area : ([0-9.]+)\s*$} $line -> indent area]} {
        set line "${indent}area : $area;\n[format "%scell_leakage_power : %.1f;" $indent $leakage_pw]"
        set early_line $line
    } elseif {[regexp {^\s*library \(timer_slice_\w+\)} $line]} {
        set early_line "library (timer_slice_${corner}_early) \{"
    } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
        set arc ""
    } elseif {[regexp {related_pin : "(\w+)";} $line -> related]} {
    } elseif {[regexp {timing_type : (\w+);} $line -> arc]} {
    } elseif {[regexp {^\s*(\w+)\(} $line -> name] && $name ni {values index_1}} {
        set table $name
    } elseif {[string match *values(* $line]} {
        if {$arc in {setup_rising hold_rising} && $table in {rise_constraint fall_constraint}} {
            set line [model_values $line [model_constraint $pin $related [lindex [split $table _] 0] \
                [lindex [split $arc _] 0]]]
            set early_line $line
        } elseif {$arc eq "rising_edge" && $table in {cell_rise cell_fall}} {
            set early_line [shifted_values $line [early_shift $pin [lindex [split $table _] 1]]]
        }
    }
    puts $model $line
    puts $early $early_line
}
close $input
close $model
close $early
file delete $raw_model

# Constraints for the top
# Plain numbers, so that the top needs none of the block's scripts. The budgets count from the
# reference register's arrival at this corner, with the derates and without the drivers, which
# the top places on the data inputs only.
proc port_list {ports} {
    set names {}
    foreach port $ports {
        lappend names [get_full_name $port]
    }
    set names [lsort -dictionary $names]
    set buses {}
    foreach name $names {
        if {[regexp {^(.+)\[\d+\]$} $name -> bus]} {
            dict incr buses $bus
        }
    }
    set words {}
    foreach name $names {
        if {[regexp {^(.+)\[\d+\]$} $name -> bus] &&
            [dict get $buses $bus] == [llength [get_ports $bus\[*\]]]} {
            if {"$bus\[*\]" ni $words} {
                lappend words "$bus\[*\]"
            }
        } else {
            lappend words $name
        }
    }
    return "\[get_ports {[join $words]}\]"
}

proc port_budget {sdc clock budget inputs outputs} {
    lassign [dict get $::as_read references $clock] late early
    if {[llength $inputs]} {
        puts $sdc [format "set_input_delay -clock %s -max %.1f %s" $clock [expr {$budget + $late}] [port_list $inputs]]
        puts $sdc [format "set_input_delay -clock %s -min %.1f %s" $clock $early [port_list $inputs]]
    }
    if {[llength $outputs]} {
        puts $sdc [format "set_output_delay -clock %s -max %.1f %s" $clock [expr {$budget - $late}] [port_list $outputs]]
        puts $sdc [format "set_output_delay -clock %s -min %.1f %s" $clock [expr {-$early}] [port_list $outputs]]
    }
}

set sdc [open $views_dir/timer_slice_top_$corner.sdc w]
puts $sdc "# Functional constraints of the timer slice at [string toupper $corner] (ps, fF). $written_by."
puts $sdc ""
puts $sdc "# Clocks"
puts $sdc "# lite_clk is clk divided by two, and its rising edges fall on rising edges of clk."
puts $sdc "create_clock -name clk -period $clk_period \[get_ports clk\]"
puts $sdc "create_clock -name lite_clk -period $lite_period -waveform {0 [expr {$lite_period / 2}]} \[get_ports lite_clk\]"
puts $sdc "set_clock_uncertainty -setup $setup_uncertainty \[all_clocks\]"
puts $sdc "set_clock_uncertainty -hold $hold_uncertainty \[all_clocks\]"
puts $sdc "set_propagated_clock \[all_clocks\]"
puts $sdc ""
puts $sdc "# Functional mode"
puts $sdc "set_case_analysis 0 \[get_ports scan_en\]"
puts $sdc ""
puts $sdc "# Drivers and loads"
puts $sdc "# The clock pins are driven by the top's trees, which are balanced to the model's insertion delay."
puts $sdc "set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [port_list [get_ports -filter {direction == input && name != clk && name != lite_clk} *]]"
puts $sdc "set_load 10 \[all_outputs\]"
puts $sdc ""
puts $sdc "# Derates"
puts $sdc "# The model's setup and hold values hold the block's derates already. Its clock-to-output arcs"
puts $sdc "# are nominal, the latest in timer_slice_[set corner].lib and the earliest in the early view."
puts $sdc "set_timing_derate -early 0.95 -cell_delay"
puts $sdc "set_timing_derate -late 1.05 -cell_delay"
puts $sdc "set_timing_derate -early 0.95 -net_delay"
puts $sdc "set_timing_derate -late 1.05 -net_delay"
foreach {title clock budget inputs outputs} $interfaces {
    if {$title ne ""} {
        puts $sdc ""
        puts $sdc "# $title"
    }
    port_budget $sdc $clock $budget $inputs $outputs
}
close $sdc

# The abstract and the netlists do not depend on the corner and come from the typical session.
if {$corner eq "tt"} {

    # Abstract
    # With its occupied layers bloated, the abstract leaves out a strip along the south edge below the
    # first row and adds the implant layers. Its obstructions are replaced by the whole outline on M1 to
    # M9, the keep-out included, so the top routes nothing across the block and joins it
    # only at the edge pins and the M9 supply pins.
    set abstract $views_dir/timer_slice_raw.lef
    write_abstract_lef -bloat_occupied_layers $abstract
    set die [[ord::get_db_block] getDieArea]
    set outline [format "%.3f %.3f %.3f %.3f" [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
        [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
    set input [open $abstract]
    set output [open $views_dir/timer_slice.lef w]
    puts $output "# $written_by"
    set in_obstructions 0
    while {[gets $input line] >= 0} {
        if {[regexp {^\s*OBS\s*$} $line]} {
            set in_obstructions 1
            puts $output $line
            set top_level [[[ord::get_db_tech] findLayer M9] getRoutingLevel]
            foreach layer [[ord::get_db_tech] getLayers] {
                if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= $top_level} {
                    puts $output "    LAYER [$layer getName] ;"
                    puts $output "     RECT  $outline ;"
                }
            }
            continue
        }
        if {$in_obstructions && [regexp {^\s*END\s*$} $line]} {
            set in_obstructions 0
        }
        if {!$in_obstructions} {
            puts $output $line
        }
    }
    close $input
    close $output
    file delete $abstract

    # Netlists
    # One without fillers and taps for simulation and timing, and one with every cell and the supply
    # connections for LVS at the top.
    set physical_masters {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
                lappend physical_masters [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical_masters $views_dir/timer_slice.v
    write_verilog -include_pwr_gnd $views_dir/timer_slice_pg.v
}
