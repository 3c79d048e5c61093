source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/tree.tcl
set SIGNOFF_MODE func
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]

protect_clock_tree

# setup and hold repair at both corners
# The platform bars every cell with xp in its name. The hold buffers HB1xp67
# to HB4xp67 are freed here, because each gives about twice the delay of the
# smallest buffer for the same area.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_R]
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN_PS) -repair_tns 100 \
    -max_passes $::env(REPAIR_PASSES)
set before [llength [$block getInsts]]
# The repair stops with RSZ-0060 once it reaches its buffer limit. What it
# has inserted stays, and the misses left are reported below.
if {[catch {repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -setup_margin $::env(HOLD_SETUP_MARGIN_PS) \
    -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)} message]} {
    puts "cts: hold repair stopped: $message"
}
set hold_buffers [expr {[llength [$block getInsts]] - $before}]
puts "cts: $hold_buffers hold buffers"

# legal placement
detailed_placement -max_displacement {1000 300}
check_placement -verbose
global_connect
estimate_parasitics -placement
report_tree_figures "legal"

write_db $::env(OUTPUT_DB)
