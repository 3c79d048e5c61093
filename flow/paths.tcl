source $::env(FLOW_DIR)/open.tcl
read_spef $::env(SPEF_FILE)
set SIGNOFF_MODE $::env(MODE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# worst paths of one mode at one corner
sta::redirect_file_begin $::env(REPORT_FILE)
puts "mode $SIGNOFF_MODE, corner $corner, routed parasitics, times in ps"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 2 -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count 2 -format full_clock_expanded -digits 1
sta::redirect_file_end
