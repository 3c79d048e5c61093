source $::env(FLOW_DIR)/open.tcl
set block [ord::get_db_block]

proc read_names {file} {
    if {![file exists $file]} {
        return {}
    }
    set channel [open $file r]
    set names [lsort -unique [lmap line [split [read $channel] \n] {expr {[string trim $line] eq "" ? [continue] : $line}}]]
    close $channel
    return $names
}

proc destroy_wire {net} {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        return 1
    }
    return 0
}

# nets that the change touched
set nets {}
foreach name [read_names $::env(NETS_FILE)] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco: no net $name, which $::env(NETS_FILE) names"
    }
    dict set nets $name $net
}

# A cell named in HELD_CELLS_FILE stopped an earlier attempt with DRT-1231,
# and a net in BROKEN_NETS_FILE was cut by the router's repair of another
# (DRT-0206), so those nets are routed again too.
set held_nets 0
foreach name [read_names $::env(HELD_CELLS_FILE)] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no cell $name, which $::env(HELD_CELLS_FILE) names"
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && ![dict exists $nets [$net getName]]} {
            dict set nets [$net getName] $net
            incr held_nets
        }
    }
}
set broken_nets 0
foreach name [read_names $::env(BROKEN_NETS_FILE)] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco: no net $name, which $::env(BROKEN_NETS_FILE) names"
    }
    if {![dict exists $nets $name]} {
        dict set nets $name $net
        incr broken_nets
    }
}

# The change was made in an earlier session, and the incremental global
# route takes up only a net whose pins differ from those that it started
# with. One pin of each net is therefore taken off before it starts and
# joined again after, and the net loses its wire, so that it is routed again
# whole. A pin joined again in the same session counted as no change.
set wires 0
set held_pins {}
dict for {name net} $nets {
    incr wires [destroy_wire $net]
    set iterm [lindex [$net getITerms] 0]
    if {$iterm ne ""} {
        $iterm disconnect
        lappend held_pins $iterm $net
    }
}
global_route -start_incremental
foreach {iterm net} $held_pins {
    $iterm connect $net
}
puts "eco: [dict size $nets] nets to route again, $wires of them with wires, $held_nets at cells that stopped the router, $broken_nets cut by it"
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_ROUTING_LAYERS)
global_route -end_incremental -congestion_iterations $::env(REPAIR_ROUTE_ITERATIONS) -allow_congestion -verbose

# detailed routing
# The router keeps every other wire as it is. A stop on pin access ends the
# session with status 3 once the cell is named in HELD_CELLS_FILE, and the
# driver runs the step again from its input database.
set route [list detailed_route -output_drc $::env(DRC_REPORT) -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1]
set start [clock seconds]
if {[catch {tee -variable route_log $route} message]} {
    if {[regexp {Pin (\S+) does not have access point} $route_log -> pin_name]} {
        set channel [open $::env(HELD_CELLS_FILE) a]
        puts $channel [string range $pin_name 0 [string last / $pin_name]-1]
        close $channel
        puts "eco: detailed route stopped with $message on $pin_name"
        exit 3
    }
    error "eco: detailed route stopped with $message"
}
unset route_log
puts "eco: detailed route of [dict size $nets] nets in [expr {[clock seconds] - $start}] s"
check_antennas -report_file $::env(ANTENNA_REPORT)

write_db $::env(OUTPUT_DB)
