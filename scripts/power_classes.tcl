# Power of the sign-off's workload run by cell class, and the clock duty of
# each register file pin, from the sign-off's own power and activity files.
source $::env(PLATFORM_TCL)
read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set power_dir $::env(SIGNOFF_DIR)/power
set activity_file $::env(SIGNOFF_DIR)/activity/activity.tcl
foreach file [list $power_dir/instances.tsv $activity_file] {
    if {![file exists $file]} {
        error "power_classes: missing $file"
    }
}

# class of each instance
# A cell that drives a clock net counts as a clock cell, clock gates
# included, before it counts as a register or a hold buffer. The resizer
# names a hold buffer hold and a number inside the module of the pin that
# it repairs, so the name is matched after the last slash.
set classes {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    set output [$inst getFirstOutput]
    if {[$master isBlock]} {
        set class "register files"
    } elseif {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
        set class "cells that drive clock nets"
    } elseif {[regexp {^(DFF|SDF|DLL|DHL)} [$master getName]]} {
        set class "registers"
    } elseif {[regexp {(^|/)hold[0-9]+$} $name]} {
        set class "hold buffers"
    } else {
        set class "other cells"
    }
    dict set classes [string map {\\ {}} $name] $class
}

# power by class
set totals {}
set counts {}
set channel [open $power_dir/instances.tsv r]
gets $channel header
if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
    error "power_classes: unexpected header in instances.tsv: $header"
}
set lines 0
while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
        error "power_classes: unparsed line in instances.tsv: $line"
    }
    set name [lindex $fields 0]
    if {![dict exists $classes $name]} {
        error "power_classes: $name of instances.tsv is not in the database"
    }
    set class [dict get $classes $name]
    dict incr counts $class
    if {![dict exists $totals $class]} {
        dict set totals $class 0.0
    }
    dict set totals $class [expr {[dict get $totals $class] + [lindex $fields 5]}]
    incr lines
}
close $channel
if {!$lines} {
    error "power_classes: instances.tsv has no instances"
}
set all 0.0
foreach class {"register files" "cells that drive clock nets" "registers" "hold buffers" "other cells"} {
    set total [expr {[dict exists $totals $class] ? [dict get $totals $class] : 0.0}]
    set count [expr {[dict exists $counts $class] ? [dict get $counts $class] : 0}]
    set all [expr {$all + $total}]
    puts [format "power: %-28s %6d cells %8.2f mW" $class $count [expr {$total * 1e3}]]
}
puts [format "power: %-28s %6d cells %8.2f mW" total $lines [expr {$all * 1e3}]]

# clock duty of the register file pins
# The activity file gives each pin's transitions a second. A pin clocked in
# every cycle toggles at the rate of the clk port.
namespace eval ::so {}
source $activity_file
if {![info exists ::so::activity(clk)]} {
    error "power_classes: no activity of clk in $activity_file"
}
set clock_rate [lindex $::so::activity(clk) 0]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [string map {\\ {} / .} [$inst getName]]
    set duties {}
    foreach pin {rclk wclk} {
        set key "$name.$pin"
        if {![info exists ::so::activity($key)]} {
            error "power_classes: no activity of $key"
        }
        lappend duties [expr {[lindex $::so::activity($key) 0] / $clock_rate}]
    }
    puts [format "duty: %-48s rclk %.3f wclk %.3f" [$inst getName] {*}$duties]
}
