source $::env(FLOW_DIR)/open.tcl
set SIGNOFF_MODE func
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
source $::env(FLOW_DIR)/tree.tcl
source $::env(FLOW_DIR)/balance.tcl
source $::env(FLOW_DIR)/chains.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# macro clock gates off the tree
# The tree builder puts the SRAMs on a macro tree of their own, clocked well
# ahead of their wrapper registers, and ignores set_clock_latency on their
# pins. Each macro's read and write clocks come from a clock gate of its
# own, so the CLK pins of those gates are taken off the clock net while the
# tree is built, and hung on the register tree afterwards at the planned
# offset.
set core_clock_net [[$block findBTerm clk] getNet]
set macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach pin {rclk wclk} {
        set driver [[[$inst findITerm $pin] getNet] getFirstOutput]
        if {$driver eq "NULL" || ![is_clock_gate [$driver getInst]]} {
            error "cts: [$inst getName]/$pin is not driven by a clock gate"
        }
        set gate_clock [[$driver getInst] findITerm CLK]
        if {[$gate_clock getNet] ne $core_clock_net} {
            error "cts: the gate of [$inst getName]/$pin is not on clk"
        }
        $gate_clock disconnect
        dict lappend macro_clock_pins [$inst getName] $gate_clock
    }
}
if {[dict size $macro_clock_pins] < 18} {
    error "cts: [dict size $macro_clock_pins] macros on clk, where 16 banks and a store for each engine are planned"
}

# clock gates with their loads
# The clones are legalized before the tree is built around them, because a
# group's centre can fall on a macro.
split_clock_gates $::env(CLOCK_GATE_LOADS) $::env(CLOCK_GATE_SPAN)

# Each register clock gate drives its loads itself, in a cell strong enough
# for 32 of them (49 ps at SS with 30 fF). Behind the synthesized ICGx1 the
# tree builder put three levels of buffers, and the gated registers arrived
# 107 ps after the free ones, up to which the free ones were padded. A gate
# behind another gate, as in the equalizer, gets a cell with a third of the
# clock pin load, because its driving gate also drives registers.
set gate_master [$db findMaster $::env(CLOCK_GATE_CELL)]
set inner_master [$db findMaster $::env(CLOCK_INNER_GATE_CELL)]
set swapped 0
foreach inst [$block getInsts] {
    if {![is_clock_gate $inst] || [[$inst findITerm CLK] getNet] eq "NULL"} {
        continue
    }
    set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
    set master [expr {$driver ne "NULL" && [is_clock_gate [$driver getInst]] ? $inner_master : $gate_master}]
    if {[$inst getMaster] ne $master} {
        $inst swapMaster $master
        incr swapped
    }
}
puts "cts: $swapped clock gates swapped to $::env(CLOCK_GATE_CELL) or $::env(CLOCK_INNER_GATE_CELL)"
foreach port {clk hclk} {
    group_free_registers $port $::env(CLOCK_FREE_GROUP) $::env(CLOCK_PAD_BUFFER)
}
detailed_placement -max_displacement {1000 300}

# clock trees
# Buffers are RVT only, with levels balanced across the clock gates. The
# tree's own non-default rule is left off, because repair after the tree can
# stop on it (ODB-0445), and the trunk gets one below.
# Leaf clusters are kept small, because a leaf net of the default 50 um
# diameter was the clock pin slew miss of the first full pass, and a leaf of
# 16 gates, whose clock pins are 5.5 fF each, arrived up to 40 ps after one
# of 16 registers. The tree's dummy loads are left out, since the branches
# are padded after the tree.
# Buffers are kept off the macros, which legalization otherwise moved them
# out of by up to 35 um.
# The clock gates and the free registers' buffers are clustered as plain
# sinks. Otherwise the builder gave the free registers a tree of their own
# behind eight delay buffers at the port, so that a path between a gated and
# a free register or a macro shared no clock cell below the port, and the
# derates took 32 ps of hold at FF from each such path (2,602 hold buffers
# against 1,070, run 40).
# Only the port nets are listed, so that the builder adds nothing behind a
# clock gate.
clock_tree_synthesis -buf_list $::env(CLOCK_BUFFERS) -root_buf $::env(CLOCK_ROOT_BUFFER) \
    -obstruction_aware -sink_clustering_enable -sink_clustering_size $::env(CLOCK_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CLOCK_CLUSTER_DIAMETER) -balance_levels -repair_clock_nets \
    -dont_use_dummy_load -apply_ndr none -no_insertion_delay \
    -clk_nets [lmap port {clk hclk} {[[$block findBTerm $port] getNet] getName}]
