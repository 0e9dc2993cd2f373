# Hand-off views of the timer slice at one corner (VIEW_CORNER: ss, tt or ff)

source [file join [file dirname [info script]] corners.tcl]
set corner $::env(VIEW_CORNER)
read_corners [list $corner]
read_db $build_dir/final.odb
set views_dir $build_dir/views
file mkdir $views_dir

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
write_timing_model -library_name timer_slice_$corner -cell_name timer_slice $views_dir/timer_slice_$corner.lib

# Abstract and constraints
# They do not depend on the corner and come from the typical session.
if {$corner eq "tt"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/timer_slice.lef
    foreach args $held_drivers {
        set_driving_cell {*}$args
    }
    write_sdc -no_timestamp $views_dir/timer_slice_func.sdc
}
