source $::env(FLOW_DIR)/open.tcl

# the change's cells by round and master, and the fill as it stands
set block [ord::get_db_block]
set kinds {}
set fill {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set round [odb::dbIntProperty_find $inst eco_round]
    if {$round ne "NULL"} {
        dict incr kinds "[expr {[$round getValue] ? "repair round [$round getValue]" : "change"}] $master"
    } elseif {[lsearch -exact $::env(FILL_CELLS) $master] >= 0} {
        dict incr fill $master
    }
}
foreach kind [lsort [dict keys $kinds]] {
    puts [format "record: %4d %s" [dict get $kinds $kind] $kind]
}
puts "record: [tcl::mathop::+ 0 {*}[dict values $fill]] fill cells in the final layout"

# layout picture with the change marked
# The picture shows the box of the change's cells and 10 um around it, with
# the macros. A batch session has no selection to highlight with, so every
# other standard cell is removed in this session, which writes nothing back.
set dbu [$block getDbUnitsPerMicron]
set boxes {}
foreach inst [$block getInsts] {
    if {[odb::dbIntProperty_find $inst eco_round] ne "NULL"} {
        set box [$inst getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } elseif {![[$inst getMaster] isBlock]} {
        odb::dbInst_destroy $inst
    }
}
set area [list \
    [expr {[tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]] / double($dbu) - 10}] \
    [expr {[tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]] / double($dbu) - 10}] \
    [expr {[tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]] / double($dbu) + 10}] \
    [expr {[tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]] / double($dbu) + 10}]]
puts "record: [llength $boxes] cells of the change within $area um"
save_image -area $area -width 1000 \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(IMAGE_FILE)
