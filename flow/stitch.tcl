source $::env(FLOW_DIR)/open.tcl
set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)
source $::env(FLOW_DIR)/chains.tcl

# chain plan
set domains [scan_flops]
set plan [chain_plan $domains $chains serpentine]

# stitching
connect_chains $plan $::env(CHAIN_FILE)

# ties left without loads
foreach inst [$block getInsts] {
    if {[string match TIE* [[$inst getMaster] getName]]} {
        set net [[lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
            odb::dbInst_destroy $inst
        }
    }
}
puts "stitch: [llength $plan] chains, [llength [dict get $domains clk]] clk flops, [llength [dict get $domains hclk]] hclk flops"

write_db $::env(OUTPUT_DB)
