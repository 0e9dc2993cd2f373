# Scan chain order after the clock trees

# After the clock trees, each chain keeps its flops but is reordered so that neighbours in the
# chain share a leaf of the tree. A link between two leaves sees their skew as hold on SI, and at
# the fast corner most links between strips by location needed several hold buffers. Leaves follow
# the chain's old order, and flops within a leaf follow it too.
# The net that feeds a chain's first SI, behind the scan_in port's buffers
proc chain_input_net {block chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    while 1 {
        set next ""
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "SI"} {
                return $net
            }
            if {[string match BUF* [[[$iterm getInst] getMaster] getName]] && [$iterm isInputSignal]} {
                set next [[[$iterm getInst] findITerm Y] getNet]
            }
        }
        if {$next eq ""} {
            error "scan: scan_in\[$chain\] reaches no SI pin"
        }
        set net $next
    }
}

# The flop that drives a chain's scan_out port, through its buffers
proc chain_last_flop {block chain} {
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    while 1 {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            error "scan: scan_out\[$chain\] has no driver"
        }
        if {[string match SDF* [[$driver getMaster] getName]]} {
            return $driver
        }
        set net [[$driver findITerm A] getNet]
    }
}

proc restitch_by_clock_leaf {chain_file} {
    set block [ord::get_db_block]
    set chains {}
    set current ""
    set input [open $chain_file r]
    while {[gets $input line] >= 0} {
        if {[regexp {^chain (\d+) clock (\S+)} $line -> chain clock]} {
            set current $chain
            dict set chains $chain clock $clock
            dict set chains $chain flops {}
        } elseif {[string trim $line] ne ""} {
            set inst [$block findInst [string trim $line]]
            if {$inst eq "NULL"} {
                error "scan: chain $current names [string trim $line], which is not in the design"
            }
            dict with chains $current {
                lappend flops $inst
            }
        }
    }
    close $input

    set report [open $chain_file w]
    set links 0
    dict for {chain entry} $chains {
        set flops [dict get $entry flops]
        set scan_in_net [chain_input_net $block $chain]
        set last_flop [chain_last_flop $block $chain]
        set last_net [[$last_flop findITerm QN] getNet]
        if {[lsearch -exact $flops $last_flop] < 0} {
            error "scan: chain $chain ends on [$last_flop getName], which the chain file does not list"
        }

        # Group by leaf net, in order of first appearance
        set leaf_order {}
        set members [dict create]
        foreach flop $flops {
            set leaf [[[$flop findITerm CLK] getNet] getName]
            if {![dict exists $members $leaf]} {
                lappend leaf_order $leaf
            }
            dict lappend members $leaf $flop
        }
        set last_leaf [[[$last_flop findITerm CLK] getNet] getName]
        set order {}
        foreach leaf $leaf_order {
            if {$leaf eq $last_leaf} continue
            lappend order {*}[dict get $members $leaf]
        }
        set tail [lsearch -all -inline -not -exact [dict get $members $last_leaf] $last_flop]
        lappend order {*}$tail $last_flop

        foreach flop $order {
            [$flop findITerm SI] disconnect
        }
        set net $scan_in_net
        foreach flop $order {
            [$flop findITerm SI] connect $net
            set net [[$flop findITerm QN] getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "scan_chain${chain}_link_$links"]
                [$flop findITerm QN] connect $net
            }
            incr links
        }
        if {$net ne $last_net || [llength $order] != [llength $flops]} {
            error "scan: chain $chain lost its order while it was restitched"
        }

        puts $report "chain $chain clock [dict get $entry clock] length [llength $order] inverting [expr {[llength $order] % 2}]"
        foreach flop $order {
            puts $report "  [$flop getName]"
        }
        puts "scan: chain $chain restitched over [llength $leaf_order] clock leaves"
    }
    close $report
}
