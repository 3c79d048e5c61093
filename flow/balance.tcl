# The tree below a clock port: for each clock net, its register clock pins
# and the buffers and clock gates that it drives, each with its input pin and
# its output net. Macros are off the tree while it is balanced.
proc tree_nets {clock} {
    set nets {}
    set pending [list [[[ord::get_db_block] findBTerm $clock] getNet]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set registers {}
        set children {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_buffer $inst]} {
                set output [[$inst findITerm Y] getNet]
            } elseif {[is_clock_gate $inst]} {
                if {[[$iterm getMTerm] getName] ne "CLK"} {
                    continue
                }
                set output [[$inst findITerm GCLK] getNet]
            } elseif {![[$inst getMaster] isBlock] && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend registers $iterm
                continue
            } else {
                continue
            }
            if {$output ne "NULL"} {
                lappend children [list $iterm $output]
                lappend pending $output
            }
        }
        dict set nets $net [list $registers $children]
    }
    return $nets
}

# The latest mean register arrival of a leaf below each net, from the leaves up.
proc latest_leaves {nets root} {
    global leaf_latest
    lassign [dict get $nets $root] registers children
    set latest -1.0
    if {[llength $registers]} {
        set latest [mean_arrival $registers]
    }
    foreach child $children {
        set latest [expr {max($latest, [latest_leaves $nets [lindex $child 1]])}]
    }
    dict set leaf_latest $root $latest
    return $latest
}

set balance_index 0

proc balance_name {} {
    return clock_balance_[incr ::balance_index]
}

# A chain of delay buffers in front of an input pin. Each buffer goes in
# next to the pin, so the first one stays on the parent net.
proc pad_input {input count master} {
    for {set i 0} {$i < $count} {incr i} {
        set buffer [buffer_before $input $master [balance_name]]
        if {$i == 0} {
            set head $buffer
        }
    }
    return [$head findITerm A]
}

# Registers that share a net with tree buffers get a buffer of their own,
# at their centre, and a chain in front of it.
proc pad_registers {net registers count master} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set name [balance_name]
    set buffer [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    set x 0.0
    set y 0.0
    foreach iterm $registers {
        lassign [pin_location $iterm] px py
        set x [expr {$x + $px / [llength $registers]}]
        set y [expr {$y + $py / [llength $registers]}]
        $iterm disconnect
        $iterm connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $buffer setPlacementStatus PLACED
    set input [$buffer findITerm A]
    if {$count > 1} {
        set input [pad_input $input [expr {$count - 1}] $master]
    }
    return [list $input $output]
}

# Delay buffers in front of each branch whose leaves are all early, as high in
# the tree as the branch allows, so that each branch is padded once for all
# of its leaves.
proc pad_branches {nets net shift target step rounding master} {
    global leaf_latest padded
    lassign [dict get $nets $net] registers children
    if {[llength $registers] && [llength $children]} {
        set latest [mean_arrival $registers]
        set count [expr {int(floor(($target - $latest - $shift) / $step + $rounding))}]
        if {$count >= 1} {
            lassign [pad_registers $net $registers $count $master] head output
            lappend padded [list "" $head $count]
        }
    }
    foreach child $children {
        lassign $child input output
        set latest [dict get $leaf_latest $output]
        if {$latest < 0} {
            continue
        }
        set count [expr {int(floor(($target - $latest - $shift) / $step + $rounding))}]
        set below $shift
        if {$count >= 1} {
            set head [pad_input $input $count $master]
            lappend padded [list $input $head $count]
            set below [expr {$shift + $count * $step}]
        }
        pad_branches $nets $output $below $target $step $rounding $master
    }
}

# Free registers behind leaf buffers of their own
# The tree builder takes a clock gate as a leaf and a register as a leaf,
# so the registers behind a gate arrive a gate delay after the free ones.
# The free registers of each clock port are therefore put behind buffers of
# their own before the tree is built, in groups by location, and the
# builder takes each buffer as a leaf, as it takes a gate. Padded after the
# tree instead, the free registers of run 57 took 1,103 buffers.
proc group_free_registers {port size buffer_cell} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster $buffer_cell]
    set net [[$block findBTerm $port] getNet]
    set registers {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && ![[$inst getMaster] isBlock]
                && ![is_clock_gate $inst]} {
            lappend registers $iterm
        }
    }
    if {![llength $registers]} {
        return
    }
    set index 0
    foreach group [location_groups $registers [expr {int(ceil([llength $registers] / double($size)))}]] {
        lassign $group center members
        set name clock_free_${port}_$index
        set buffer [odb::dbInst_create $block $master $name]
        set output [odb::dbNet_create $block ${name}_net]
        $output setSigType CLOCK
        foreach iterm $members {
            $iterm disconnect
            $iterm connect $output
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output
        lassign $center x y
        $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $buffer setPlacementStatus PLACED
        incr index
    }
    puts "tree: $port, [llength $registers] free registers behind $index buffers"
}

