source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/tree.tcl
set SIGNOFF_MODE func
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]

# cells as routed
# A cell's RVT and LVT masters differ only in their threshold layers, so a
# swap between them keeps the cell's place and its routes.
proc footprint {inst} {
    return [list [regsub {_ASAP7_75t_[RL]$} [[$inst getMaster] getName] {}] [$inst getLocation] [$inst getOrient]]
}

# A pin swap or a buffer keeps the cells' footprints but changes which pins
# a net joins.
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return [lsort $pins]
}

set routed {}
foreach inst [$block getInsts] {
    dict set routed [$inst getName] [footprint $inst]
}
set routed_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        dict set routed_nets [$net getName] [net_pins $net]
    }
}

# tie cells at their loads
# Synthesis maps the constants to one tie cell per module, and the tie in
# each engine drove 167 pins at 1.08 ns of slew once routed (run 48). The
# repairs leave a constant net alone, so every load gets its own tie cell in
# the repair below. In the resize stage the new cells led the route stage's
# incremental global route into GRT-0229, an edge usage taken below zero
# (run 49). Split before the incremental global route started, 124 of the
# new nets got no guides and stayed unrouted (run 52).
#
# The command replaces every tie cell, even one with a single load, so it
# runs only while some tie has more. In run 50 it renamed the 655 ties in
# each later round, and the legalizer moved them up to 10.8 um.
set shared_ties 0
foreach inst [$block getInsts] {
    if {[string match TIE* [[$inst getMaster] getName]]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 2} {
                incr shared_ties
            }
        }
    }
}

# parasitics of the routed design
# The routes are extracted in a session of their own, because extraction
# drops the router's patch wires from the database. Run 41's database,
# written after it, carried 27,000 minimum area markers of the sign-off.
foreach corner {slow fast} {
    read_spef -corner $corner $::env(SPEF_FILE)
}
report_tree_figures "routed"

# shift-mode hold of the crossings
# In shift both clocks come from the tester at one period, so the paths into
# the synchronizers' first stages keep their hold check there. Their func
# exceptions are taken off for the rest of the round, which then repairs hold
# for both modes. Run 46 missed such a hold check by 7.1 ps at FF in shift.
foreach from [list [get_clocks hclk] [get_clocks clk] [get_cells registers/operation*] \
        [get_cells registers/held_data*] [get_ports rst_n]] {
    sta::unset_path_exceptions -hold -from $from
}

set setup_margin $::env(ECO_SETUP_MARGIN_PS)
set setup_miss [expr {[worst_slack -max -corner slow] < $setup_margin}]
set hold_miss [expr {min([worst_slack -min -corner slow], [worst_slack -min -corner fast]) < 0}]
set electrical_misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts "eco: round $::env(ECO_ROUND), setup below margin $setup_miss, hold miss $hold_miss, $electrical_misses slew and capacitance misses, $shared_ties shared tie cells"
if {$::env(ECO_ROUND) > $::env(ECO_ROUNDS) || !($setup_miss || $hold_miss || $electrical_misses || $shared_ties)} {
    puts "eco: database passed on unchanged"
    write_db $::env(OUTPUT_DB)
    exit
}

protect_clock_tree

# Clock gates stay open to the repairs, which must buffer their enable nets
# and stop with RSZ-3006 where a gate is dont_touch.
foreach inst [[ord::get_db_block] getInsts] {
    if {[is_clock_gate $inst]} {
        $inst setDoNotTouch 0
    }
}

# repair on the extracted parasitics
# Slew and capacitance are repaired first, on the routed wires that the
# repairs before routing only estimated. Setup is repaired to a margin,
# because the nets routed again after the round come out longer than the
# repair estimates them. The hold buffers are freed for the hold repair only.
global_route -start_incremental
if {$shared_ties} {
    set before [llength [$block getInsts]]
    foreach port {TIELOx1_ASAP7_75t_R/L TIEHIx1_ASAP7_75t_R/H} {
        repair_tie_fanout -separation 0.5 [lindex [get_lib_pins */$port] 0]
    }
    puts "eco: [expr {[llength [$block getInsts]] - $before}] tie cells added"
}
repair_design
if {$setup_miss} {
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes $::env(REPAIR_PASSES)
}
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_R]
if {[catch {repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -setup_margin $::env(HOLD_SETUP_MARGIN_PS) \
        -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)} message]} {
    puts "eco: hold repair stopped: $message"
}
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_R]

# Cells that the repair left alone are locked while the placement is made
# legal, so that only new and resized cells move and the routes of the rest
# stay valid.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $routed $name] && [dict get $routed $name] eq [footprint $inst]
            && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement -max_displacement {100 20}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# nets whose pins changed
proc destroy_wire {net} {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        return 1
    }
    return 0
}

set changed {}
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] ni {POWER GROUND}
            && (![dict exists $routed_nets $name] || [dict get $routed_nets $name] ne [net_pins $net])} {
        dict set changed $name $net
    }
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $routed $name] && [dict get $routed $name] eq [footprint $inst]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set changed [$net getName] $net
        }
    }
}
foreach net [dict values $changed] {
    destroy_wire $net
}

# cells whose pins the router could not reach before
# A cell named here stopped an earlier attempt of this round with DRT-1231,
# and its nets are routed again with the changed ones.
set held_file $::env(HELD_CELLS_FILE)
set held_nets 0
if {[file exists $held_file]} {
    set channel [open $held_file r]
    foreach name [split [string trim [read $channel]] \n] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "eco: no cell $name, which $held_file names"
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                incr held_nets [destroy_wire [$iterm getNet]]
            }
        }
    }
    close $channel
}
puts "eco: [expr {[llength [$block getInsts]] - [dict size $routed]}] cells added, [dict size $changed] nets to route again, $held_nets more at cells that stopped the router"
global_route -end_incremental -congestion_iterations $::env(REPAIR_ROUTE_ITERATIONS) -allow_congestion -verbose

# routing of the changed nets
# The router can stop with DRT-1231 on a pin of a cell that the round did not
# touch, next to one that it placed (run 46, on a scan enable pin). The
# router keeps the wires of the stopped attempt, so the session ends with
# status 3 after it names the cell in HELD_CELLS_FILE, and flow/eco.sh runs
# the round again. The last attempt destroys every signal wire and routes the
# whole design from the guides, which costs one full detailed route and about
# 30 ps of setup.
if {$::env(ECO_FULL_ROUTE)} {
    puts "eco: every signal wire routed again"
    foreach net [$block getNets] {
        destroy_wire $net
    }
}
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_ROUTING_LAYERS)
set route [list detailed_route -output_drc $::env(DRC_REPORT) -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1]
if {[catch {tee -variable route_log $route} message]} {
    if {[regexp {Pin (\S+) does not have access point} $route_log -> pin_name]} {
        set channel [open $held_file a]
        puts $channel [string range $pin_name 0 [string last / $pin_name]-1]
        close $channel
        puts "eco: detailed route stopped with $message on $pin_name"
        exit 3
    }
    error "eco: detailed route stopped with $message"
}
unset route_log
check_antennas -report_file $::env(ANTENNA_REPORT)

write_db $::env(OUTPUT_DB)

# timing after the last round
if {$::env(ECO_ROUND) == $::env(ECO_ROUNDS)} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $::env(SPEF_FILE)
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(SPEF_FILE)
    }
    report_tree_figures "after eco"
    puts "eco: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance misses"
}
