# Full scan: flop swap after the floorplan, chain stitching after global placement

# Every DFFHQN becomes the SDFH of the same drive and threshold, with SE on scan_en. The masters
# differ in their pins, so each flop is rebuilt under its own name rather than swapped in place.
proc swap_scan_flops {} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set scan_en [[$block findBTerm scan_en] getNet]
    if {$scan_en eq "NULL"} {
        set scan_en [odb::dbNet_create $block scan_en]
        [$block findBTerm scan_en] connect $scan_en
    }
    set swapped 0
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {![regexp {^DFF([HL])QNx(\d)_(ASAP7_75t_\w+)$} $master_name -> edge drive flavor]} {
            if {[regexp {^(DFF|DH|DL|SDF)} $master_name]} {
                error "scan: [$inst getName] ($master_name) has no scan twin"
            }
            continue
        }
        set name [$inst getName]
        set connections {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
                lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        set flop [odb::dbInst_create $block [$db findMaster SDF${edge}x${drive}_$flavor] $name]
        foreach {pin net} $connections {
            [$flop findITerm $pin] connect $net
        }
        [$flop findITerm SE] connect $scan_en
        incr swapped
    }
    puts "scan: $swapped flops swapped to scan flops"
}

# The port that clocks a pin, traced back through clock gates, buffers and inverters.
proc clock_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        if {[string match ICG* [[$driver getMaster] getName]]} {
            set net [[$driver findITerm CLK] getNet]
        } else {
            set net [[$driver findITerm A] getNet]
        }
    }
    return ""
}

# Orders flops down the west half of their strip and back up the east half, in bands of 5.4 um
# that alternate direction, so that a chain starts and ends near the north edge.
proc serpentine {flops} {
    set by_x [lsort -real -index 1 $flops]
    set half [expr {[llength $by_x] / 2}]
    set order {}
    foreach part [list [lrange $by_x 0 [expr {$half - 1}]] [lrange $by_x $half end]] direction {down up} {
        set keyed {}
        foreach flop $part {
            lassign $flop inst x y
            set band [expr {int(floor(($direction eq "down" ? -$y : $y) / 5.4))}]
            lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $inst]
        }
        foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
            lappend order [lindex $entry 2]
        }
    }
    return $order
}

# Seven chains on clk in strips from west to east, chain 7 on lite_clk. A chain never ends on a
# register that captures from the other clock, because its scan_out path would then cross too.
# SDFH has only QN, so every flop inverts what it shifts. The chain file gives each chain in order
# from scan_in, with its length and whether it inverts in all.
proc stitch_scan_chains {chain_file} {
    set block [ord::get_db_block]
    set domains {clk {} lite_clk {}}
    set domain_of {}
    foreach inst [$block getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]]} continue
        set port [clock_port [$inst findITerm CLK]]
        if {$port ni {clk lite_clk}} {
            error "scan: [$inst getName] is clocked from '$port'"
        }
        lassign [$inst getLocation] x y
        dict lappend domains $port [list $inst [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        dict set domain_of [$inst getName] $port
    }

    # Crossing registers, in either direction
    set crossing {}
    set lite_outputs [lmap flop [dict get $domains lite_clk] {get_pins [[lindex $flop 0] getName]/QN}]
    foreach inst [get_fanout -from $lite_outputs -endpoints_only -flat -only_cells] {
        set endpoint [sta::sta_to_db_inst $inst]
        if {$endpoint eq "NULL"} continue
        set name [$endpoint getName]
        if {[dict exists $domain_of $name] && [dict get $domain_of $name] eq "clk"} {
            dict set crossing $name 1
        }
    }
    foreach flop [dict get $domains lite_clk] {
        set name [[lindex $flop 0] getName]
        foreach inst [get_fanin -to [get_pins $name/D] -startpoints_only -flat -only_cells] {
            set start [sta::sta_to_db_inst $inst]
            if {$start ne "NULL" && [dict exists $domain_of [$start getName]] &&
                [dict get $domain_of [$start getName]] eq "clk"} {
                dict set crossing $name 1
            }
        }
    }
    puts "scan: [dict size $crossing] registers capture from the other clock"

    set clk_flops [lsort -real -index 1 [dict get $domains clk]]
    set per_chain [expr {double([llength $clk_flops]) / 7}]
    set chains {}
    for {set chain 0} {$chain < 7} {incr chain} {
        set first [expr {int(round($chain * $per_chain))}]
        set last [expr {int(round(($chain + 1) * $per_chain)) - 1}]
        lappend chains [serpentine [lrange $clk_flops $first $last]]
    }
    lappend chains [serpentine [dict get $domains lite_clk]]

    set report [open $chain_file w]
    foreach flops $chains chain {0 1 2 3 4 5 6 7} clock {clk clk clk clk clk clk clk lite_clk} {
        for {set end [expr {[llength $flops] - 1}]} {$end >= 0} {incr end -1} {
            if {![dict exists $crossing [[lindex $flops $end] getName]]} break
        }
        if {$end < 0} {
            error "scan: chain $chain holds only crossing registers"
        }
        set flops [concat [lreplace $flops $end $end] [list [lindex $flops $end]]]

        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set position 0
        foreach flop $flops {
            [$flop findITerm SI] connect $net
            set qn [$flop findITerm QN]
            set net [$qn getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "scan_chain${chain}_$position"]
                $qn connect $net
            }
            incr position
        }

        set scan_out [$block findBTerm "scan_out\[$chain\]"]
        set tie_net [$scan_out getNet]
        $scan_out disconnect
        $scan_out connect $net
        if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] == 1} {
            odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
            odb::dbNet_destroy $tie_net
        }

        puts $report "chain $chain clock $clock length [llength $flops] inverting [expr {[llength $flops] % 2}]"
        foreach flop $flops {
            puts $report "  [$flop getName]"
        }
        puts "scan: chain $chain on $clock, [llength $flops] flops"
    }
    close $report
}
