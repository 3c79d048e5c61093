if {[catch {read_db $::env(INPUT_DB)} message]} {
    puts "FAIL cannot read $::env(INPUT_DB): $message"
    exit 1
}
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}
set listed {}

# A miss that signoff/pending lists under the key given is printed as listed
# and does not fail the check, as the sign-off treats its pending rows.
set pending_keys {}
set pending_file [expr {[info exists ::env(PENDING_FILE)] ? $::env(PENDING_FILE) : "signoff/pending"}]
if {[catch {open $pending_file} channel]} {
    puts "FAIL cannot read $pending_file: $channel"
    exit 1
}
foreach line [split [read $channel] \n] {
    if {[regexp {^(\S+)\s+\S} $line -> key] && ![string match *:* $key]} {
        lappend pending_keys $key
    }
}
close $channel

proc fail {message {key ""}} {
    if {$key ne "" && $key in $::pending_keys} {
        lappend ::listed $message
        puts "MISS $message, listed in signoff/pending as $key"
    } else {
        lappend ::failures $message
        puts "FAIL $message"
    }
}

proc area {inst} {
    set master [$inst getMaster]
    return [expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
}

proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {max(0.0, min($ax1, $bx1) - max($ax0, $bx0)) * max(0.0, min($ay1, $by1) - max($ay0, $by0))}]
}

# The box of an instance, row, pin or region boundary, in database units.
# The net that a net is a buffered copy of, through any repair buffers.
proc unbuffered {net} {
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
            return $net
        }
        set net [[$driver findITerm A] getNet]
    }
    return $net
}

proc box_of {object} {
    set box [expr {[string match *dbBox* $object] ? $object : [$object getBBox]}]
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set core [$block getCoreArea]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
set banks [lmap inst $macros {expr {[[$inst getMaster] getName] eq "fakeregfile_64x64" ? $inst : [continue]}}]
set stores [lmap inst $macros {expr {[[$inst getMaster] getName] eq "fakeregfile_128x64" ? $inst : [continue]}}]

# macro count and orientation
# Banks are mirrored pairs, so the west bank of a port faces east and the
# east bank faces west; north banks are flipped about the x axis as well.
if {[llength $banks] != 16 || [llength $stores] != $::env(ENGINES) || [llength $macros] != 16 + $::env(ENGINES)} {
    fail "[llength $banks] banks and [llength $stores] stores, [llength $macros] macros in all, where 16 + $::env(ENGINES) are planned"
}
set bank_order [lsort -dictionary [lmap inst $banks {$inst getName}]]
foreach inst $banks {
    set index [lsearch -exact $bank_order [$inst getName]]
    set north [expr {$index < 8}]
    set west [expr {$index % 2 == 0}]
    set wanted [lindex {{MY R0} {R180 MX}} $north [expr {!$west}]]
    if {[$inst getOrient] ne $wanted} {
        fail "bank $index [$inst getName] is [$inst getOrient], where $wanted faces its pins to its pair's channel"
    }
    set box [$inst getBBox]
    if {$north && [$box yMax] != [$core yMax] || !$north && [$box yMin] != [$core yMin]} {
        fail "bank $index [$inst getName] is not flush with the [expr {$north ? "north" : "south"}] core edge"
    }
}
foreach inst $stores {
    if {[$inst getOrient] ne "R0"} {
        fail "store [$inst getName] is [$inst getOrient], where R0 faces its pins west"
    }
}

# keep-outs
# No row may reach into a macro's halo, so that no cell stands against it.
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
foreach inst $macros {
    lassign [box_of $inst] x0 y0 x1 y1
    set grown [list [expr {$x0 - $halo + 1}] [expr {$y0 - $halo + 1}] [expr {$x1 + $halo - 1}] [expr {$y1 + $halo - 1}]]
    foreach row [$block getRows] {
        if {[overlap [box_of $row] $grown] > 0} {
            fail "row [$row getName] reaches into the keep-out of [$inst getName]"
            break
        }
    }
}

# utilization
# The core was sized from the synthesized cells, each scan flop counting as
# the DFFHQN that it replaced. Regions are measured on what stands in them.
# A filled layout, such as the ECO's, names its fill cells in FILL_CELLS,
# and they are not counted.
set fill_masters {}
if {[info exists ::env(FILL_CELLS)]} {
    set fill_masters $::env(FILL_CELLS)
}
set synthesized 0.0
set placed 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [area $inst]}]
        continue
    }
    if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST} || [string match TAPCELL* [$master getName]]
            || [lsearch -exact $fill_masters [$master getName]] >= 0} {
        continue
    }
    set placed [expr {$placed + [area $inst]}]

    # Timing-driven placement adds buffers named placeN, which are not part
    # of the synthesized netlist.
    if {[regexp {(^|/)place[0-9]+$} [$inst getName]]} {
        continue
    }
    if {[regexp {^SDFHx([0-9])_ASAP7_75t_([RL])$} [$master getName] -> drive vt]} {
        set master [$db findMaster DFFHQNx${drive}_ASAP7_75t_$vt]
    }
    set synthesized [expr {$synthesized + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set start [expr {($synthesized + $macro_area) / $core_area}]
puts [format "utilization: %.1f%% at the start (synthesized cells and macros), %.1f%% placed" \
    [expr {100 * $start}] [expr {100 * ($placed + $macro_area) / $core_area}]]
# Repair buffers count as synthesized cells here, so the starting figure is
# held to the plan only on a database from before repair, which names it.
if {[info exists ::env(CORE_UTILIZATION)] && abs($start - $::env(CORE_UTILIZATION)) > 0.01} {
    fail [format "starting utilization %.2f%% is not the planned %.0f%%" [expr {100 * $start}] [expr {100 * $::env(CORE_UTILIZATION)}]] \
        utilization
}
foreach region [$block getRegions] {
    set boxes [lmap box [$region getBoundaries] {box_of $box}]
    set free 0.0
    foreach box $boxes {
        set free [expr {$free + [overlap $box $box]}]
        foreach inst $macros {
            set free [expr {$free - [overlap $box [box_of $inst]]}]
        }
    }
    set used 0.0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [lsearch -exact $fill_masters [[$inst getMaster] getName]] >= 0} {
            continue
        }
        set cell [box_of $inst]
        foreach box $boxes {
            set used [expr {$used + [overlap $box $cell]}]
        }
    }
    set utilization [expr {$used / $free}]
    puts [format "region %s: %.1f%%" [$region getName] [expr {100 * $utilization}]]
    if {$utilization > $::env(REGION_LIMIT)} {
        fail [format "region %s is at %.1f%%, above %.0f%%" [$region getName] [expr {100 * $utilization}] [expr {100 * $::env(REGION_LIMIT)}]]
    }
}

