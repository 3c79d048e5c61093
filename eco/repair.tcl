source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/tree.tcl
source $::env(FLOW_DIR)/balance.tcl
source [file dirname [info script]]/sites.tcl
set SIGNOFF_MODE $::env(MODE)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1

set db [ord::get_db]
set block [ord::get_db_block]
set round $::env(ECO_ROUND)

# parasitics of the routed layout
# The SPEF is read before and after the SDC, as in the 1.1 ECO, so that the
# port budgets and the output loads are timed on the extracted wires.
foreach corner {slow fast} {
    read_spef -corner $corner $::env(SPEF_FILE)
}
read_sdc $::env(SDC_FILE)
foreach corner {slow fast} {
    read_spef -corner $corner $::env(SPEF_FILE)
}

# cells of the change and cells of 1.1
# The repairs may size only the change's own cells. Setup repair sizes
# alone, and runs with every 1.1 cell dont_touch. Hold repair inserts
# buffers alone, and runs without the marks, because a dont_touch load
# stops it (RSZ-3009 on a new flop that drives a 1.1 flop's scan input).
# The session stops if a 1.1 cell was resized after all.
proc stage_cell {inst} {
    return [expr {[odb::dbIntProperty_find $inst eco_round] ne "NULL"}]
}

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return [lsort $pins]
}

proc freeze_start_cells {value} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {![stage_cell $inst] && ![is_fill $inst]} {
            $inst setDoNotTouch $value
        }
    }
}

set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}
set before_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        dict set before_nets [$net getName] [net_pins $net]
    }
}
protect_clock_tree

set stage_nets {}
if {[file exists $::env(STAGE_NETS_FILE)]} {
    set channel [open $::env(STAGE_NETS_FILE) r]
    foreach name [split [string trim [read $channel]] \n] {
        dict set stage_nets $name 1
    }
    close $channel
}

# pins near their slew or capacitance limit
# A report line gives the pin, its limit, its slew or load and the slack.
proc margin_pins {check} {
    set share [expr {1.0 - $::env(ELECTRICAL_MARGIN_PERCENT) / 100.0}]
    tee -quiet -variable text [list report_check_types -max_$check -max_count 5000]
    set pins {}
    set header 0
    foreach line [split $text \n] {
        if {[regexp {^Pin\s+Limit\s+\S+\s+Slack$} [string trim $line]]} {
            set header 1
        } elseif {[regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)( \((VIOLATED|MET)\))?$} [string trim $line] \
                -> name limit value]} {
            if {$value > $share * $limit} {
                lappend pins $name
            }
        } elseif {$header && ![regexp {^(-+|\s*|max .*)$} [string trim $line]]} {
            error "eco: unparsed line of the $check report: $line"
        }
    }
    if {!$header} {
        error "eco: the $check report has no table"
    }
    return $pins
}

# figures before the repair
set setup_margin $::env(ECO_SETUP_MARGIN_PS)
set setup [worst_slack -max -corner slow]
set hold [expr {min([worst_slack -min -corner slow], [worst_slack -min -corner fast])}]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts [format "eco: round %d, %s, setup %.1f ps at SS, hold %.1f ps, %d slew and capacitance misses" $round \
    $SIGNOFF_MODE $setup $hold $electrical]

if {$SIGNOFF_MODE eq "func"} {
    # latency of the new registers
    lassign [::clock_arrival::measure clk] name pins means
    set old {}
    set new {}
    dict for {pin corners} $pins {
        set time [dict get $corners slow]
        if {[stage_cell [[sta::sta_to_db_pin $pin] getInst]]} {
            lappend new $time
        } else {
            lappend old $time
        }
    }
    set mean [expr {[tcl::mathop::+ {*}$old] / [llength $old]}]
    set deviation [expr {sqrt([tcl::mathop::+ {*}[lmap time $old {expr {($time - $mean) ** 2}}]] / [llength $old])}]
    puts [format "eco: clk latency at SS, %d 1.1 registers %.1f to %.1f ps, mean %.1f ps, deviation %.1f ps" \
        [llength $old] [expr {[tcl::mathfunc::min {*}$old] * 1e12}] [expr {[tcl::mathfunc::max {*}$old] * 1e12}] \
        [expr {$mean * 1e12}] [expr {$deviation * 1e12}]]
    if {[llength $new]} {
        puts [format "eco: clk latency at SS, %d new registers %.1f to %.1f ps, mean %.1f ps" [llength $new] \
            [expr {[tcl::mathfunc::min {*}$new] * 1e12}] [expr {[tcl::mathfunc::max {*}$new] * 1e12}] \
            [expr {[tcl::mathop::+ {*}$new] / [llength $new] * 1e12}]]
    }
}
if {[info exists ::env(CHECK_ONLY)] && $::env(CHECK_ONLY)} {
    exit
}

