# The clock port that reaches a flop's clock pin through clock gates and
# buffers, or an error for anything else on the way.
proc clock_root {iterm} {
    set net [$iterm getNet]
    while {[llength [$net getBTerms]] == 0} {
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            error "the clock net [$net getName] has no driver"
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            error "the clock of [[$iterm getInst] getName] passes [$inst getName] ($master)"
        }
    }
    return [[lindex [$net getBTerms] 0] getName]
}

# scan flops by clock, each as {instance x y}
proc scan_flops {} {
    set domains {clk {} hclk {}}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lassign [$inst getLocation] x y
            dict lappend domains [clock_root [$inst findITerm CLK]] [list $inst $x $y]
        }
    }
    if {[dict size $domains] != 2} {
        error "scan flops on clocks [dict keys $domains], where only clk and hclk are expected"
    }
    return $domains
}

# Orders flops into one chain that starts and ends at the south edge: up the
# west half of its column and down the east half.
proc serpentine {flops} {
    set by_x [lsort -real -index 1 $flops]
    set half [expr {[llength $by_x] / 2}]
    set west [lsort -real -increasing -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
    set east [lsort -real -decreasing -index 2 [lrange $by_x $half end]]
    return [concat $west $east]
}

# No chain may end on a synchronizer's first stage, whose input is
# asynchronous, so such a flop trades places with the one before it.
proc chain_end_safe {order} {
    for {set index [expr {[llength $order] - 1}]} {$index > 0} {incr index -1} {
        if {![string match *first_stage* [[lindex $order end 0] getName]]} {
            return $order
        }
        set last [lindex $order end]
        set order [lreplace $order end end]
        set order [linsert $order $index-1 $last]
    }
    error "every flop of a chain is a synchronizer's first stage"
}

# Chains 0 to 14 take equal shares of the clk flops in columns from west to
# east, and chain 15 takes every hclk flop. The order proc puts each share in
# chain order.
proc chain_plan {domains chains order} {
    set core_flops [lsort -real -index 1 [dict get $domains clk]]
    set core_chains [expr {$chains - 1}]
    set plan {}
    for {set chain 0} {$chain < $core_chains} {incr chain} {
        set first [expr {$chain * [llength $core_flops] / $core_chains}]
        set last [expr {($chain + 1) * [llength $core_flops] / $core_chains - 1}]
        lappend plan [list clk [chain_end_safe [$order [lrange $core_flops $first $last]]]]
    }
    lappend plan [list hclk [chain_end_safe [$order [dict get $domains hclk]]]]
    return $plan
}

# The net behind a port's buffer, where it has one, or the port's own net.
proc port_side_net {port} {
    set net [$port getNet]
    if {$net eq "NULL"} {
        return NULL
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]] && [llength [$net getITerms]] == 1} {
            set pin [expr {[$port getIoType] eq "INPUT" ? "Y" : "A"}]
            return [list [[$inst findITerm $pin] getNet] [$inst findITerm $pin]]
        }
    }
    return [list $net ""]
}

# SDFH has only QN, so each chain inverts at every stage. The shift test
# reads the order from the chain file.
proc connect_chains {plan chain_file} {
    set block [ord::get_db_block]
    set report [open $chain_file w]
    set chain 0
    foreach entry $plan {
        lassign $entry clock flops
        set port [$block findBTerm scan_in\[$chain\]]
        set previous [lindex [port_side_net $port] 0]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block scan_in\[$chain\]]
            $port connect $previous
        }
        puts $report "chain $chain $clock [llength $flops]"
        foreach flop $flops {
            set inst [lindex $flop 0]
            set input [$inst findITerm SI]
            if {[$input getNet] ne "NULL"} {
                $input disconnect
            }
            $input connect $previous
            set output [$inst findITerm QN]
            set previous [$output getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block [$inst getName]_scan]
                $output connect $previous
            }
            puts $report "  [$inst getName]"
        }

        # The last flop drives the port, or the port's buffer. The RTL drives
        # scan_out low, and that tie goes.
        set port [$block findBTerm scan_out\[$chain\]]
        lassign [port_side_net $port] old buffer_input
        if {$buffer_input ne ""} {
            $buffer_input disconnect
            $buffer_input connect $previous
        } else {
            $port disconnect
            $port connect $previous
            if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
                set loads [lmap iterm [$old getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}]
                if {[llength $loads] == 0} {
                    foreach iterm [$old getITerms] {
                        odb::dbInst_destroy [$iterm getInst]
                    }
                    odb::dbNet_destroy $old
                }
            }
        }
        incr chain
    }
    close $report
}

# Buffers and ties whose output drives nothing any more, repeated until none
# is left, because removing a buffer can leave the one before it unloaded.
proc remove_unloaded {} {
    set block [ord::get_db_block]
    set removed 0
    while {1} {
        set found 0
        foreach inst [$block getInsts] {
            if {![regexp {^(BUF|TIE|HB)} [[$inst getMaster] getName]]} {
                continue
            }
            set output [lindex [lmap iterm [$inst getITerms] {if {[$iterm isOutputSignal]} {set iterm} else continue}] 0]
            set net [$output getNet]
            if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
                odb::dbInst_destroy $inst
                if {$net ne "NULL"} {
                    odb::dbNet_destroy $net
                }
                incr found
            }
        }
        if {!$found} {
            break
        }
        incr removed $found
    }
    return $removed
}
