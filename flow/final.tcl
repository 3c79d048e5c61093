source $::env(FLOW_DIR)/open.tcl

# filler and decoupling cells
# Only RVT fillers are used, so that the final netlist keeps to the product's
# two flavors without adding a third.
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

# final views
# The database and the DEF are written before any extraction, because the
# layout stream and sign-off read them as they are.
write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
write_verilog -remove_cells $::env(PHYSICAL_CELLS) $::env(OUTPUT_NETLIST)