# pin sides
set die [$block getDieArea]
set centre [expr {([$die xMin] + [$die xMax]) / 2}]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        fail "port $name has no pin"
        continue
    }
    lassign [box_of [lindex $pins 0]] x0 y0 x1 y1
    set side [expr {$x0 <= [$die xMin] ? "west" : $x1 >= [$die xMax] ? "east" : $y0 <= [$die yMin] ? "south" : $y1 >= [$die yMax] ? "north" : "inside"}]
    set x [expr {($x0 + $x1) / 2}]
    switch -glob $name {
        sym* {set wanted west}
        dec* {set wanted east}
        default {set wanted south}
    }
    if {$side ne $wanted} {
        fail "port $name is on the $side edge, not the $wanted"
    }
    if {$name in {clk hclk rst_n hresetn} && abs($x - $centre) > 10 * $dbu} {
        fail "port $name is [expr {abs($x - $centre) / $dbu}] um from the centre of the south edge"
    }
    if {[string match ahb_* $name] && $x < $centre || [regexp {^(scan_|test_mode)} $name] && $x > $centre} {
        fail "port $name is on the wrong side of the centre"
    }
    foreach pin $pins {
        foreach shape [$pin getBoxes] {
            if {[[$shape getTechLayer] getName] ni {M2 M3 M4 M5 M6 M7}} {
                fail "port $name has a pin on [[$shape getTechLayer] getName]"
            }
        }
    }
}