set_propagated_clock [all_clocks]

# leaf buffers of the clock gates
# A gate's clock pin takes 5.5 fF, twelve registers' worth, and the
# builder's BUFx8 leaves with four gates reached 62 ps of slew at SS on the
# estimated wires. Each leaf buffer that drives a gate is made stronger
# before the branches are measured and balanced.
set leaf_master [$db findMaster $::env(CLOCK_GATE_LEAF_BUFFER)]
set strengthened 0
foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {[$net getSigType] ne "CLOCK" || $driver eq "NULL" || ![is_buffer [$driver getInst]]
            || [[$driver getInst] getMaster] eq $leaf_master} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [is_clock_gate [$iterm getInst]]} {
            [$driver getInst] swapMaster $leaf_master
            incr strengthened
            break
        }
    }
}
puts "cts: $strengthened leaf buffers of clock gates made $::env(CLOCK_GATE_LEAF_BUFFER)"

# tree cells as built
set built {}
foreach inst [$block getInsts] {
    set output [$inst getFirstOutput]
    if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
        dict set built [$inst getName] [$inst getLocation]
    }
}

# legal placement of the tree
# The regions are inclusive, so new cells may stand in them without joining
# their groups. New cells that joined a group made the legalizer place every
# member of the group again, and the wire length grew by 30% instead of 5%.
detailed_placement -max_displacement {1000 300}
estimate_parasitics -placement
set moves {}
set moved {}
dict for {name location} $built {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        lassign [$inst getLocation] x y
        set move [expr {(abs($x - [lindex $location 0]) + abs($y - [lindex $location 1])) / double($dbu)}]
        lappend moves $move
        lappend moved [list $name $move]
    }
}
set moves [lsort -real $moves]
puts [format "cts: %d tree cells legalized, displacement median %.1f um, 99th percentile %.1f um, largest %.1f um" \
    [llength $moves] [lindex $moves [expr {[llength $moves] / 2}]] [lindex $moves [expr {int(0.99 * [llength $moves])}]] \
    [lindex $moves end]]
foreach entry [lrange [lsort -real -decreasing -index 1 $moved] 0 4] {
    puts [format "cts: %s moved %.1f um" {*}$entry]
}

# trunk at double spacing
# The trunk keeps the default width, because the kit forbids an even
# multiple of the least width on M4 to M7 (M4.W.3 and the like), and a wider
# wire on M5 met the narrower vias of its branches in bends (M5.AUX.3). Run
# 71 routed the trunk at double width, and every one of its 141 routing
# markers and 33 DRC markers lay on the trunk.
set tech [ord::get_db_tech]
set widths {}
set spacings {}
foreach name $::env(CLOCK_LAYERS) {
    set layer [$tech findLayer $name]
    lappend widths $name [expr {double([$layer getWidth]) / $dbu}]
    lappend spacings $name [expr {2.0 * [$layer getSpacing] / $dbu}]
}
create_ndr -name clock_trunk -width $widths -spacing $spacings

# The nets from the clock ports to the root buffers keep default rules. With
# the rule, the ECO route's repair of nearby nets cut both of them
# (DRT-0206), and routed again whole they left three spacing violations on
# M5 (runs 70 and 71).
set trunk_nets [lmap net [trunk_nets] {expr {[llength [$net getBTerms]] ? [continue] : $net}}]
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
}
puts "cts: [llength $trunk_nets] trunk nets at double spacing, the port nets at default rules"

