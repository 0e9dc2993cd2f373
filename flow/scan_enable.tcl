# Scan-enable distribution and its slew report
# Splits located pins {object x y} at the median of their wider spread until no group holds more
# than limit of them.
proc split_by_location {pins limit} {
    if {[llength $pins] <= $limit} {
        return [list $pins]
    }
    set xs [lmap pin $pins {lindex $pin 1}]
    set ys [lmap pin $pins {lindex $pin 2}]
    set x_spread [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set y_spread [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -real -index [expr {$x_spread >= $y_spread ? 1 : 2}] $pins]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $limit] \
        [split_by_location [lrange $sorted $half end] $limit]]
}


# Scan-enable tree
# The enable reaches every scan flop and clock gate, about 12,900 pins. Left to repair, its last
# branches broke the slew limit after the ECO (run r15), so it is built here as a tree by region:
# leaf buffers of at most 32 pins each, then levels of at most 8 buffers, each buffer at the middle
# of what it drives. A leaf load is about 45 fF, which a BUFx4f drives well under the slew limit at
# SS, so routing detours keep a wide margin. Buffers that earlier repair put on the enable are
# taken out first.
proc build_scan_enable_tree {} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set port_net [[$block findBTerm scan_en] getNet]

    # The port buffer, where buffer_ports has put one
    set driver_net $port_net
    set loads [$port_net getITerms]
    set port_buffer [[lindex $loads 0] getInst]
    if {[llength $loads] == 1 && [string match BUF* [[$port_buffer getMaster] getName]]} {
        set driver_net [[$port_buffer findITerm Y] getNet]
    }

    # Enable pins, each traced back to that net through buffers only
    set pins {}
    set old_buffers {}
    foreach inst [$block getInsts] {
        if {![regexp {^(SDF|ICG)} [[$inst getMaster] getName]]} continue
        set iterm [$inst findITerm SE]
        set net [$iterm getNet]
        while {$net ne $driver_net} {
            set driver ""
            foreach candidate [$net getITerms] {
                if {[$candidate isOutputSignal]} {
                    set driver [$candidate getInst]
                }
            }
            if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
                error "scan: [$inst getName]/SE is not driven from scan_en through buffers"
            }
            dict set old_buffers [$driver getName] $driver
            set net [[$driver findITerm A] getNet]
        }
        lassign [center_of [$inst getBBox]] x y
        lappend pins [list $iterm $x $y]
        $iterm disconnect
    }
    set pin_count [llength $pins]

    # Buffers that repair put on the enable, now without loads
    set removed 1
    while {$removed} {
        set removed 0
        dict for {name inst} $old_buffers {
            set output [[$inst findITerm Y] getNet]
            if {[llength [$output getITerms]] > 1} continue
            dict unset old_buffers $name
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
            set removed 1
        }
    }
    puts "scan: [dict size $old_buffers] earlier enable buffers kept for other loads"

    set level 0
    set limit 32
    set buffer_count 0
    set masters {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
    while {[llength $pins] > 8} {
        set master [$db findMaster [lindex $masters [expr {min($level, 2)}]]]
        set inputs {}
        set index 0
        foreach group [split_by_location $pins $limit] {
            set x [expr {[tcl::mathop::+ {*}[lmap pin $group {lindex $pin 1}]] / [llength $group]}]
            set y [expr {[tcl::mathop::+ {*}[lmap pin $group {lindex $pin 2}]] / [llength $group]}]
            set buffer [odb::dbInst_create $block $master scan_en_tree_${level}_$index]
            set net [odb::dbNet_create $block scan_en_tree_${level}_$index]
            $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
            $buffer setPlacementStatus PLACED
            foreach pin $group {
                [lindex $pin 0] connect $net
            }
            [$buffer findITerm Y] connect $net
            [$buffer findITerm A] connect $driver_net
            lappend inputs [list [$buffer findITerm A] $x $y]
            incr index
        }
        incr buffer_count $index
        puts "scan: enable tree level $level, $index buffers"
        set pins $inputs
        set limit 8
        incr level
    }
    puts "scan: enable tree of $buffer_count buffers over $pin_count pins"
}

proc center_of {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Worst slew at the enable pins of the scan flops and clock gates, at the slowest corner loaded
proc report_scan_enable_slew {} {
    set worst 0.0
    set worst_pin ""
    set pins 0
    set over 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^(SDF|ICG)} [[$inst getMaster] getName]]} continue
        set pin [get_pins [$inst getName]/SE]
        set slew [get_property $pin slew_max]
        incr pins
        if {$slew > 160.0} {
            incr over
        }
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
    }
    if {$pins == 0} {
        error "scan: no scan-enable pins found"
    }
    return [format "scan enable slew: worst %.1f ps at %s, %d of %d pins over 160 ps" $worst $worst_pin $over $pins]
}
