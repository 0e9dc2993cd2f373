# Power grid of the timer slice

source [file join [file dirname [info script]] common.tcl]
read_db $build_dir/floorplan.odb
read_constraints

set block [ord::get_db_block]

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Bank rows
# The wheel banks draw most of the current, so the M8 straps are twice as dense over their two rows.
set core [$block getCoreArea]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_height [ord::dbu_to_microns [$core dy]]
set middle [expr {[$core yMin] + [$core dy] / 2}]
set south_top 0
set north_bottom [$core yMax]
set north_top 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64" || [regexp -nocase {prefetch|refill|stager} [$inst getName]]} continue
    set box [$inst getBBox]
    if {[$box yMax] < $middle} {
        set south_top [expr {max($south_top, [$box yMax])}]
    } else {
        set north_bottom [expr {min($north_bottom, [$box yMin])}]
        set north_top [expr {max($north_top, [$box yMax])}]
    }
}
set south_top [expr {[ord::dbu_to_microns $south_top] - $core_y0}]
set north_bottom [expr {[ord::dbu_to_microns $north_bottom] - $core_y0}]
set north_top [expr {[ord::dbu_to_microns $north_top] - $core_y0}]

# Core grid
# M1 and M2 follow the rows, M5 and M6 carry the cells' current, and M7 stands only under the M9
# straps, where it joins M6 to the M8 and M9 mesh. The block's supply pins are the M9 straps.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

set mesh_pitch 10.8
set mesh_offset 2.0
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.656 -pitch $mesh_pitch -offset [expr {$mesh_offset + 0.528}]
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch $mesh_pitch -offset $mesh_offset

set dense_pitch [expr {$mesh_pitch / 2}]
set south_count [expr {int($south_top / $dense_pitch)}]
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch $dense_pitch -offset 0.5 -number_of_straps $south_count
set spine_start [expr {0.5 + $south_count * $dense_pitch}]
set spine_count [expr {int(($north_bottom - $spine_start) / $mesh_pitch)}]
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch $mesh_pitch -offset $spine_start -number_of_straps $spine_count
set north_start [expr {$spine_start + $spine_count * $mesh_pitch}]
set north_count [expr {int(($north_top - $north_start) / $dense_pitch) + 1}]
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch $dense_pitch -offset $north_start -number_of_straps $north_count
set strip_start [expr {$north_start + $north_count * $dense_pitch}]
set strip_count [expr {int(($core_height - 3.2 - $strip_start) / $mesh_pitch) + 1}]
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch $mesh_pitch -offset $strip_start -number_of_straps $strip_count

# Vias between M6 and M7 and between M8 and M9 are spread to the pitches that the layout rules need,
# since the tool's own arrays stand too close.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Macro grids
# The macros' supply pins run along M4, and the core's M5 straps take them up.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeregfile_128x64 fakeram_256x64} \
    -orient {R0 MY} -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

check_supplies -floorplanning

write_db $build_dir/pdn.odb
