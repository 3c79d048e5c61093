source $::env(FLOW_DIR)/open.tcl
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# taps
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $::env(MACRO_HALO) \
    -halo_width_y $::env(MACRO_HALO)

# supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# Supply straps run only on M8 and M9. The M9 straps of each net are closer
# than the 8.17 um span of a macro's M4 stripes, so every macro is crossed by
# both nets wherever it stands, and the floorplan makes every row segment wide
# enough to meet both. A via stack joins each M9 strap to every cell rail that
# it crosses, which leaves M3 to M7 free of straps. The M8 straps over the
# rows are added after pdngen, below. Closer to the core than 1.9 um, the ring
# cut off the outermost rails (PDN-0179).
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_ring -grid core -layers {M8 M9} -widths 1.0 -spacings 0.4 -core_offsets 1.9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
set pitch $::env(STRAP_PITCH)
set width $::env(STRAP_WIDTH)
add_pdn_stripe -grid core -layer M9 -width $width -spacing [expr {$pitch / 2 - $width}] -pitch $pitch \
    -offset [expr {$pitch / 4 - $width / 2}] -extend_to_core_ring
add_pdn_connect -grid core -layers {M1 M2}

# Each stack onto a rail is four cuts wide, since a rail carries a few
# microamperes. Across the whole 1.6 um strap its M7 pad broke the deck's
# 640 nm limit on M7 width (M7.W.2, 2,169 markers in the first full pass),
# and at five cuts its M5 and M7 pads were even multiples of the layers'
# minimum widths (M5.W.3, M7.W.3). The cut pitches keep the stacked vias at
# the deck's spacing on V6 and V8.
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch 0.114 -max_columns 4
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macro grids
# Each register file draws about 10 mA from each net through horizontal M4
# stripes, VDD and VSS in turn. An M8 stripe over each M4 stripe of its own
# net joins every M9 strap of that net over the macro, and one stack six cuts
# wide at the middle of the stripe joins it to M4. Six cuts keep its M5 pad
# within the deck's 480 nm. The stripes' phase differs between the two
# masters and with the row flip, so there is one grid for each master and
# phase, found from the placed macros' own pins.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set stripes {}
    foreach net_name {VDD VSS} {
        foreach {layer rect} [join [[$inst findITerm $net_name] getGeometries]] {
            lappend stripes [list [expr {([$rect yMin] + [$rect yMax]) / 2}] $net_name]
        }
    }
    set stripes [lsort -integer -index 0 $stripes]
    lassign [lindex $stripes 0] first_y first_net
    set spacing [expr {[lindex $stripes 1 0] - $first_y}]
    set offset [expr {double($first_y - [[$inst getBBox] yMin]) / $dbu}]
    dict lappend phases [list [[$inst getMaster] getName] $offset $first_net [expr {double($spacing) / $dbu}]] \
        [$inst getOrient]
}
set grid 0
dict for {phase orients} $phases {
    lassign $phase master offset first_net spacing
    set stripe_width [expr {min(0.48, $spacing - 0.128)}]
    define_pdn_grid -name macro_$grid -voltage_domains CORE -macro -cells $master -orient [lsort -unique $orients] \
        -halo {0 0 0 0} -starts_with [expr {$first_net eq "VDD" ? "POWER" : "GROUND"}]
    add_pdn_stripe -grid macro_$grid -layer M8 -width $stripe_width -spacing [expr {$spacing - $stripe_width}] \
        -pitch [expr {2 * $spacing}] -offset $offset
    add_pdn_connect -grid macro_$grid -layers {M4 M8} -cut_pitch 0.08 -max_columns 6
    add_pdn_connect -grid macro_$grid -layers {M8 M9} -cut_pitch 0.114
    puts [format "grid: macro_%d for %s %s, first stripe %s at %.3f um, M8 stripes %.3f um" \
        $grid $master [lsort -unique $orients] $first_net $offset $stripe_width]
    incr grid
}

pdngen

proc via_of {box} {
    return [expr {[$box getBlockVia] ne "NULL" ? [$box getBlockVia] : [$box getTechVia]}]
}

proc via_name {box} {
    return [[via_of $box] getName]
}

proc m5_half_width {via} {
    foreach box [$via getBoxes] {
        if {[[$box getTechLayer] getName] eq "M5"} {
            return [expr {([$box xMax] - [$box xMin]) / 2}]
        }
    }
    return 0
}