# signal and supply layers
# Signals may use M2 to M7, as the routing layers stored by the flow say. Supply straps may use only M1, M2, M8 and M9; a
# via stack leaves small landing pads on the layers between, which are vias.
set tech [$db getTech]
if {[$block getMinRoutingLayer] != [[$tech findLayer M2] getRoutingLevel] || [$block getMaxRoutingLayer] != [[$tech findLayer M7] getRoutingLevel]} {
    fail "signal routing layers are levels [$block getMinRoutingLayer] to [$block getMaxRoutingLayer], not M2 to M7"
}
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set segment [odb::dbWirePathShape]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial]} {
        continue
    }
    set layers {}
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $segment]} {
            set shape [$segment cget -shape]
            if {![$shape isVia]} {
                dict set layers [[$shape getTechLayer] getName] 1
            }
        }
    }
    foreach layer [dict keys $layers] {
        if {$layer ni {M2 M3 M4 M5 M6 M7}} {
            fail "signal net [$net getName] is routed on $layer"
            break
        }
    }
}
foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        fail "there is no $name net"
        continue
    }
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia]} {
                continue
            }
            set layer [[$shape getTechLayer] getName]
            if {$layer ni {M1 M2 M8 M9} && max([$shape getDX], [$shape getDY]) > 2 * $dbu} {
                fail "$name has a strap on $layer at [expr {[$shape xMin] / double($dbu)}] [expr {[$shape yMin] / double($dbu)}]"
                break
            }
        }
    }
}

# scan chains
# Each chain runs from scan_in to scan_out through SI and QN of every flop that
# the chain file lists, on one clock, and ends on no synchronizer's first
# stage. Every scan flop is in exactly one chain.
if {[catch {open $::env(CHAIN_FILE)} channel]} {
    fail "cannot read the chain file: $channel"
} else {
    set chains {}
    foreach line [split [read $channel] \n] {
        if {[regexp {^chain (\d+) (\S+) (\d+)$} $line -> chain clock length]} {
            dict set chains $chain [list $clock $length {}]
        } elseif {[regexp {^  (\S.*)$} $line -> flop] && [info exists chain]} {
            dict set chains $chain [list $clock $length [concat [lindex [dict get $chains $chain] 2] [list $flop]]]
        } elseif {[string trim $line] ne ""} {
            fail "unreadable line in the chain file: $line"
        }
    }
    close $channel
    if {[dict size $chains] != $::env(SCAN_CHAINS)} {
        fail "[dict size $chains] chains, where $::env(SCAN_CHAINS) are planned"
    }
    set seen {}
    dict for {chain entry} $chains {
        lassign $entry clock length flops
        set wanted [expr {$chain == $::env(SCAN_CHAINS) - 1 ? "hclk" : "clk"}]
        if {$clock ne $wanted || [llength $flops] != $length || $length == 0} {
            fail "chain $chain is on $clock with [llength $flops] of $length flops, where it belongs to $wanted"
            continue
        }
        if {[string match *first_stage* [lindex $flops end]]} {
            fail "chain $chain ends on the synchronizer stage [lindex $flops end]"
        }
        set driver [[$block findBTerm scan_in\[$chain\]] getNet]
        set broken 0
        foreach name $flops {
            set inst [$block findInst $name]
            if {$inst eq "NULL" || ![string match SDFH* [[$inst getMaster] getName]]} {
                fail "chain $chain names $name, which is no scan flop"
                set broken 1
                continue
            }
            if {[dict exists $seen $name]} {
                fail "$name is in chains [dict get $seen $name] and $chain"
            }
            dict set seen $name $chain
            if {!$broken && [unbuffered [[$inst findITerm SI] getNet]] ne $driver} {
                fail "chain $chain is broken at $name"
                set broken 1
            }
            set driver [[$inst findITerm QN] getNet]
        }
        if {!$broken && [unbuffered [[$block findBTerm scan_out\[$chain\]] getNet]] ne $driver} {
            fail "chain $chain does not end at scan_out\[$chain\]"
        }
    }
    set flops [lmap inst [$block getInsts] {expr {[string match SDFH* [[$inst getMaster] getName]] ? [$inst getName] : [continue]}}]
    foreach name $flops {
        if {![dict exists $seen $name]} {
            fail "scan flop $name is in no chain"
        }
    }
    puts "scan: [dict size $chains] chains, [dict size $seen] of [llength $flops] scan flops stitched"
}

if {[llength $failures]} {
    puts "check_floorplan: [llength $failures] failures, [llength $listed] listed misses"
    exit 1
}
if {[llength $listed]} {
    puts "check_floorplan: placement holds the floorplan and scan targets but [llength $listed] listed misses"
    exit 0
}
puts "check_floorplan: placement holds the floorplan and scan targets"
