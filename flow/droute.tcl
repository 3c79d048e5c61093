source $::env(FLOW_DIR)/open.tcl
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5

# detailed routing
# The guides come with the global route in the database.
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_ROUTING_LAYERS)
detailed_route -output_drc $::env(DRC_REPORT) -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1

# antenna repair
set rounds 0
while {[check_antennas] && $rounds < $::env(ANTENNA_ROUNDS)} {
    repair_antennas
    detailed_route -output_drc $::env(DRC_REPORT) -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
    incr rounds
}
check_antennas -report_file $::env(ANTENNA_REPORT)

write_db $::env(OUTPUT_DB)
