source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/tree.tcl
set SIGNOFF_MODE func
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]

# parasitics of the routed design
# The routes are extracted in a session of their own, because extraction
# drops the router's patch wires from the database. Run 41's database,
# written after it, carried 27,000 minimum area markers of the sign-off.
foreach corner {slow fast} {
    read_spef -corner $corner $::env(SPEF_FILE)
}
report_tree_figures "routed"

set setup_miss [expr {[worst_slack -max -corner slow] < 0}]
set hold_miss [expr {min([worst_slack -min -corner slow], [worst_slack -min -corner fast]) < 0}]
if {$::env(ECO_ROUNDS) == 0} {
    puts "eco: no rounds set, database passed on unchanged"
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
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_R]

# cells as routed
set routed {}
foreach inst [$block getInsts] {
    dict set routed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# repair on the extracted parasitics
# Slew and capacitance are repaired first, on the routed wires that the
# repairs before routing only estimated.
global_route -start_incremental
repair_design
if {$setup_miss} {
    repair_timing -setup -setup_margin 0 -repair_tns 100 -max_passes $::env(REPAIR_PASSES)
}
if {$hold_miss} {
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -setup_margin $::env(HOLD_SETUP_MARGIN_PS) \
        -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
}

# Cells that the repair left alone are locked while the placement is made
# legal, so that only new and resized cells move and the routes of the rest
# stay valid.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $routed $name] && [dict get $routed $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]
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
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $routed $name] && [dict get $routed $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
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
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [expr {[llength [$block getInsts]] - [dict size $routed]}] cells added, [dict size $changed] nets to route again"
global_route -end_incremental -congestion_iterations $::env(REPAIR_ROUTE_ITERATIONS) -allow_congestion -verbose

# routing of the changed nets
# Routed in place, the changed nets stopped the detailed route with DRT-1231
# on the scan enable pin of an untouched register (run 46). Every signal wire
# is therefore destroyed and the whole design is routed again from the
# guides, which the incremental global route kept for the other nets.
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_ROUTING_LAYERS)
detailed_route -output_drc $::env(DRC_REPORT) -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
check_antennas -report_file $::env(ANTENNA_REPORT)

write_db $::env(OUTPUT_DB)

# timing after the round
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(SPEF_FILE)
foreach corner {slow fast} {
    read_spef -corner $corner $::env(SPEF_FILE)
}
report_tree_figures "after eco"
