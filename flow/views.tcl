# Hand-off views of the timer slice at one corner (VIEW_CORNER: ss, tt or ff)

source [file join [file dirname [info script]] corners.tcl]
set corner $::env(VIEW_CORNER)
read_corners [list $corner]
source $flow_dir/rvt.tcl
read_rvt_corners [list $corner]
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

# write_timing_model leaves the output nets timed about 1.4 ps early at SS, as after a new load, so
# the SPEF is read once more before the block's own figures are taken.
read_spef $views_dir/timer_slice_$corner.spef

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
    foreach port [concat $inputs $outputs] {
        dict set port_budgets [get_full_name $port] [list $clock $budget]
    }
}

# Port figures
# write_timing_model leaves out the derates, and with no drivers it sees an ideal edge at every
# input, the clock pins included. Its setup and hold values and its clock-to-output arcs are
# therefore replaced by the block's own at each port, measured at sign-off conditions.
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

# Slacks of each port by edge, latest then earliest
proc port_slacks {} {
    set figures {}
    foreach port [get_ports *] {
        dict set figures [get_full_name $port] [lmap property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
            get_property $port $property
        }]
    }
    return $figures
}

set leakage_pw [expr {[lindex [sta::design_power [sta::cmd_scene]] 2] * 1e12}]
set references [reference_arrivals]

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
    lassign [dict get $::references $clock] late early
    if {[llength $inputs]} {
        puts $sdc [format "set_input_delay -clock %s -max %.1f %s" $clock [expr {$budget + $late}] [port_list $inputs]]
        puts $sdc [format "set_input_delay -clock %s -min %.1f %s" $clock $early [port_list $inputs]]
    }
    if {[llength $outputs]} {
        puts $sdc [format "set_output_delay -clock %s -max %.1f %s" $clock [expr {$budget - $late}] [port_list $outputs]]
        puts $sdc [format "set_output_delay -clock %s -min %.1f %s" $clock [expr {-$early}] [port_list $outputs]]
    }
}

if {[llength $held_drivers] != 1} {
    error "views: the constraints place [llength $held_drivers] driving cells, and the top constraints give one"
}
set top_driver [lrange [lindex $held_drivers 0] 0 end-1]
set data_inputs [get_ports -filter {direction == input && name != clk && name != lite_clk} *]
set top_sdc $views_dir/timer_slice_top_$corner.sdc
set sdc [open $top_sdc w]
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
puts $sdc "set_driving_cell $top_driver [port_list $data_inputs]"
puts $sdc "set_load 10 \[all_outputs\]"
puts $sdc ""
puts $sdc "# Derates"
puts $sdc "# The model's setup and hold values hold the block's derates already. Its clock-to-output arcs"
puts $sdc "# are nominal, the latest in timer_slice_[set corner].lib and the earliest in the early view."
set early_derate 0.95
set late_derate 1.05
puts $sdc "set_timing_derate -early $early_derate -cell_delay"
puts $sdc "set_timing_derate -late $late_derate -cell_delay"
puts $sdc "set_timing_derate -early $early_derate -net_delay"
puts $sdc "set_timing_derate -late $late_derate -net_delay"
foreach {title clock budget inputs outputs} $interfaces {
    if {$title ne ""} {
        puts $sdc ""
        puts $sdc "# $title"
    }
    port_budget $sdc $clock $budget $inputs $outputs
}
close $sdc

# Figures of the raw model in the top
# The top's driver sees the model's pin capacitance as one lump, where the block's driver sees the
# extracted net, so its delay differs from the block's by up to 5 ps at SS. The setup and hold
# values are therefore counted from the arrival that sta gives at each pin of the raw model in a
# one-instance top under these constraints, and the top then reproduces the block's slack. The
# slacks at the top's outputs are taken there too, for the clock-to-output arcs.
set ports {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$direction ni {input output}} continue
    if {[regexp {^(.+)\[(\d+)\]$} $name -> bus bit]} {
        if {![dict exists $ports $bus] || $bit > [lindex [dict get $ports $bus] 1]} {
            dict set ports $bus [list $direction $bit]
        }
    } else {
        dict set ports $name [list $direction ""]
    }
}
set netlist $views_dir/timer_slice_top_$corner.v
set output [open $netlist w]
puts $output "module timer_slice_top ([join [dict keys $ports] {, }]);"
dict for {name shape} $ports {
    lassign $shape direction high
    puts $output [expr {$high eq "" ? "  $direction $name;" : "  $direction \[$high:0\] $name;"}]
}
puts $output "  timer_slice u_block ([join [lmap name [dict keys $ports] {string cat . $name ( $name )}] {, }]);"
puts $output "endmodule"
close $output

