source $::env(FLOW_DIR)/open.tcl

# filler and decoupling cells
# RVT and LVT fillers only, so that the final netlist keeps to the product's
# two flavors.
filler_placement $::env(FILL_CELLS)
check_placement -verbose

# supply connections
# global_connect skips cells marked dont_touch, which the clock tree's cells
# are from the repairs on, so the marks are cleared first.
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
    }
}
global_connect

# final views
# The database and the DEF are written before any extraction, because the
# layout stream and sign-off read them as they are.
write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
write_verilog -remove_cells $::env(PHYSICAL_CELLS) $::env(OUTPUT_NETLIST)