# rail stacks beside the macros
# Where an M9 strap stands partly outside a macro's halo, the macro's M8
# stripes reach out to its far edge, over rows beside the macro. The rail
# stacks on that strap then came as close as 28 nm to a stripe on M8, and
# their V8 cuts closer than 57 nm to the stripe's. Those stacks are removed
# with the fill pads that pdngen put in them, and their rails keep the stacks
# on the other straps.
set m2 [$tech findLayer M2]
set m8 [$tech findLayer M8]
set rail_strap [expr {round(0.144 * $dbu)}]
set clearance [expr {round(0.128 * $dbu)}]
set stripes {}
foreach net_name {VDD VSS} {
    foreach wire [[$block findNet $net_name] getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $m8 && [$box getDY] > $rail_strap} {
                lappend stripes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
}
foreach net_name {VDD VSS} {
    set stacks {}
    foreach wire [[$block findNet $net_name] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia]} {
                dict lappend stacks [$box getViaXY] $box
            } elseif {[$box getWireShapeType] eq "DRCFILL"} {
                set centre [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
                dict lappend stacks $centre $box
            }
        }
    }
    set removed 0
    dict for {origin boxes} $stacks {
        set names [lmap box $boxes {expr {[$box isVia] ? [via_name $box] : ""}}]
        set pad [lsearch -glob $names via7_8_*]
        if {[lsearch -glob $names VIA23*] < 0 || $pad < 0} {
            continue
        }
        set box [lindex $boxes $pad]
        set near 0
        foreach stripe $stripes {
            lassign $stripe left bottom right top
            if {[$box xMax] > $left && [$box xMin] < $right \
                && [$box yMin] < $top + $clearance && [$box yMax] > $bottom - $clearance} {
                set near 1
            }
        }
        if {$near} {
            foreach box $boxes {
                odb::dbSBox_destroy $box
            }
            incr removed
        }
    }
    puts "grid: $net_name, $removed rail stacks removed beside macro stripes"
}

# narrow rail stacks on M3
# A rail stack's M2 to M4 vias were four cuts wide, so its M3 pad of 370 nm
# covered ten M3 tracks at every rail of its net along the strap. The router
# left 25 shorts and 6 spacings onto these pads (run 41). Below M4 each stack
# keeps only its two middle cuts, and its pads keep the enclosures of the
# original via. A stack carries a few microamperes, so the drop through it
# hardly changes.
proc inner_cut_via {block via} {
    set name [$via getName]_inner
    set inner [$block findVia $name]
    if {$inner ne "NULL"} {
        return $inner
    }
    set cuts {}
    set metals {}
    foreach box [$via getBoxes] {
        if {[[$box getTechLayer] getType] eq "CUT"} {
            lappend cuts $box
        } else {
            lappend metals $box
        }
    }
    set nearest [tcl::mathfunc::min {*}[lmap box $cuts {expr {abs([$box xMin] + [$box xMax])}}]]
    set kept [lmap box $cuts {expr {abs([$box xMin] + [$box xMax]) == $nearest ? $box : [continue]}}]
    set left [tcl::mathfunc::min {*}[lmap box $cuts {$box xMin}]]
    set right [tcl::mathfunc::max {*}[lmap box $cuts {$box xMax}]]
    set kept_left [tcl::mathfunc::min {*}[lmap box $kept {$box xMin}]]
    set kept_right [tcl::mathfunc::max {*}[lmap box $kept {$box xMax}]]

    set inner [odb::dbVia_create $block $name]
    foreach box $kept {
        odb::dbBox_create $inner [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
    foreach box $metals {
        odb::dbBox_create $inner [$box getTechLayer] [expr {$kept_left - ($left - [$box xMin])}] [$box yMin] \
            [expr {$kept_right + ([$box xMax] - $right)}] [$box yMax]
    }
    return $inner
}

foreach net_name {VDD VSS} {
    set wire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
    set narrowed 0
    foreach old_wire [[$block findNet $net_name] getSWires] {
        foreach box [$old_wire getWires] {
            if {![$box isVia] || ![string match {VIA[23][34]_*} [via_name $box]]} {
                continue
            }
            lassign [$box getViaXY] x y
            set via [inner_cut_via $block [via_of $box]]
            odb::dbSBox_destroy $box
            odb::dbSBox_create $wire $via $x $y STRIPE
            incr narrowed
        }
    }
    puts "grid: $net_name, $narrowed vias below M4 narrowed to two cuts"
}

# rail straps on M8
# Over each M2 rail runs an M8 strap of the rail's own net, 0.144 um wide, so
# that the rails of both nets keep their stacks and the M8 straps join the M9
# straps into a mesh across the rows. The straps reach the M9 straps through
# the rail stacks, whose M8 pads lie within them. pdngen draws followpins on
# M8 only with vias to M2 along each whole rail, which would fill M3 to M7, so
# the straps are drawn here. They stop 0.128 um short of the macros' stripes.
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set rails {}
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $m2 && [$box getWireShapeType] eq "FOLLOWPIN"} {
                lappend rails [list [$box xMin] [expr {([$box yMin] + [$box yMax]) / 2}] [$box xMax]]
            }
        }
    }
    set wire [odb::dbSWire_create $net ROUTED]
    set trimmed 0
    foreach rail $rails {
        lassign $rail x0 y x1
        set y0 [expr {$y - $rail_strap / 2}]
        set y1 [expr {$y + $rail_strap / 2}]
        foreach stripe $stripes {
            lassign $stripe left bottom right top
            if {$bottom >= $y1 + $clearance || $top <= $y0 - $clearance \
                || $left >= $x1 + $clearance || $right <= $x0 - $clearance} {
                continue
            }
            if {$left - $x0 < $x1 - $right} {
                set x0 [expr {$right + $clearance}]
            } else {
                set x1 [expr {$left - $clearance}]
            }
            incr trimmed
        }
        if {$x1 > $x0} {
            odb::dbSBox_create $wire $m8 $x0 $y0 $x1 $y1 FOLLOWPIN
        }
    }
    puts "grid: $net_name, [llength $rails] rail straps on M8, $trimmed ends trimmed"
}

