proc is_fill {inst} {
    return [expr {[lsearch -exact $::env(FILL_CELLS) [[$inst getMaster] getName]] >= 0}]
}

# rows by height, and the cells that stand in each, as {x0 x1 inst fill}
proc read_sites {} {
    global site_rows site_cells site_width
    set block [ord::get_db_block]
    set site_rows {}
    set site_cells {}
    foreach row [$block getRows] {
        lassign [$row getOrigin] x y
        set site_width [[$row getSite] getWidth]
        set last [expr {$x + [$row getSiteCount] * [$row getSpacing]}]
        dict lappend site_rows $y [list $x $last [$row getOrient]]
    }
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
            continue
        }
        set box [$inst getBBox]
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        dict lappend site_cells [$box yMin] [list [$box xMin] [$box xMax] $inst [is_fill $inst]]
    }
}

# The leftmost site of a run of sites in [start, end) that is nearest to x
# and holds only fill.
proc nearest_run {cells start end width x grid_origin} {
    set blocked [lsort -integer -index 0 [lmap cell $cells {expr {[lindex $cell 3] ? [continue] : $cell}}]]
    set gaps {}
    set from $start
    foreach cell $blocked {
        lassign $cell x0 x1
        if {$x1 <= $from || $x0 >= $end} {
            continue
        }
        lappend gaps [list $from $x0]
        set from [expr {max($from, $x1)}]
    }
    lappend gaps [list $from $end]
    set best ""
    foreach gap $gaps {
        lassign $gap g0 g1
        if {$g1 - $g0 < $width} {
            continue
        }
        set site [expr {round(double($x - $grid_origin) / $::site_width) * $::site_width + $grid_origin}]
        set first [expr {int(ceil(double($g0 - $grid_origin) / $::site_width)) * $::site_width + $grid_origin}]
        set site [expr {max($first, min($site, $g1 - $width))}]
        if {$site < $first || $site + $width > $g1} {
            continue
        }
        if {$best eq "" || abs($site - $x) < abs($best - $x)} {
            set best $site
        }
    }
    return $best
}

# Places a cell with its lower left corner near (x, y), removes the fill
# under it and returns the masters of the fill removed. Every gap of the
# signed-off layout holds filler or decap cells, so a new cell takes the
# nearest run of sites that holds only those. The rest of the fill stays,
# and the final stage fills the gaps again.
proc place_in_fill {inst x y} {
    global site_rows site_cells
    set master [$inst getMaster]
    set width [$master getWidth]
    set best ""
    set rows [lsort -integer [dict keys $site_rows]]
    foreach row_y [lsort -real -command [list apply {{y a b} {
            expr {abs($a - $y) < abs($b - $y) ? -1 : abs($a - $y) > abs($b - $y) ? 1 : 0}}} $y] $rows] {
        if {$best ne "" && abs($row_y - $y) > [lindex $best 0]} {
            break
        }
        set cells [expr {[dict exists $site_cells $row_y] ? [dict get $site_cells $row_y] : {}}]
        foreach row [dict get $site_rows $row_y] {
            lassign $row start end orient
            set site [nearest_run $cells $start $end $width $x $start]
            if {$site eq ""} {
                continue
            }
            set cost [expr {abs($site - $x) + abs($row_y - $y)}]
            if {$best eq "" || $cost < [lindex $best 0]} {
                set best [list $cost $site $row_y $orient]
            }
        }
    }
    if {$best eq ""} {
        error "eco: no free sites for [$inst getName]"
    }
    lassign $best cost site row_y orient
    set removed {}
    set kept {}
    foreach cell [dict get $site_cells $row_y] {
        lassign $cell x0 x1 other fill
        if {$fill && $x1 > $site && $x0 < $site + $width} {
            lappend removed [[$other getMaster] getName]
            odb::dbInst_destroy $other
        } else {
            lappend kept $cell
        }
    }
    $inst setOrient $orient
    $inst setLocation $site $row_y
    $inst setPlacementStatus PLACED
    lappend kept [list $site [expr {$site + $width}] $inst 0]
    dict set site_cells $row_y $kept
    return $removed
}

# Mean location of the other pins on an instance's signal nets, each net
# counted once, or nothing where no other pin is placed. Clock nets and nets
# of more than 30 pins are left out, because they do not say where a cell
# belongs.
proc connection_centre {inst locations} {
    set sx 0.0
    set sy 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        set pins [$net getITerms]
        if {[llength $pins] > 30} {
            continue
        }
        set nx 0.0
        set ny 0.0
        set found 0
        foreach other $pins {
            set cell [$other getInst]
            if {$cell eq $inst} {
                continue
            }
            set name [$cell getName]
            if {[dict exists $locations $name]} {
                lassign [dict get $locations $name] x y
            } elseif {[$cell getPlacementStatus] ni {NONE UNPLACED}} {
                set box [$cell getBBox]
                set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
                set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
            } else {
                continue
            }
            set nx [expr {$nx + $x}]
            set ny [expr {$ny + $y}]
            incr found
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            set nx [expr {$nx + ([$box xMin] + [$box xMax]) / 2.0}]
            set ny [expr {$ny + ([$box yMin] + [$box yMax]) / 2.0}]
            incr found
        }
        if {$found} {
            set sx [expr {$sx + $nx / $found}]
            set sy [expr {$sy + $ny / $found}]
            incr count
        }
    }
    if {!$count} {
        return {}
    }
    return [list [expr {$sx / $count}] [expr {$sy / $count}]]
}

# Places new cells near their connections. Cells next to placed ones are
# seeded first, and the seeds are then relaxed towards the mean of their
# neighbours, so that a group of new cells settles between its anchors.
# Cells are placed largest first. Returns the fill removed, by master.
proc place_new_cells {insts} {
    set locations {}
    set pending $insts
    while {[llength $pending]} {
        set seeded {}
        set left {}
        foreach inst $pending {
            set centre [connection_centre $inst $locations]
            if {[llength $centre]} {
                lappend seeded [$inst getName] $centre
            } else {
                lappend left $inst
            }
        }
        if {![llength $seeded]} {
            error "eco: [llength $left] new cells with no connection to a placed one, such as [[lindex $left 0] getName]"
        }
        set locations [dict merge $locations $seeded]
        set pending $left
    }
    for {set pass 0} {$pass < 20} {incr pass} {
        set moved {}
        foreach inst $insts {
            dict set moved [$inst getName] [connection_centre $inst $locations]
        }
        set locations $moved
    }
    set removed {}
    foreach inst [lsort -command {apply {{a b} {
            expr {[[$b getMaster] getWidth] - [[$a getMaster] getWidth]}}}} $insts] {
        lassign [dict get $locations [$inst getName]] x y
        set x [expr {round($x - [[$inst getMaster] getWidth] / 2.0)}]
        set y [expr {round($y - [[$inst getMaster] getHeight] / 2.0)}]
        foreach master [place_in_fill $inst $x $y] {
            dict incr removed $master
        }
    }
    return $removed
}
