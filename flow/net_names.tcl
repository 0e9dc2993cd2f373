# Net names for the final database

# The tree step gives each scan-enable buffer and the net it drives one name, which a SPEF reader
# takes for a pin of that buffer at the net's internal nodes ("scan_en_tree_0_331:203 not found"), so
# those nets lost their parasitics. The nets take names of their own.
proc rename_scan_enable_nets {} {
    set renamed 0
    foreach net [[ord::get_db_block] getNets] {
        if {[regexp {^scan_en_tree_(\d+_\d+)$} [$net getName] -> index]} {
            $net rename scan_en_net_$index
            incr renamed
        }
    }
    return $renamed
}