# branch balance
# Gates whose registers arrive well after the rest are fed from earlier nets
# first. The early branches of both clocks are then padded up to a
# percentile of the core clock's register arrivals, because shift mode times
# the fabric registers against the core's. Padded up to the latest leaf, the
# tree of run 57 took 1,103 buffers.
set step 40e-12
feed_late_gates clk $::env(CLOCK_FEED_BUFFER) $step $::env(CLOCK_BALANCE_PERCENTILE)
foreach clock {clk hclk} {
    set step [balance_tree $clock clk $::env(CLOCK_PAD_BUFFER) $step $::env(CLOCK_BALANCE_PERCENTILE) \
        $::env(CLOCK_PAD_ROUNDING)]
}

# early macro clock
# The two clock gates of each macro get a buffer of their own beside them,
# fed from the latest ancestor net of the wrapper registers' leaf net whose
# arrival, with the buffer and the gate, puts the later macro clock pin at
# least the planned offset ahead of those registers. The delay is first
# estimated, then measured once on every branch and the choice made again.
# The tree's levels are too coarse for the offset, so buffers in front of
# the macro's own one, of about 30 ps each at SS, take up the rest, never
# more than keeps the offset.
set offset [expr {$::env(EARLY_MACRO_CLOCK_PS) * 1e-12}]
set branch_master [$db findMaster $::env(MACRO_CLOCK_BUFFER)]
set index 0
set branches {}
dict for {name gate_pins} $macro_clock_pins {
    set macro [$block findInst $name]
    set wrapper [string range $name 0 [string last / $name]]
    set buffer [odb::dbInst_create $block $branch_master macro_clock_buffer_$index]
    set branch_net [odb::dbNet_create $block macro_clock_$index]
    $branch_net setSigType CLOCK
    [$buffer findITerm Y] connect $branch_net
    foreach pin $gate_pins {
        $pin connect $branch_net
    }
    set gate_box [[[lindex $gate_pins 0] getInst] getBBox]
    $buffer setLocation [expr {[$gate_box xMin] - [$branch_master getWidth]}] [$gate_box yMin]
    $buffer setPlacementStatus PLACED
    lappend branches [list $macro $buffer [ancestor_nets [wrapper_leaf_net $wrapper]] [wrapper_arrival $wrapper] \
        [list [$macro findITerm rclk] [$macro findITerm wclk]]]
    incr index
}
detailed_placement -max_displacement {1000 300}
estimate_parasitics -placement

proc choose_sources {branches delays} {
    global offset
    foreach branch $branches delay $delays {
        lassign $branch macro buffer ancestors register_arrival clock_pins
        set best ""
        foreach entry $ancestors {
            lassign $entry net arrival
            set margin [expr {$register_arrival - $offset - $arrival - $delay}]
            if {$best eq "" || ($margin > -5e-12 && $margin < [lindex $best 1])} {
                set best [list $net $margin]
            }
        }
        set input [$buffer findITerm A]
        if {[$input getNet] ne "NULL"} {
            $input disconnect
        }
        $input connect [lindex $best 0]
    }
    estimate_parasitics -placement
}

# the later of each macro's two clock pins
proc branch_arrivals {branches} {
    return [lmap branch $branches {tcl::mathfunc::max {*}[lmap pin [lindex $branch 4] {pin_arrival $pin}]}]
}