# The given percentile of the mean register arrivals of a clock's leaf nets,
# each leaf counted once for each of its registers.
proc leaf_percentile {clock percentile} {
    set arrivals {}
    dict for {net entry} [tree_nets $clock] {
        set registers [lindex $entry 0]
        if {[llength $registers]} {
            lappend arrivals {*}[lrepeat [llength $registers] [mean_arrival $registers]]
        }
    }
    set arrivals [lsort -real $arrivals]
    return [lindex $arrivals [expr {min([llength $arrivals] - 1, int($percentile / 100.0 * [llength $arrivals]))}]]
}

# The latest ancestor net at which a branch of the given depth, with a feed
# of the given delay, ends no more than 5 ps after the target.
proc feed_source {ancestors depth delay target} {
    set best ""
    foreach entry $ancestors {
        lassign $entry net arrival
        set margin [expr {$target - $depth - $arrival - $delay}]
        if {$best eq "" || ($margin > -5e-12 && $margin < [lindex $best 1])} {
            set best [list $net $margin]
        }
    }
    return [lindex $best 0]
}

# Clock gates whose latest register arrives more than half a pad buffer
# after the target, such as the equalizer's gates with the gates of its
# register enables behind them, are fed by a buffer of their own beside them
# from an earlier net of their branch. The buffer's delay is first estimated, then
# measured on each feed and the choice made again. Gates are fed this way
# only where the padding cannot reach, because each feed loads a trunk net:
# with all 269 gates fed so, the free registers arrived 330 ps later.
proc feed_late_gates {clock buffer_cell step percentile} {
    global leaf_latest
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $buffer_cell]
    set root [[$block findBTerm $clock] getNet]
    set target [leaf_percentile $clock $percentile]
    set leaf_latest {}
    latest_leaves [tree_nets $clock] $root

    # Every arrival is read before the first change, because each read after
    # a change times the whole design again.
    set plans {}
    foreach inst [$block getInsts] {
        if {![is_clock_gate $inst]} {
            continue
        }
        set input [$inst findITerm CLK]
        set output [[$inst findITerm GCLK] getNet]
        if {[$input getNet] eq "NULL" || ![dict exists $leaf_latest $output]} {
            continue
        }
        set latest [dict get $leaf_latest $output]
        if {$latest < $target + $step / 2} {
            continue
        }
        # gates behind another gate are fed through that one
        set ancestors [ancestor_nets [$input getNet]]
        if {[lindex $ancestors end 0] ne [$input getNet]} {
            continue
        }
        set depth [expr {$latest - [pin_arrival $input]}]
        set ancestors [lrange $ancestors 1 end]
        lappend plans [list $inst $depth $ancestors [feed_source $ancestors $depth $step $target]]
    }
    set feeds {}
    foreach plan $plans {
        lassign $plan gate depth ancestors source
        set buffer [buffer_before [$gate findITerm CLK] $master [balance_name]]
        set input [$buffer findITerm A]
        $input disconnect
        $input connect $source
        lappend feeds [list $gate $buffer $depth $ancestors]
    }
    if {![llength $feeds]} {
        return
    }
    remove_unloaded
    detailed_placement -max_displacement {1000 300}
    estimate_parasitics -placement

    set delays {}
    foreach feed $feeds {
        lassign $feed gate buffer depth ancestors
        set source_arrival [lindex [lsearch -inline -index 0 $ancestors [[$buffer findITerm A] getNet]] 1]
        lappend delays [expr {[pin_arrival [$gate findITerm CLK]] - $source_arrival}]
    }
    foreach feed $feeds delay $delays {
        lassign $feed gate buffer depth ancestors
        set input [$buffer findITerm A]
        $input disconnect
        $input connect [feed_source $ancestors $depth $delay $target]
    }
    remove_unloaded
    estimate_parasitics -placement
    puts [format "tree: %s, %d late clock gates fed from earlier nets, to %.1f ps" $clock [llength $feeds] \
        [expr {$target * 1e12}]]
}

