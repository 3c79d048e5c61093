proc is_buffer {inst} {
    return [string match BUFx* [[$inst getMaster] getName]]
}

proc sta_pin {iterm} {
    return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# The rising clock arrival at a pin on the slow corner, in seconds, midway
# between its early and late arrival.
proc pin_arrival {iterm} {
    sta::worst_slack_cmd max
    set arrivals [::clock_arrival::at_vertex [lindex [[sta_pin $iterm] vertices] 0] rise 1]
    if {![dict size $arrivals]} {
        error "no clock reaches [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    set corners [lindex [dict values $arrivals] 0]
    return [expr {[dict exists $corners slow] ? [dict get $corners slow] : [lindex $corners 1]}]
}

# clock nets whose sinks are all tree buffers
proc trunk_nets {} {
    set found {}
    foreach port {clk hclk} {
        set pending [list [[[ord::get_db_block] findBTerm $port] getNet]]
        while {[llength $pending]} {
            set net [lindex $pending 0]
            set pending [lrange $pending 1 end]
            set trunk 1
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {![is_buffer $inst]} {
                    set trunk 0
                } elseif {[[$inst findITerm Y] getNet] ne "NULL"} {
                    lappend pending [[$inst findITerm Y] getNet]
                }
            }
            if {$trunk} {
                lappend found $net
            }
        }
    }
    return $found
}

# register clock pins below an instance path, by path
proc wrapper_clock_pins {wrapper} {
    global wrapper_pins
    if {![info exists wrapper_pins]} {
        set wrapper_pins {}
        foreach pin [all_registers -clock_pins] {
            set iterm [sta::sta_to_db_pin $pin]
            set inst [$iterm getInst]
            if {![[$inst getMaster] isBlock] && ![is_clock_gate $inst]} {
                set name [$inst getName]
                dict lappend wrapper_pins [string range $name 0 [string last / $name]] $iterm
            }
        }
    }
    set found {}
    dict for {path pins} $wrapper_pins {
        if {[string first $wrapper $path] == 0} {
            lappend found {*}$pins
        }
    }
    if {![llength $found]} {
        error "no registers below $wrapper"
    }
    return $found
}

proc wrapper_arrival {wrapper} {
    set total 0.0
    set pins [wrapper_clock_pins $wrapper]
    foreach iterm $pins {
        set total [expr {$total + [pin_arrival $iterm]}]
    }
    return [expr {$total / [llength $pins]}]
}

proc wrapper_leaf_net {wrapper} {
    set counts {}
    foreach iterm [wrapper_clock_pins $wrapper] {
        dict incr counts [[$iterm getNet] getName]
    }
    set name [lindex [lsort -integer -decreasing -stride 2 -index 1 $counts] 0]
    return [[ord::get_db_block] findNet $name]
}

# The nets from a leaf net up to the port, each with the arrival at its
# driver, of which only those above the last clock gate carry the free clock
# that the macros had before the tree.
proc ancestor_nets {net} {
    set path {}
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            lappend path [list $net 0.0 1]
            break
        }
        set inst [$driver getInst]
        lappend path [list $net [pin_arrival $driver] [is_buffer $inst]]
        if {[is_buffer $inst]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[$inst findITerm CLK] ne "NULL"} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            error "the clock tree above [$net getName] passes [[$inst getMaster] getName]"
        }
    }
    set free {}
    foreach entry [lreverse $path] {
        lassign $entry net arrival buffered
        if {!$buffered} {
            break
        }
        lappend free [list $net $arrival]
    }
    return $free
}

# Repair would otherwise swap tree buffers to LVT to speed up the launch of a
# critical path, which moved the latency of whole branches by up to 100 ps
# and broke the balance of the tree. Every cell that drives a clock net is
# therefore kept out of the repairs after the tree. Clock gates stay open
# to them, because the repairs must buffer their enable nets and stop where
# a gate is dont_touch (RSZ-3006 at global route, ODB-0370 at the tree stage
# once the gates were split to 16 loads).
proc protect_clock_tree {} {
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && ![is_clock_gate [$iterm getInst]]} {
                [$iterm getInst] setDoNotTouch 1
                incr count
            }
        }
    }
    puts "tree: $count clock cells kept out of repair"
}

# slack, latency and skew at each corner
proc report_tree_figures {label} {
    foreach corner {slow fast} {
        puts [format "tree: %s, %s, setup %.1f ps (total %.1f), hold %.1f ps (total %.1f), %d hold misses" \
            $label $corner [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
            [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner] \
            [llength [find_timing_paths -path_delay min -corner $corner -slack_max 0 -group_path_count 100000 \
                -endpoint_path_count 1 -unique_paths_to_endpoint]]]
    }
    foreach clock {clk hclk} {
        lassign [::clock_arrival::measure $clock] name pins means
        dict for {corner mean} $means {
            set times {}
            dict for {pin corners} $pins {
                lappend times [dict get $corners $corner]
            }
            puts [format "tree: %s, %s, %s, %d registers, latency %.1f to %.1f ps, mean %.1f ps" $label $clock \
                $corner [llength $times] [expr {[tcl::mathfunc::min {*}$times] * 1e12}] \
                [expr {[tcl::mathfunc::max {*}$times] * 1e12}] [expr {$mean * 1e12}]]
        }
    }
    report_clock_skew -setup -digits 1
    report_clock_skew -hold -digits 1
}

# each macro's clock arrival against its wrapper registers'
proc report_macro_clocks {} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set name [$inst getName]
        set wrapper [string range $name 0 [string last / $name]]
        set macro_arrival [pin_arrival [$inst findITerm rclk]]
        puts [format "tree: macro %s, clock %.1f ps, %.1f ps ahead of its wrapper registers" $name \
            [expr {$macro_arrival * 1e12}] [expr {([wrapper_arrival $wrapper] - $macro_arrival) * 1e12}]]
    }
}

# A buffer between a pin and its net, placed at the pin. insert_buffer
# crashed here when left to name the buffer itself.
proc buffer_before {iterm master name} {
    set block [ord::get_db_block]
    set net [$iterm getNet]
    set buffer [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    $iterm disconnect
    $iterm connect $output
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    set box [$iterm getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    return $buffer
}

proc is_clock_gate {inst} {
    return [expr {[$inst findITerm GCLK] ne "NULL"}]
}

# register clock pins behind a clock gate, through buffers and nested gates
proc gated_sinks {gate} {
    set sinks {}
    set pending [list [[$gate findITerm GCLK] getNet]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_buffer $inst]} {
                lappend pending [[$inst findITerm Y] getNet]
            } elseif {[is_clock_gate $inst]} {
                lappend pending [[$inst findITerm GCLK] getNet]
            } elseif {![[$inst getMaster] isBlock]} {
                lappend sinks $iterm
            }
        }
    }
    return $sinks
}

proc mean_arrival {iterms} {
    set total 0.0
    foreach iterm $iterms {
        set total [expr {$total + [pin_arrival $iterm]}]
    }
    return [expr {$total / [llength $iterms]}]
}