if {$SIGNOFF_MODE eq "func"} {
    # slew and capacitance on the extracted wires of the change's nets
    # As in the 1.1 ECO, loads that the extracted wires put within the
    # margin, or the far half of the loads of a driver within it, go behind
    # a buffer halfway between the driver and them, eight loads at most to a
    # buffer. Only nets that this stage changed are buffered.
    set test_ports [get_ports {test_mode scan_en}]
    unset_case_analysis $test_ports
    set buffered {}
    set loads_within {}
    foreach check {slew capacitance} {
        foreach name [margin_pins $check] {
            if {[string first / $name] < 0} {
                continue
            }
            set iterm [sta::sta_to_db_pin [sta::find_pin $name]]
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || ![dict exists $stage_nets [$net getName]]} {
                continue
            }
            if {[$iterm isOutputSignal]} {
                set driver [$net getFirstOutput]
                lassign [pin_location $driver] driver_x driver_y
                set loads {}
                foreach load [$net getITerms] {
                    if {[$load isInputSignal]} {
                        lassign [pin_location $load] x y
                        lappend loads [list $load [expr {abs($x - $driver_x) + abs($y - $driver_y)}]]
                    }
                }
                set loads [lsort -real -decreasing -index 1 $loads]
                dict set buffered [$net getName] [lmap entry [lrange $loads 0 [expr {max(0, [llength $loads] / 2 - 1)}]] {
                    lindex $entry 0
                }]
            } else {
                dict lappend loads_within [$net getName] $iterm
            }
        }
    }
    dict for {name loads} $loads_within {
        if {![dict exists $buffered $name]} {
            dict set buffered $name $loads
        }
    }
    set_case_analysis 0 $test_ports
    set master [$db findMaster $::env(ECO_ELECTRICAL_BUFFER)]
    set index 0
    dict for {name loads} $buffered {
        set net [$block findNet $name]
        set driver [$net getFirstOutput]
        foreach group [location_groups $loads [expr {int(ceil([llength $loads] / 8.0))}]] {
            lassign $group centre members
            set buffer [odb::dbInst_create $block $master eco${round}_electrical_$index]
            set output [odb::dbNet_create $block eco${round}_electrical_${index}_net]
            foreach iterm $members {
                $iterm disconnect
                $iterm connect $output
            }
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $output
            lassign $centre x y
            if {$driver ne "NULL"} {
                lassign [pin_location $driver] driver_x driver_y
                set x [expr {($x + $driver_x) / 2.0}]
                set y [expr {($y + $driver_y) / 2.0}]
            }
            set dbu [$block getDbUnitsPerMicron]
            $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
            $buffer setPlacementStatus PLACED
            incr index
        }
    }
    puts "eco: $index buffers in front of loads within the electrical margin on [dict size $buffered] nets of the change"

    # setup by sizing the change's cells
    if {$setup < $setup_margin} {
        freeze_start_cells 1
        repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes $::env(REPAIR_PASSES) \
            -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_buffering
        freeze_start_cells 0
        protect_clock_tree
    }
}

# hold in this mode
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_R]
if {[catch {repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -setup_margin $::env(HOLD_SETUP_MARGIN_PS) \
        -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)} message]} {
    puts "eco: hold repair stopped: $message"
}
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_R]

# placement of new and resized cells
# Each takes the nearest free sites to where the repair put it, with the
# fill under them removed, and every other cell stays locked.
set moving {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        odb::dbIntProperty_create $inst eco_round $round
        lappend moving $inst
    } elseif {[dict get $before $name] ne [[$inst getMaster] getName]} {
        if {![stage_cell $inst]} {
            error "eco: the repair changed the 1.1 cell $name"
        }
        lappend moving $inst
    }
}
set places {}
foreach inst $moving {
    dict set places [$inst getName] [$inst getLocation]
    $inst setPlacementStatus NONE
}
read_sites
set fill_removed {}
foreach inst $moving {
    lassign [dict get $places [$inst getName]] x y
    foreach master [place_in_fill $inst $x $y] {
        dict incr fill_removed $master
    }
}
set status {}
set free [dict create {*}[concat {*}[lmap inst $moving {list [$inst getName] 1}]]]
foreach inst [$block getInsts] {
    if {![dict exists $free [$inst getName]]} {
        dict set status [$inst getName] [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
dict for {name placement} $status {
    [$block findInst $name] setPlacementStatus $placement
}
check_placement -verbose

foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
    }
}
global_connect

# nets to route again
set changed {}
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] ni {POWER GROUND}
            && (![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_pins $net])} {
        lappend changed $name
    }
}
foreach inst $moving {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend changed [$net getName]
        }
    }
}
set changed [lsort -unique $changed]
set channel [open $::env(NETS_FILE) w]
puts -nonewline $channel [join $changed \n]
close $channel
set channel [open $::env(STAGE_NETS_FILE) a]
foreach name $changed {
    puts $channel $name
}
close $channel
set added {}
foreach inst $moving {
    dict incr added [[$inst getMaster] getName]
}
puts "eco: round $round, $SIGNOFF_MODE, [llength $moving] cells added or resized ($added), [tcl::mathop::+ 0 {*}[dict values $fill_removed]] fill cells removed, [llength $changed] nets to route again"

write_db $::env(OUTPUT_DB)