# The tree builder balances the branches behind clock gates against the free
# registers only coarsely: after it, the registers of one gate arrived up to
# 90 ps after the mean at SS and those of another 60 ps before it. Each
# branch is therefore padded with delay buffers up to the latest leaf of the
# reference clock. The buffers are as strong as the tree's own, so that a
# chain does not slow the cell that it drives. The first pass takes a long
# delay and pads too little, and the next passes pad the rest with the delay
# measured across the chains so far, to the nearest buffer. Each pass is
# legalized before it is measured, and the delay is returned for the next
# clock.
proc balance_tree {clock reference buffer_cell step percentile rounding} {
    global leaf_latest padded
    set master [[ord::get_db] findMaster $buffer_cell]
    set block [ord::get_db_block]
    set root [[$block findBTerm $clock] getNet]
    set inserted 0
    set delay_sum 0.0
    set delay_count 0
    set padded {}
    for {set pass 0} {$pass < 4} {incr pass} {
        set leaf_latest {}
        set nets [tree_nets $clock]
        set latest [latest_leaves $nets $root]
        if {$pass == 0} {
            set target [leaf_percentile $clock $percentile]
            if {$reference ne $clock} {
                set target [leaf_percentile $reference $percentile]
            }
        }

        # delay of a buffer, measured across the last pass's chains
        foreach chain $padded {
            lassign $chain input head count
            if {$input ne ""} {
                set delay_sum [expr {$delay_sum + [pin_arrival $input] - [pin_arrival $head]}]
                incr delay_count $count
            }
            incr inserted $count
        }
        if {$delay_count} {
            set step [expr {$delay_sum / $delay_count}]
        }
        if {$pass == 3} {
            break
        }

        set padded {}
        pad_branches $nets $root 0.0 $target $step [expr {$pass == 0 ? 0.0 : $rounding}] $master
        if {![llength $padded]} {
            break
        }
        detailed_placement -max_displacement {1000 300}
        estimate_parasitics -placement
    }
    puts [format "tree: %s, %d buffers padding its branches to %.1f ps of %s, %.1f ps a buffer" $clock $inserted \
        [expr {$target * 1e12}] $reference [expr {$step * 1e12}]]
    return $step
}

# Locations of instance pins in microns, as {x y}.
proc pin_location {iterm} {
    set box [[$iterm getInst] getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Groups of pins by location, cut in two across the longer side of their
# bounding box until each part is one group, each part in proportion to
# the groups that it holds. The groups are thus of even size. The k-means
# groups before them ranged up to 57 loads where 32 were asked for (run
# 71), and their clock pins were the clock slew misses of the sign-off.
proc split_points {points count} {
    if {$count <= 1 || [llength $points] <= 1} {
        return [list $points]
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -real -index $axis $points]
    set first [expr {$count / 2}]
    set cut [expr {int(round([llength $sorted] * double($first) / $count))}]
    return [concat [split_points [lrange $sorted 0 [expr {$cut - 1}]] $first] \
        [split_points [lrange $sorted $cut end] [expr {$count - $first}]]]
}

proc location_groups {iterms count} {
    set points {}
    set index 0
    foreach iterm $iterms {
        lappend points [concat [pin_location $iterm] $index]
        incr index
    }
    set groups {}
    foreach part [split_points $points $count] {
        if {![llength $part]} {
            continue
        }
        set sx 0.0
        set sy 0.0
        foreach point $part {
            set sx [expr {$sx + [lindex $point 0]}]
            set sy [expr {$sy + [lindex $point 1]}]
        }
        lappend groups [list [list [expr {$sx / [llength $part]}] [expr {$sy / [llength $part]}]] \
            [lmap point $part {lindex $iterms [lindex $point 2]}]]
    }
    return $groups
}

# A clock gate that drives a large part of a unit gets a deep branch of its
# own, and the tree then clocks it 300 to 400 ps ahead of its registers,
# which its enable pays for. Each such gate is therefore cloned, with the
# same clock and enable, once for each group of its loads by location, and
# each clone stands at the centre of its group.
proc split_clock_gates {limit span} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set gates 0
    set clones 0
    foreach inst [$block getInsts] {
        if {![is_clock_gate $inst]} {
            continue
        }
        set output [[$inst findITerm GCLK] getNet]
        if {$output eq "NULL"} {
            continue
        }
        set loads [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        set points [lmap iterm $loads {pin_location $iterm}]
        set xs [lmap point $points {lindex $point 0}]
        set ys [lmap point $points {lindex $point 1}]
        set extent [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
            + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        set count [expr {max(int(ceil([llength $loads] / double($limit))), int(ceil($extent / $span)))}]
        if {$count <= 1} {
            continue
        }
        set groups [location_groups $loads $count]
        set index 0
        foreach group $groups {
            lassign $group center members
            if {$index == 0} {
                set gate $inst
            } else {
                set gate [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_split_$index"]
                foreach pin {CLK ENA SE} {
                    set net [[$inst findITerm $pin] getNet]
                    if {$net ne "NULL"} {
                        [$gate findITerm $pin] connect $net
                    }
                }
                set net [odb::dbNet_create $block "[$output getName]_split_$index"]
                $net setSigType CLOCK
                [$gate findITerm GCLK] connect $net
                foreach iterm $members {
                    $iterm disconnect
                    $iterm connect $net
                }
                incr clones
            }
            lassign $center x y
            $gate setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
            $gate setPlacementStatus PLACED
            incr index
        }
        incr gates
    }
    puts "tree: $gates clock gates over $limit loads or $span um split into $clones more"
}