# A branch's delay depends on the wire to its source, so the choice is made
# three times, each with the largest delay that the branch has shown. With
# one measurement, bank 2 of run 69 came out 45.9 ps ahead.
choose_sources $branches [lrepeat [llength $branches] 60e-12]
set delays [lrepeat [llength $branches] 0.0]
for {set round 0} {$round < 3} {incr round} {
    set measured {}
    foreach branch $branches arrival [branch_arrivals $branches] {
        set buffer [lindex $branch 1]
        set source [[$buffer findITerm A] getNet]
        set source_arrival [lindex [lsearch -inline -index 0 [lindex $branch 2] $source] 1]
        lappend measured [expr {$arrival - $source_arrival}]
    }
    set delays [lmap previous $delays delay $measured {expr {max($previous, $delay)}}]
    choose_sources $branches $delays
}
set trimmed 0
foreach branch $branches arrival [branch_arrivals $branches] {
    lassign $branch macro buffer ancestors register_arrival clock_pins
    set count [expr {int(floor(($register_arrival - $offset - $arrival) / 30e-12))}]
    for {set i 0} {$i < $count} {incr i} {
        buffer_before [$buffer findITerm A] $branch_master macro_clock_delay_$trimmed
        incr trimmed
    }
}
estimate_parasitics -placement

# The macros' inputs need 50 ps of hold, which the offset gives them.
set short 0
foreach branch $branches {
    lassign $branch macro buffer ancestors register_arrival clock_pins
    foreach pin $clock_pins {
        set ahead [expr {($register_arrival - [pin_arrival $pin]) * 1e12}]
        puts [format "cts: %s/%s fed from %s, %.1f ps ahead of its wrapper registers" [$macro getName] \
            [[$pin getMTerm] getName] [[[$buffer findITerm A] getNet] getName] $ahead]
        if {$ahead < 50.0} {
            incr short
        }
    }
}
if {$short} {
    error "cts: $short macro clock pins less than 50 ps ahead of their wrapper registers"
}

# scan chains by clock leaf
# Flops of one leaf net share their clock edge, so a hop within a leaf
# can't miss hold, while a hop between leaves can, by the skew between
# them. Each chain keeps its column of flops, and takes them a leaf at a
# time, the leaves in chain order by their centres, latest first within
# each run of four, and the flops of each leaf in the direction of travel.
# A hop between leaves that still misses hold gets its delay on the scan
# input, which only the scan path uses.

proc leaf_order {flops} {
    set groups {}
    foreach flop $flops {
        dict lappend groups [[[lindex $flop 0] findITerm CLK] getNet] $flop
    }
    set centres {}
    dict for {net members} $groups {
        set x 0.0
        set y 0.0
        foreach flop $members {
            set x [expr {$x + [lindex $flop 1] / double([llength $members])}]
            set y [expr {$y + [lindex $flop 2] / double([llength $members])}]
        }
        lappend centres [list $members $x $y]
    }
    set leaves [serpentine $centres]

    # Each run of four leaves in chain order is taken latest leaf first, so
    # that a hop inside the run goes from a later clock to an earlier one,
    # which can't miss hold in shift.
    set runs {}
    for {set first 0} {$first < [llength $leaves]} {incr first 4} {
        set run [lmap leaf [lrange $leaves $first [expr {$first + 3}]] {
            list $leaf [mean_arrival [lmap flop [lindex $leaf 0] {[lindex $flop 0] findITerm CLK}]]
        }]
        lappend runs {*}[lmap entry [lsort -real -decreasing -index 1 $run] {lindex $entry 0}]
    }
    set leaves $runs
    set order {}
    set index 0
    foreach leaf $leaves {
        set direction [expr {$index < [llength $leaves] / 2 ? "-increasing" : "-decreasing"}]
        lappend order {*}[lsort -real $direction -index 2 [lindex $leaf 0]]
        incr index
    }
    return $order
}

set domains [scan_flops]
connect_chains [chain_plan $domains $::env(SCAN_CHAINS) leaf_order] $::env(CHAIN_FILE)
puts "cts: chains stitched again by clock leaf, [remove_unloaded] unloaded buffers removed"

# legal placement of the branch and delay buffers
detailed_placement -max_displacement {1000 300}
check_placement -verbose
estimate_parasitics -placement

# port budgets after the tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
report_tree_figures "after the tree"

sta::redirect_file_begin $::env(REPORT_FILE)
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -format full_clock_expanded -digits 1
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 -format full_clock_expanded -digits 1
sta::redirect_file_end

write_db $::env(OUTPUT_DB)
