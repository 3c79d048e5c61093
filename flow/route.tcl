source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/tree.tcl
set SIGNOFF_MODE func
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# trunk rule
# The trunk keeps the double spacing of the tree stage. With the
# tree of release 1.0 the router, with overflow left, took the rule off one
# net at a time and routed again, a few minutes each (runs 33 and 34), and
# the trunk was routed at default rules. The stage reports the nets that
# still have the rule after the route.
set ruled {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        lappend ruled $net
    }
}
puts "route: [llength $ruled] nets with a non-default rule"

# global routing
# Signals use M2 to M7 and the clock tree M4 to M7, as planned. M8 and M9
# carry the supply mesh only. Each of the router's extra iterations against
# overflow takes about 40 s here, so their number is bounded and what
# overflow is left is reported.
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_ROUTING_LAYERS)
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(ROUTING_ADJUSTMENT)
pin_access
global_route -congestion_iterations $::env(CONGESTION_ITERATIONS) -congestion_report_file $::env(CONGESTION_REPORT) \
    -allow_congestion -verbose
estimate_parasitics -global_routing
report_tree_figures "global route"

# The global route is saved for its congestion picture and for reading. The
# repair below must run in this session, because an incremental route on
# routes read back from a database stopped with GRT-0228 (an edge usage of
# 65535), even after the nets had been routed again.
write_db $::env(GLOBAL_ROUTE_DB)

protect_clock_tree

# repair on the routes
# The repair works at both corners on the routed parasitics. Its cells are
# legalized and their nets routed again incrementally.
if {$::env(ROUTE_REPAIR)} {
    unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_R]
    global_route -start_incremental
    repair_design -slew_margin $::env(ELECTRICAL_MARGIN_PERCENT) -cap_margin $::env(ELECTRICAL_MARGIN_PERCENT)
    repair_timing -setup -setup_margin 0 -repair_tns 100 -max_passes $::env(REPAIR_PASSES)
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -setup_margin $::env(HOLD_SETUP_MARGIN_PS) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
    detailed_placement -max_displacement {1000 300}
    check_placement -verbose
    global_route -end_incremental -congestion_iterations $::env(REPAIR_ROUTE_ITERATIONS) -allow_congestion -verbose \
        -congestion_report_file $::env(CONGESTION_REPORT).repair
    estimate_parasitics -global_routing
    report_tree_figures "global route, repaired"
}

# antenna repair on the guides
repair_antennas -iterations 3
check_placement -verbose

set kept 0
foreach net $ruled {
    if {[$net getNonDefaultRule] ne "NULL"} {
        incr kept
    }
}
puts "route: $kept of [llength $ruled] nets kept their non-default rule"

write_guides $::env(GUIDE_FILE)
write_db $::env(OUTPUT_DB)
