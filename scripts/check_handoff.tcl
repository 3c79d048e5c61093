#!/usr/bin/env tclsh
if {![llength $argv]} {
    puts stderr "usage: tclsh check_handoff.tcl VIEW..."
    exit 2
}

set failures 0
proc fail {message} {
    puts "handoff: $message"
    incr ::failures
}

proc read_text {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

# views present and not empty
set views {}
foreach path $argv {
    set kind [string trimleft [file extension $path] .]
    if {$kind ni {v lef lib spef sdc}} {
        puts stderr "check_handoff: $path is no view that this check knows"
        exit 2
    }
    if {![file exists $path]} {
        fail "$path is missing"
    } elseif {[file size $path] == 0} {
        fail "$path is empty"
    } else {
        dict lappend views $kind $path
    }
}
if {$failures} {
    exit 1
}
foreach kind {v lef lib spef sdc} {
    if {![dict exists $views $kind]} {
        fail "no .$kind view given"
    }
}
if {$failures} {
    exit 1
}
if {[llength [dict get $views v]] != 1 || [llength [dict get $views lef]] != 1} {
    fail "exactly one netlist and one LEF are expected"
    exit 1
}

# netlist ports, one name a bit
# The netlist holds the one flat module of the block, so its port
# declarations are the ports of the block.
set netlist [lindex [dict get $views v] 0]
set text [read_text $netlist]
set modules [regexp -all -inline -line {^module\s+\\?([^\s(]+)} $text]
if {[llength $modules] != 2} {
    fail "$netlist: [expr {[llength $modules] / 2}] modules where one flat module is expected"
    exit 1
}
set design [lindex $modules 1]
set ports {}
foreach {match direction msb lsb name} [regexp -all -inline -line \
        {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?\\?(\S+?)\s*;} $text] {
    if {$msb eq ""} {
        lappend ports $name
    } else {
        set step [expr {$msb >= $lsb ? -1 : 1}]
        for {set bit $msb} {$bit != $lsb + $step} {incr bit $step} {
            lappend ports $name\[$bit\]
        }
    }
}
set ports [lsort -unique $ports]
if {![llength $ports]} {
    fail "$netlist: no port declaration found"
    exit 1
}
puts "handoff: $netlist, module $design, [llength $ports] port bits"

proc compare {path label names} {
    set missing {}
    foreach port $::ports {
        if {$port ni $names} {
            lappend missing $port
        }
    }
    set extra {}
    foreach name $names {
        if {$name ni $::ports} {
            lappend extra $name
        }
    }
    if {[llength $missing]} {
        fail "$path: [llength $missing] netlist ports have no $label, first [lrange $missing 0 4]"
    }
    if {[llength $extra]} {
        fail "$path: [llength $extra] ${label}s are no netlist port, first [lrange $extra 0 4]"
    }
    if {![llength $missing] && ![llength $extra]} {
        puts "handoff: $path, [llength $names] ${label}s equal the netlist's ports"
    }
}

# abstract pins
# The supply pins stand in the abstract only, since the netlist is written
# without supplies.
set lef [lindex [dict get $views lef] 0]
set uses {}
set obstructions 0
set macro ""
set pin ""
foreach line [split [read_text $lef] \n] {
    lassign [regexp -all -inline {\S+} $line] keyword name
    if {$keyword eq "MACRO"} {
        set macro $name
    } elseif {$macro ne $design} {
        continue
    } elseif {$keyword eq "PIN"} {
        set pin $name
        dict set uses $pin SIGNAL
    } elseif {$keyword eq "USE" && $pin ne ""} {
        dict set uses $pin $name
    } elseif {$keyword eq "OBS"} {
        set obstructions 1
    } elseif {$keyword eq "END" && $name eq $pin} {
        set pin ""
    } elseif {$keyword eq "END" && $name eq $design} {
        set macro ""
    }
}
set signal_pins {}
set supply_pins {}
dict for {name use} $uses {
    if {$use in {POWER GROUND}} {
        lappend supply_pins $name
    } else {
        lappend signal_pins $name
    }
}
if {![dict size $uses]} {
    fail "$lef: no macro $design with pins"
} else {
    if {![llength $supply_pins]} {
        fail "$lef: no supply pin"
    }
    if {!$obstructions} {
        fail "$lef: no obstructions"
    }
    compare $lef "LEF pin" [lsort $signal_pins]
}

# timing model pins
foreach lib [dict get $views lib] {
    set text [read_text $lib]
    set start [string first "cell (\"$design\")" $text]
    if {$start < 0} {
        fail "$lib: no cell $design"
        continue
    }
    set pins {}
    foreach {match name} [regexp -all -inline -line {^\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)} [string range $text $start end]] {
        lappend pins $name
    }
    compare $lib "Liberty pin" [lsort -unique $pins]
}

# parasitics and constraints
foreach spef [dict get $views spef] {
    set nets [regexp -all -line {^\*D_NET\s} [read_text $spef]]
    if {!$nets} {
        fail "$spef: no net parasitics"
    } else {
        puts "handoff: $spef, $nets nets"
    }
}
foreach sdc [dict get $views sdc] {
    set clocks [regexp -all -line {^create_clock\s} [read_text $sdc]]
    if {!$clocks} {
        fail "$sdc: no clock"
    } else {
        puts "handoff: $sdc, $clocks clocks"
    }
}

if {$failures} {
    puts "handoff: $failures failures"
    exit 1
}
puts "handoff: every view passed"
