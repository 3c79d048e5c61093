source $::env(FLOW_DIR)/open.tcl

# The platform has one rules file, so the same parasitics serve both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(SPEF_FILE)