# cuts on V5
# The kit's rule for V5 allows one cut on a minimum-width M5 pad, so pdngen
# puts a single V5 cut in each macro stack, at 11.8 ohm, which was most of the
# stack's resistance. Copies of it are added here every 0.08 um to either
# side, as far as the stack's M5 pad reaches.
set cut_pitch [expr {round(0.08 * $dbu)}]

# The M6 pad of pdngen's V5 via is 54 nm tall and stood out of the stack's
# 32 nm M6 pad, which made the merged pad wide under the M6 spacing table
# (72 nm). The router left 41 such spacings at the two stores (run 41). The
# cuts of a macro stack therefore use a copy of the via whose M6 pad is only
# as tall as the cut, as in the kit's VIA56.
proc narrow_v5_via {block via} {
    set name [$via getName]_m6narrow
    set narrow [$block findVia $name]
    if {$narrow ne "NULL"} {
        return $narrow
    }
    set narrow [odb::dbVia_create $block $name]
    foreach box [$via getBoxes] {
        if {[[$box getTechLayer] getName] eq "V5"} {
            set cut_bottom [$box yMin]
            set cut_top [$box yMax]
        }
    }
    foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        set bottom [$box yMin]
        set top [$box yMax]
        if {[$layer getName] eq "M6"} {
            set bottom $cut_bottom
            set top $cut_top
        }
        odb::dbBox_create $narrow $layer [$box xMin] $bottom [$box xMax] $top
    }
    return $narrow
}
foreach net_name {VDD VSS} {
    set stacks {}
    foreach wire [[$block findNet $net_name] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia]} {
                dict lappend stacks [$box getViaXY] $box
            }
        }
    }
    set wire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
    set added 0
    dict for {origin boxes} $stacks {
        set names [lmap box $boxes {via_name $box}]
        set cut [lsearch -glob $names via5_6_*]
        set pad [lsearch -glob $names VIA45_*]
        if {$cut < 0 || $pad < 0 || [lsearch -glob $names VIA23*] >= 0} {
            continue
        }
        set via [via_of [lindex $boxes $cut]]
        set reach [expr {[m5_half_width [via_of [lindex $boxes $pad]]] - [m5_half_width $via]}]
        lassign $origin x y
        odb::dbSBox_destroy [lindex $boxes $cut]
        set via [narrow_v5_via $block $via]
        odb::dbSBox_create $wire $via $x $y STRIPE
        for {set offset $cut_pitch} {$offset <= $reach} {incr offset $cut_pitch} {
            odb::dbSBox_create $wire $via [expr {$x - $offset}] $y STRIPE
            odb::dbSBox_create $wire $via [expr {$x + $offset}] $y STRIPE
            incr added 2
        }
    }
    puts "grid: $net_name, $added V5 cuts added to the macro stacks"
}

# M6 pads of every stack
# pdngen also fills each stack's M6 with a pad 54 nm tall, and the rail
# stacks keep its V5 via with the same pad. With the narrow V5 via alone the
# router still left 29 M6 spacings and one M6 short after 64 iterations
# (run 45). The fill pads and the rail stacks' V5 vias are therefore cut to
# the height of the V6 cuts, the M6 minimum width, so that the normal 32 nm
# spacing applies around every stack.
set m6 [$tech findLayer M6]
set m6_width [$m6 getWidth]
foreach net_name {VDD VSS} {
    set wire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
    set vias 0
    set pads 0
    foreach old_wire [[$block findNet $net_name] getSWires] {
        foreach box [$old_wire getWires] {
            if {[$box isVia]} {
                if {![string match via5_6_* [via_name $box]] || [string match *_m6narrow [via_name $box]]} {
                    continue
                }
                lassign [$box getViaXY] x y
                set via [narrow_v5_via $block [via_of $box]]
                odb::dbSBox_destroy $box
                odb::dbSBox_create $wire $via $x $y STRIPE
                incr vias
            } elseif {[$box getTechLayer] eq $m6 && [$box getWireShapeType] eq "DRCFILL" && [$box getDY] > $m6_width} {
                set centre [expr {([$box yMin] + [$box yMax]) / 2}]
                set left [$box xMin]
                set right [$box xMax]
                odb::dbSBox_destroy $box
                odb::dbSBox_create $wire $m6 $left [expr {$centre - $m6_width / 2}] $right \
                    [expr {$centre + $m6_width / 2}] DRCFILL
                incr pads
            }
        }
    }
    puts "grid: $net_name, $vias V5 vias and $pads M6 pads cut to the M6 minimum width"
}

write_db $::env(OUTPUT_DB)