set driver_libs [glob -nocomplain $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_LVT_[string toupper $corner]_nldm_2*.lib*]
if {[llength $driver_libs] != 1} {
    error "views: no single INVBUF library at [string toupper $corner]: $driver_libs"
}
set pin_figures $views_dir/pin_figures_$corner.txt
set script $views_dir/pin_figures_$corner.tcl
set output [open $script w]
puts $output "read_liberty [lindex $driver_libs 0]"
puts $output "read_liberty $raw_model"
puts $output "read_verilog $netlist"
puts $output "link_design timer_slice_top"
puts $output "read_sdc $top_sdc"
puts $output {
# Arrivals are read only once timing is up to date, since sta crashes on them before.
sta::worst_slack_cmd max
sta::worst_slack_cmd min}
puts $output "set output \[open $pin_figures w\]"
puts $output {foreach pin [get_pins -filter {direction == input} u_block/*] {
    set arrivals [lmap property {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall} {
        get_property $pin $property
    }]
    puts $output "arrival [string range [get_full_name $pin] 8 end] $arrivals"
}
foreach port [get_ports -filter {direction == output}] {
    set slacks [lmap property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
        get_property $port $property
    }]
    puts $output "slack [get_full_name $port] $slacks"
}
close $output
exit}
close $output
file delete $pin_figures
exec sta -no_init -no_splash -threads 1 $script > $views_dir/pin_figures_$corner.log 2>@1
set input [open $views_dir/pin_figures_$corner.log]
set messages [read $input]
close $input
if {[regexp -line {^(Error|Warning).*$} $messages line]} {
    error "views: sta on the raw model: $line"
}
set top_figures {arrival {} slack {}}
set input [open $pin_figures]
while {[gets $input line] >= 0} {
    dict set top_figures [lindex $line 0] [lindex $line 1] [lrange $line 2 end]
}
close $input
set arrivals [dict get $top_figures arrival]
set top_slacks [dict get $top_figures slack]
foreach file [list $netlist $script $pin_figures $views_dir/pin_figures_$corner.log] {
    file delete $file
}

# Clock crossing
# The model has port arcs only, so the paths between clk and lite_clk are reported beside it, with
# the skew between the two clock pins that they leave to the top. The skew is counted at the pins,
# so it comes from the paths with the clock pins ideal and the data inputs driven, as in the top
# constraints. A lite_clk edge that comes later at its pin adds to the setup slack of paths from clk
# to lite_clk and takes from their hold slack, and does the reverse for paths from lite_clk to clk.
proc crossing_paths {} {
    set worst {}
    foreach {from to} {clk lite_clk lite_clk clk} {
        foreach delay {max min} {
            set found ""
            foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay \
                -group_path_count 100 -endpoint_path_count 1 -sort_by_slack] {
                set slack [get_property $path slack]
                if {$found eq "" || $slack < [lindex $found 0]} {
                    set found [list $slack [get_full_name [get_property $path startpoint]] \
                        [get_full_name [get_property $path endpoint]]]
                }
            }
            if {$found eq "" || ![string is double -strict [lindex $found 0]] || abs([lindex $found 0]) > 1e6} {
                error "views: no constrained $delay path from $from to $to"
            }
            dict set worst $from $to $delay $found
        }
    }
    return $worst
}

set_driving_cell {*}$top_driver $data_inputs
set crossing_top [crossing_paths]

# Sign-off conditions
# The drivers go back where the constraints put them, the clock pins included. Sign-off places them
# before it picks the register nearest the mean arrival, which can then be another one than here,
# so each port's slacks are moved by the difference between the two registers' arrivals.
foreach args $held_drivers {
    set_driving_cell {*}$args
}
set signoff [port_slacks]

# An input that also reaches registers of the other clock (rst_n, whose pin feeds the register port's
# readies) gets an arc to each clock in the model, so its slacks are taken per capture clock.
proc clock_slacks {port clock} {
    set figures {}
    foreach delay {max max min min} edge {rise fall rise fall} {
        set paths [find_timing_paths -${edge}_from [get_ports $port] -to [get_clocks $clock] -path_delay $delay]
        lappend figures [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
    }
    return $figures
}

set clock_signoff {}
dict for {port budget} $port_budgets {
    set other [expr {[lindex $budget 0] eq "clk" ? "lite_clk" : "clk"}]
    if {[get_property [get_ports $port] direction] ne "input" ||
        ![llength [find_timing_paths -from [get_ports $port] -to [get_clocks $other] -path_delay max]]} {
        continue
    }
    foreach clock {clk lite_clk} {
        dict set clock_signoff $port $clock [clock_slacks $port $clock]
    }
    puts "views: $port reaches registers of clk and lite_clk, and its model has an arc to each"
}

set reference_moves {}
foreach clock {clk lite_clk} outside [list $clk_outside $lite_outside] {
    set here [lindex $outside end]
    set there [lindex [at_mean_arrival $clock] end]
    sta::worst_slack_cmd max
    sta::worst_slack_cmd min
    set moves [lmap side {max min} {
        expr {[get_property $there arrival_${side}_rise] - [get_property $here arrival_${side}_rise]}
    }]
    dict set reference_moves $clock $moves
    puts [format "views: %s counts from %s here and from %s at sign-off (%+.2f ps late, %+.2f ps early)" \
        $clock [get_full_name $here] [get_full_name $there] {*}$moves]
}

set crossing_signoff [crossing_paths]
set later [expr {min([lindex [dict get $crossing_top clk lite_clk min] 0], [lindex [dict get $crossing_top lite_clk clk max] 0])}]
set earlier [expr {min([lindex [dict get $crossing_top clk lite_clk max] 0], [lindex [dict get $crossing_top lite_clk clk min] 0])}]
set report [open $views_dir/clock_crossing_$corner.txt w]
puts $report "# Paths between clk and lite_clk at [string toupper $corner] (ps), with extracted parasitics and derates.\
    $written_by."
puts $report "# Top: clock pins ideal and data inputs driven, as in the top constraints. Sign-off: every input\
    driven, the clock pins included."
puts $report ""
puts $report [format "%-18s %-6s %8s %9s  %s" Paths Check Top Sign-off "Worst path at the top"]
foreach {from to} {clk lite_clk lite_clk clk} {
    foreach delay {max min} check {setup hold} {
        lassign [dict get $crossing_top $from $to $delay] slack start end
        puts $report [format "%-18s %-6s %8.1f %9.1f  %s to %s" "$from to $to" $check $slack \
            [lindex [dict get $crossing_signoff $from $to $delay] 0] $start $end]
    }
}
puts $report ""
puts $report "# Skew that the top may leave between the clock pins, from the top column"
puts $report [format "lite_clk later than clk:   %.1f ps (hold of clk to lite_clk, setup of lite_clk to clk)" $later]
puts $report [format "lite_clk earlier than clk: %.1f ps (setup of clk to lite_clk, hold of lite_clk to clk)" $earlier]
close $report
puts [format "views: the clock pins may be skewed by %.1f ps with lite_clk later and %.1f ps with it earlier" \
    $later $earlier]

# Setup and hold by input and edge
# Each is the block's slack at sign-off conditions moved to the model's pin, against the arrival
# there in the top.
proc model_constraint {port clock edge check} {
    set column [expr {2 * ($check eq "hold") + ($edge eq "fall")}]
    if {![dict exists $::arrivals $port]} {
        error "views: $port has a $check arc to $clock in the model but no arrival in the top"
    }
    lassign [dict get $::port_budgets $port] budget_clock budget
    if {[dict exists $::clock_signoff $port $clock]} {
        set slack [lindex [dict get $::clock_signoff $port $clock] $column]
    } elseif {$budget_clock eq $clock} {
        set slack [lindex [dict get $::signoff $port] $column]
    } else {
        error "views: $port is budgeted on $budget_clock but has a $check arc to $clock"
    }
    set arrival [lindex [dict get $::arrivals $port] $column]
    foreach value [list $slack $arrival] {
        if {![string is double -strict $value] || abs($value) > 1e6} {
            error "views: $port has a $check arc to $clock in the model but no $edge figures"
        }
    }
    # The input delay counts from the budget clock's reference, on an arc to the other clock too.
    lassign [dict get $::reference_moves $budget_clock] late_move early_move
    if {$check eq "setup"} {
        # lite_clk rises on every second rising edge of clk, so a path between them has one core period
        set period [expr {min([get_property [get_clocks $clock] period], [get_property [get_clocks $budget_clock] period])}]
        return [expr {$period - $::setup_uncertainty - $arrival - ($slack - $late_move)}]
    }
    return [expr {$arrival - $::hold_uncertainty - ($slack + $early_move)}]
}

# Clock-to-output shift by output, edge and view
# The raw arcs start at an ideal clock edge, where sign-off drives the clock pins, which delays the
# launching registers more than the reference register, and the top reads the tables between load
# points. Each table is moved at every load by the difference between the top's slack on the raw
# model and the block's at sign-off conditions, over the top's derate, so the arcs stay nominal and
# the top reproduces the block's slack at its 10 fF.
proc arc_shift {port edge check} {
    set column [expr {2 * ($check eq "hold") + ($edge eq "fall")}]
    if {![dict exists $::top_slacks $port] || ![dict exists $::port_budgets $port]} {
        error "views: $port has a clock-to-output arc in the model but no budget or no slack in the top"
    }
    set slack [lindex [dict get $::signoff $port] $column]
    set top_slack [lindex [dict get $::top_slacks $port] $column]
    foreach value [list $slack $top_slack] {
        if {![string is double -strict $value] || abs($value) > 1e6} {
            error "views: $port has a clock-to-output arc in the model but no $edge $check slack"
        }
    }
    lassign [dict get $::reference_moves [lindex [dict get $::port_budgets $port] 0]] late_move early_move
    if {$check eq "setup"} {
        return [expr {($top_slack - ($slack + $late_move)) / $::late_derate}]
    }
    return [expr {($slack - $early_move - $top_slack) / $::early_derate}]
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
            set edge [lindex [split $table _] 1]
            set early_line [shifted_values $line [arc_shift $pin $edge hold]]
            set line [shifted_values $line [arc_shift $pin $edge setup]]
        }
    }
    puts $model $line
    puts $early $early_line
}
close $input
close $model
close $early
file delete $raw_model

# The abstract and the netlists do not depend on the corner and come from the typical session.
if {$corner eq "tt"} {

    # Abstract
    # With its occupied layers bloated, the abstract leaves out a strip along the south edge below the
    # first row and adds the implant layers. Its obstructions are replaced by the whole outline on M1 to
    # M8, so the top routes nothing across the block, less two kinds of opening. Each signal pin is cut
    # out of the obstruction on its own layer, and the cut-out reaches the outline, so the top's wire can
    # come in from outside. The monitor's keep-out is left open on M1 to M7 for the top's monitor, and
    # M8 stays closed over it, since the block's mesh crosses it there. On M9 the supply pins stay open
    # for the top's mesh, and only M9 metal outside them is obstructed (none in the current grid).
    set abstract $views_dir/timer_slice_raw.lef
    write_abstract_lef -bloat_occupied_layers $abstract
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set outline [format "%.3f %.3f %.3f %.3f" [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
        [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
    set supply_layer [[ord::get_db_tech] findLayer M9]

    # M9 metal outside the supply pins
    # Signals are routed on M2 to M7 only, which the abstract check confirms in the DEF.
    set pin_boxes {}
    foreach term [$block getBTerms] {
        foreach pin [$term getBPins] {
            foreach box [$pin getBoxes] {
                if {[$box getTechLayer] eq $supply_layer} {
                    lappend pin_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }
    set supply_obstructions {}
    foreach net [$block getNets] {
        foreach special [$net getSWires] {
            foreach box [$special getWires] {
                if {[$box isVia]} {
                    set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
                    if {[$via getTopLayer] ne $supply_layer} continue
                } elseif {[$box getTechLayer] ne $supply_layer} {
                    continue
                }
                set inside 0
                foreach pin_box $pin_boxes {
                    lassign $pin_box x0 y0 x1 y1
                    if {[$box xMin] >= $x0 && [$box yMin] >= $y0 && [$box xMax] <= $x1 && [$box yMax] <= $y1} {
                        set inside 1
                        break
                    }
                }
                if {!$inside} {
                    lappend supply_obstructions [format "%.3f %.3f %.3f %.3f" \
                        {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]]
                }
            }
        }
    }

    # Signal pin cut-outs
    # The margin around each pin is the layer's spacing next to a wide shape (0.072 um on M4 and M5),
    # not its minimum spacing (0.024 um). The router holds the obstruction to the wide-metal rule, and
    # with the minimum spacing it found no access point on the pins.
    set cut_outs {}
    foreach term [$block getBTerms] {
        if {[$term getSigType] in {POWER GROUND}} continue
        foreach pin [$term getBPins] {
            foreach box [$pin getBoxes] {
                set layer [$box getTechLayer]
                set clearance [$layer getSpacing [expr {max([$die dx], [$die dy])}] 0]
                if {$clearance <= 0} {
                    error "views: [$layer getName] has no minimum spacing in the technology LEF"
                }
                dict lappend cut_outs [$layer getName] [list \
                    [expr {max([$box xMin] - $clearance, [$die xMin])}] \
                    [expr {max([$box yMin] - $clearance, [$die yMin])}] \
                    [expr {min([$box xMax] + $clearance, [$die xMax])}] \
                    [expr {min([$box yMax] + $clearance, [$die yMax])}]]
            }
        }
    }

    # Keep-out
    # Its opening is the block's own obstruction of M1 to M7, one box on each, so the abstract opens
    # exactly what the layout keeps clear.
    set keepout_layers {M1 M2 M3 M4 M5 M6 M7}
    set keepout_boxes {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        set name [[$box getTechLayer] getName]
        if {$name ni $keepout_layers} {
            error "views: the database has an obstruction on $name, which the abstract does not expect"
        }
        dict lappend keepout_boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    if {![dict exists $keepout_boxes M1]} {
        error "views: the database has no keep-out obstruction"
    }
    set keepout [lindex [dict get $keepout_boxes M1] 0]
    foreach name $keepout_layers {
        if {![dict exists $keepout_boxes $name] || [dict get $keepout_boxes $name] ne [list $keepout]} {
            error "views: the keep-out is not one box alike on M1 to M7 (on $name:\
                [expr {[dict exists $keepout_boxes $name] ? [dict get $keepout_boxes $name] : "none"}])"
        }
        dict lappend cut_outs $name $keepout
    }
    puts [format "views: keep-out open on M1 to M7 at (%.3f, %.3f) to (%.3f, %.3f) um" \
        {*}[lmap value $keepout {ord::dbu_to_microns $value}]]

    # Outline less the openings, in strips across the layer's direction
    proc flip {boxes} {
        lmap box $boxes {lassign $box x0 y0 x1 y1; list $y0 $x0 $y1 $x1}
    }

    proc obstruction_boxes {outline holes} {
        lassign $outline x0 y0 x1 y1
        set edges [list $x0 $x1]
        foreach hole $holes {
            lappend edges [lindex $hole 0] [lindex $hole 2]
        }
        set edges [lsort -integer -unique $edges]
        set boxes {}
        foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
            set spans {}
            foreach hole $holes {
                lassign $hole hole_x0 hole_y0 hole_x1 hole_y1
                if {$hole_x0 <= $left && $hole_x1 >= $right} {
                    lappend spans [list $hole_y0 $hole_y1]
                }
            }
            set bottom $y0
            foreach span [lsort -integer -index 0 $spans] {
                lassign $span low high
                if {$low > $bottom} {
                    lappend boxes [list $left $bottom $right $low]
                }
                set bottom [expr {max($bottom, $high)}]
            }
            if {$bottom < $y1} {
                lappend boxes [list $left $bottom $right $y1]
            }
        }
        return $boxes
    }

    set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
    set layer_obstructions {}
    dict for {name holes} $cut_outs {
        if {[[[ord::get_db_tech] findLayer $name] getDirection] eq "VERTICAL"} {
            set boxes [flip [obstruction_boxes [lindex [flip [list $die_box]] 0] [flip $holes]]]
        } else {
            set boxes [obstruction_boxes $die_box $holes]
        }
        dict set layer_obstructions $name [lmap box $boxes {
            format "%.3f %.3f %.3f %.3f" {*}[lmap value $box {ord::dbu_to_microns $value}]
        }]
        puts "views: [llength $holes] openings on $name, [llength $boxes] obstruction rectangles"
    }

    set input [open $abstract]
    set output [open $views_dir/timer_slice.lef w]
    puts $output "# $written_by"
    set in_obstructions 0
    while {[gets $input line] >= 0} {
        if {[regexp {^\s*OBS\s*$} $line]} {
            set in_obstructions 1
            puts $output $line
            set top_level [[[ord::get_db_tech] findLayer M8] getRoutingLevel]
            foreach layer [[ord::get_db_tech] getLayers] {
                if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > $top_level} continue
                puts $output "    LAYER [$layer getName] ;"
                if {[dict exists $layer_obstructions [$layer getName]]} {
                    foreach box [dict get $layer_obstructions [$layer getName]] {
                        puts $output "     RECT  $box ;"
                    }
                } else {
                    puts $output "     RECT  $outline ;"
                }
            }
            if {[llength $supply_obstructions]} {
                puts $output "    LAYER M9 ;"
                foreach box [lsort -unique $supply_obstructions] {
                    puts $output "     RECT  $box ;"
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
