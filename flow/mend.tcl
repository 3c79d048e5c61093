source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/tree.tcl
source $platform_dir/setRC.tcl

set SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $::env(SPEF_FILE)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
global_route -start_incremental

proc centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# slow clock gate groups beyond the tree's span
# The tree gives a clock gate at most CLOCK_GATE_LOADS loads within
# CLOCK_GATE_SPAN um of half perimeter, but its split can leave a group of
# the read crossbar with its loads far apart, whose clock pins then break
# the sign-off's 60 ps of slew at TT. A group over the span whose clock pins
# read more than MEND_CLOCK_SLEW_PS at SS is cut at the widest gap along the
# longer side of its box, and the part farther from the gate gets a copy of
# the gate at its centre, on the same clock, enable and test enable. Groups
# over the span but within the slew are left as the tree made them.
set span_limit [expr {$::env(CLOCK_GATE_SPAN) * $dbu}]
set slew_limit $::env(MEND_CLOCK_SLEW_PS)
set changed {}
set added {}
foreach gate [$block getInsts] {
    if {![is_clock_gate $gate]} {
        continue
    }
    set output [[$gate findITerm GCLK] getNet]
    if {$output eq "NULL"} {
        continue
    }
    set loads {}
    foreach iterm [$output getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
            lappend loads [list $iterm {*}[centre $iterm]]
        }
    }
    if {[llength $loads] < 2} {
        continue
    }
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$width + $height <= $span_limit} {
        continue
    }
    # the property is in the library's unit, ps
    set slew [tcl::mathfunc::max {*}[lmap load $loads {sta::get_property [sta_pin [lindex $load 0]] slew_max}]]
    if {$slew <= $slew_limit} {
        continue
    }

    set axis [expr {$width >= $height ? 1 : 2}]
    set loads [lsort -integer -index $axis $loads]
    set cut 1
    set widest -1
    for {set index 1} {$index < [llength $loads]} {incr index} {
        set gap [expr {[lindex $loads $index $axis] - [lindex $loads $index-1 $axis]}]
        if {$gap > $widest} {
            set widest $gap
            set cut $index
        }
    }
    set parts [list [lrange $loads 0 $cut-1] [lrange $loads $cut end]]
    set gate_position [lindex [centre [$gate findITerm GCLK]] $axis-1]
    set distances [lmap part $parts {
        expr {abs([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap load $part {lindex $load $axis}]]] / [llength $part] - $gate_position)}
    }]
    set far [lindex $parts [expr {[lindex $distances 1] > [lindex $distances 0]}]]

    set name [$gate getName]_far
    set copy [odb::dbInst_create $block [$gate getMaster] $name]
    set copy_net [odb::dbNet_create $block ${name}_clock]
    $copy_net setSigType CLOCK
    foreach pin {CLK ENA SE} {
        set net [[$gate findITerm $pin] getNet]
        if {$net ne "NULL"} {
            [$copy findITerm $pin] connect $net
            dict set changed [$net getName] $net
        }
    }
    [$copy findITerm GCLK] connect $copy_net
    set sum_x 0
    set sum_y 0
    foreach load $far {
        lassign $load iterm x y
        $iterm disconnect
        $iterm connect $copy_net
        incr sum_x $x
        incr sum_y $y
    }
    $copy setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
    $copy setPlacementStatus PLACED
    dict set changed [$output getName] $output
    dict set changed [$copy_net getName] $copy_net
    lappend added $copy
    puts [format "mend: %s spans %.1f um with %.1f ps of clock slew at SS, %d of %d loads moved to %s" [$gate getName] \
        [expr {double($width + $height) / $dbu}] $slew [llength $far] [llength $loads] $name]
}
puts "mend: [llength $added] clock gates copied"

# nets at the sign-off's rule markers
# The deck checks via rules that the router does not know. A V1.S.2 marker
# can lie between the vias of the CLK and GCLK pins of a clock gate, where
# routing its nets again, or mirroring the gate, puts the vias at the same
# place. The nets with a pin within MEND_MARKER_RADIUS um of a
# marker that MEND_MARKERS names (x and y in um) are therefore routed again
# with a V1 keep-out of that radius around the marker, which is removed once
# they are routed. The pins reach far enough to take vias elsewhere.
set radius [expr {round($::env(MEND_MARKER_RADIUS) * $dbu)}]
set via_layer [[ord::get_db_tech] findLayer V1]
set keep_outs {}
foreach {x y} $::env(MEND_MARKERS) {
    set point_x [expr {round($x * $dbu)}]
    set point_y [expr {round($y * $dbu)}]
    set found 0
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[$box xMin] > $point_x + $radius || [$box xMax] < $point_x - $radius
                || [$box yMin] > $point_y + $radius || [$box yMax] < $point_y - $radius} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            set pin [$iterm getBBox]
            if {[$pin xMin] <= $point_x + $radius && [$pin xMax] >= $point_x - $radius
                    && [$pin yMin] <= $point_y + $radius && [$pin yMax] >= $point_y - $radius} {
                dict set changed [$net getName] $net
                incr found
            }
        }
    }
    if {!$found} {
        error "mend: no signal pin within $::env(MEND_MARKER_RADIUS) um of the marker at $x $y"
    }
    lappend keep_outs [odb::dbObstruction_create $block $via_layer [expr {$point_x - $radius}] \
        [expr {$point_y - $radius}] [expr {$point_x + $radius}] [expr {$point_y + $radius}]]
    puts "mend: marker at $x $y, $found pins of signal nets near it, V1 kept out there"
}

if {![dict size $changed]} {
    puts "mend: nothing to mend, database passed on unchanged"
    write_db $::env(OUTPUT_DB)
    exit
}

# legal places for the copies alone
set locked {}
foreach inst [$block getInsts] {
    if {$inst ni $added && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement -max_displacement {100 20}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# routing of the changed nets
foreach net [dict values $changed] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "mend: [dict size $changed] nets to route again"
global_route -end_incremental -congestion_iterations $::env(REPAIR_ROUTE_ITERATIONS) -allow_congestion -verbose
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_ROUTING_LAYERS)
detailed_route -output_drc $::env(DRC_REPORT) -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
check_antennas -report_file $::env(ANTENNA_REPORT)
foreach keep_out $keep_outs {
    odb::dbObstruction_destroy $keep_out
}

write_db $::env(OUTPUT_DB)
