# Parasitics of the ECO's database under the final net names, for the finish stage's threshold swaps

source [file join [file dirname [info script]] corners.tcl]
read_db $build_dir/eco.odb
source $flow_dir/net_names.tcl
rename_scan_enable_nets

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/finish_before.spef
