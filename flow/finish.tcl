# Fill, final database, netlist and layout picture of the timer slice

source [file join [file dirname [info script]] corners.tcl]
read_corners {ss ff}
read_db $build_dir/eco.odb
set ::clock_tree_built 1
read_constraints

set block [ord::get_db_block]
set_dont_use $dont_use_cells

# Scan-enable tree nets
# The tree step gives each buffer and the net it drives one name, which a SPEF reader takes for a pin
# of that buffer at the net's internal nodes ("scan_en_tree_0_331:203 not found"), so those nets
# lost their parasitics. The nets take names of their own here.
set renamed 0
foreach net [$block getNets] {
    if {[regexp {^scan_en_tree_(\d+_\d+)$} [$net getName] -> index]} {
        $net rename scan_en_net_$index
        incr renamed
    }
}
puts "finish: $renamed scan-enable nets renamed"

# Fill
# Every gap in the rows gets a filler of the threshold beside it. Decap cells are left out, because
# their M1 can come too close to routed wires.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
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
report_stage final [list "scan-enable nets renamed: $renamed"]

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
