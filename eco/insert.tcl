source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/tree.tcl
source $::env(FLOW_DIR)/balance.tcl
source $::env(FLOW_DIR)/chains.tcl
source [file dirname [info script]]/sites.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# layout as signed off
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return [lsort $pins]
}

set start_cells {}
set start_status {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set start_status $name [$inst getPlacementStatus]
    if {![is_fill $inst]} {
        dict set start_cells $name [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
}
set start_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        dict set start_nets [$net getName] [net_pins $net]
    }
}

# change file
# Names in the change file are those of the database. Where the file writes a
# bus bit without the database's escapes, the escaped name is tried too.
proc find_inst {name} {
    set block [ord::get_db_block]
    foreach candidate [list $name [regsub -all {([][])} [string map {\\ {}} $name] {\\\1}]] {
        set inst [$block findInst $candidate]
        if {$inst ne "NULL"} {
            return $inst
        }
    }
    error "eco: no cell $name"
}

proc find_net {name} {
    set block [ord::get_db_block]
    foreach candidate [list $name [regsub -all {([][])} [string map {\\ {}} $name] {\\\1}]] {
        set net [$block findNet $candidate]
        if {$net ne "NULL"} {
            return $net
        }
    }
    error "eco: no net $name"
}

proc find_pin {instance pin} {
    set iterm [[find_inst $instance] findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: $instance has no pin $pin"
    }
    return $iterm
}

set new_cells {}
set clock_requests {}
set dead_cells {}

proc eco_add_cell {instance master_name} {
    global new_cells
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco: no master $master_name for $instance"
    }
    # A flattened name keeps its hierarchy's brackets escaped, as the 1.1
    # cells' names do, or the extracted parasitics do not match the cell.
    if {[string first / $instance] >= 0} {
        set instance [regsub -all {([][])} $instance {\\\1}]
    }
    if {[[ord::get_db_block] findInst $instance] ne "NULL"} {
        error "eco: a cell $instance exists already"
    }
    set inst [odb::dbInst_create [ord::get_db_block] $master $instance]
    odb::dbIntProperty_create $inst eco_round 0
    lappend new_cells $instance
}

proc eco_add_net {name} {
    if {[[ord::get_db_block] findNet $name] ne "NULL"} {
        error "eco: a net $name exists already"
    }
    odb::dbNet_create [ord::get_db_block] $name
}

# The change names input ports as the synthesized netlist has them, but in
# the layout each input port drives only its port buffer, or a hold buffer in
# front of it. A new cell's pin on a port's net is therefore joined to that
# buffer's output instead.
proc eco_connect {instance pin net} {
    set iterm [find_pin $instance $pin]
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    set target [find_net $net]
    if {[$iterm isInputSignal] && [llength [$target getBTerms]]} {
        foreach load [$target getITerms] {
            set buffer [$load getInst]
            if {[$load isInputSignal] && [odb::dbIntProperty_find $buffer eco_round] eq "NULL"
                    && [regexp {^(BUF|HB)} [[$buffer getMaster] getName]]} {
                set target [[$buffer findITerm Y] getNet]
                puts "eco: $instance/$pin joins the port buffer [$buffer getName] of $net"
                break
            }
        }
    }
    $iterm connect $target
}

proc eco_disconnect {instance pin} {
    [find_pin $instance $pin] disconnect
}

proc eco_clock {instance pin reference} {
    global clock_requests
    find_pin $instance $pin
    lappend clock_requests [list $instance $pin $reference]
}

proc eco_dead {instance} {
    global dead_cells
    lappend dead_cells $instance
}

source $::env(CHANGE_FILE)
puts "eco: change file [file tail $::env(CHANGE_FILE)], [llength $new_cells] cells, [llength $clock_requests] clock pins, [llength $dead_cells] cells named dead"
foreach name $dead_cells {
    set inst [find_inst $name]
    set loads 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            incr loads [expr {[llength [[$iterm getNet] getITerms]] - 1}]
        }
    }
    puts "eco: dead cell $name ([[$inst getMaster] getName]), $loads loads on its outputs"
}

# scan flip-flops
# The new flops come as DFFHQN and are rebuilt as the SDFH of the same drive
# and flavor, as the scan stage did, because SDFH adds SI and SE.
set flops {}
set swapped 0
foreach name $new_cells {
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_([RL])$} $master -> drive vt]} {
        set nets {}
        foreach pin {CLK D QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
        odb::dbIntProperty_create $inst eco_round 0
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$inst findITerm $pin] connect $net
            }
        }
        incr swapped
    } elseif {[regexp {^(DFF|DHL|DLL|SDF)} $master]} {
        error "eco: $name is a $master, which has no scan twin here"
    }
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}

# new clock gates
# Each new gate drives its registers itself, as every gate of the tree does,
# so it is made the tree's gate cell before it is placed.
set gates {}
foreach name $new_cells {
    set inst [$block findInst $name]
    if {[is_clock_gate $inst]} {
        $inst swapMaster [$db findMaster $::env(CLOCK_GATE_CELL)]
        set output [[$inst findITerm GCLK] getNet]
        if {$output eq "NULL"} {
            set output [odb::dbNet_create $block ${name}_clock]
            [$inst findITerm GCLK] connect $output
        }
        $output setSigType CLOCK
        dict set gates $name [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    }
}
puts "eco: $swapped flops rebuilt as scan flops, [dict size $gates] clock gates made $::env(CLOCK_GATE_CELL)"
set gate_clocks {}
set joins {}
foreach request $clock_requests {
    lassign $request instance pin reference
    set iterm [find_pin $instance $pin]
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    if {[dict exists $gates $reference]} {
        $iterm connect [[[$block findInst $reference] findITerm GCLK] getNet]
        dict lappend gates $reference $iterm
    } elseif {[dict exists $gates $instance]} {
        dict set gate_clocks $instance $reference
    } else {
        lappend joins [list $iterm $reference]
    }
}
dict for {name loads} $gates {
    dict set gates $name [lsort -unique $loads]
    if {![dict exists $gate_clocks $name]} {
        error "eco: the new clock gate $name has no clock"
    }
    if {![llength $loads]} {
        error "eco: the new clock gate $name clocks nothing"
    }
}

# placement of the new cells
# The clock gates are placed after their registers, at the centre of each
# group of them.
read_sites
set placed_cells [lmap name $new_cells {
    set inst [$block findInst $name]
    expr {[dict exists $gates $name] ? [continue] : $inst}
}]
set fill_removed [place_new_cells $placed_cells]

# clock gates by the tree's rule
# A gate with more loads, or loads over a wider span, than the tree's rule
# allows is cloned, with the same enable, once for each group of its loads
# by location, as the tree stage splits its gates.
set gate_cells {}
dict for {name loads} $gates {
    set inst [$block findInst $name]
    set points [lmap iterm $loads {pin_location $iterm}]
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set extent [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set count [expr {max(int(ceil([llength $loads] / double($::env(CLOCK_GATE_LOADS)))), \
        int(ceil($extent / $::env(CLOCK_GATE_SPAN))))}]
    set index 0
    foreach group [location_groups $loads $count] {
        lassign $group center members
        if {$index == 0} {
            set gate $inst
        } else {
            set gate [odb::dbInst_create $block [$inst getMaster] ${name}_split_$index]
            odb::dbIntProperty_create $gate eco_round 0
            foreach pin {ENA SE} {
                set net [[$inst findITerm $pin] getNet]
                if {$net ne "NULL"} {
                    [$gate findITerm $pin] connect $net
                }
            }
            set net [odb::dbNet_create $block ${name}_clock_split_$index]
            $net setSigType CLOCK
            [$gate findITerm GCLK] connect $net
            foreach iterm $members {
                $iterm disconnect
                $iterm connect $net
            }
            lappend new_cells [$gate getName]
            dict set gate_clocks [$gate getName] [dict get $gate_clocks $name]
        }
        lassign $center x y
        set master [$gate getMaster]
        foreach removed [place_in_fill $gate [expr {round($x * $dbu - [$master getWidth] / 2.0)}] \
                [expr {round($y * $dbu - [$master getHeight] / 2.0)}]] {
            dict incr fill_removed $removed
        }
        lappend gate_cells $gate
        incr index
    }
    puts "eco: clock gate $name with [llength $loads] registers over [format %.1f $extent] um, in $index groups"
}

# timing for the clock joins
set SIGNOFF_MODE func
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

# The tree's rule for the driver of a clock net: a clock gate drives at most
# CLOCK_GATE_LOADS loads within CLOCK_GATE_SPAN, the buffer of a group of
# free registers at most CLOCK_FREE_GROUP registers, and a leaf buffer of
# the builder at most CLOCK_CLUSTER_SIZE clock gates or buffers within
# CLOCK_CLUSTER_DIAMETER. A join may not widen a net's span beyond its own
# limit, or beyond what the net had already.
proc clock_loads {net} {
    return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

proc span_of {iterms} {
    set points [lmap iterm $iterms {pin_location $iterm}]
    if {![llength $points]} {
        return 0.0
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc net_rule {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return {}
    }
    set inst [$driver getInst]
    if {[is_clock_gate $inst]} {
        return [list gate $::env(CLOCK_GATE_LOADS) $::env(CLOCK_GATE_SPAN)]
    }
    if {![is_buffer $inst]} {
        return {}
    }
    foreach iterm [clock_loads $net] {
        set load [$iterm getInst]
        if {[is_clock_gate $load] || [is_buffer $load]} {
            return [list leaf $::env(CLOCK_CLUSTER_SIZE) $::env(CLOCK_CLUSTER_DIAMETER)]
        }
    }
    return [list group $::env(CLOCK_FREE_GROUP) $::env(CLOCK_GATE_SPAN)]
}

proc within_rule {net added} {
    set rule [net_rule $net]
    if {![llength $rule]} {
        return 0
    }
    lassign $rule kind limit span
    set loads [clock_loads $net]
    set before [span_of $loads]
    set after [span_of [concat $loads $added]]
    return [expr {[llength $loads] + [llength $added] <= $limit && $after <= max($before, $span)}]
}

# Whether a clock net is below a clock gate, and its clock port.
proc gated_net {net} {
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return 0
        }
        set inst [$driver getInst]
        if {[is_clock_gate $inst]} {
            return 1
        }
        set net [[$inst findITerm A] getNet]
    }
}

proc net_port {net} {
    while {![llength [$net getBTerms]]} {
        set inst [[$net getFirstOutput] getInst]
        set net [[$inst findITerm [expr {[is_clock_gate $inst] ? "CLK" : "A"}]] getNet]
    }
    return [[lindex [$net getBTerms] 0] getName]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# every register clock pin of a clock, with its place and arrival
set new_names [dict create {*}[concat {*}[lmap name $new_cells {list $name 1}]]]
set register_pins {}
foreach clock {clk hclk} {
    lassign [::clock_arrival::measure $clock] name pins means
    dict for {pin corners} $pins {
        set iterm [sta::sta_to_db_pin $pin]
        if {![dict exists $new_names [[$iterm getInst] getName]]} {
            dict lappend register_pins $clock [list $iterm [pin_location $iterm] [lindex [dict values $corners] 0]]
        }
    }
}

# The latency that a new register should have: the mean of the 32 registers
# of its clock nearest to it.
proc neighbour_latency {clock location} {
    global register_pins new_names
    set near {}
    foreach entry [dict get $register_pins $clock] {
        lassign $entry iterm place arrival
        if {![dict exists $new_names [[$iterm getInst] getName]]} {
            lappend near [list [distance $place $location] $arrival]
        }
    }
    set near [lrange [lsort -real -index 0 $near] 0 31]
    return [expr {[tcl::mathop::+ {*}[lmap entry $near {lindex $entry 1}]] / [llength $near]}]
}

# Candidate nets of a clock for a load at a location: leaf nets that drive
# clock gates, for a gate, or free register groups, for a register, each
# with the latency that its registers have.
proc clock_candidates {clock kind location} {
    set candidates {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set rule [net_rule $net]
        if {[lindex $rule 0] ne $kind || [gated_net $net] || [net_port $net] ne $clock} {
            continue
        }
        set loads [clock_loads $net]
        set points [lmap iterm $loads {pin_location $iterm}]
        set cx [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
        set cy [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
        set far [distance [list $cx $cy] $location]
        if {$far > 60.0} {
            continue
        }
        if {$kind eq "leaf"} {
            set registers {}
            foreach iterm $loads {
                if {[is_clock_gate [$iterm getInst]]} {
                    lappend registers {*}[gated_sinks [$iterm getInst]]
                }
            }
        } else {
            set registers $loads
        }
        if {![llength $registers]} {
            continue
        }
        lappend candidates [list $net $far [mean_arrival $registers]]
    }
    return $candidates
}

# Joins a clock pin to the candidate within the rule whose latency is nearest
# the target, a micron counting as half a picosecond.
proc join_nearest {iterm clock target candidates} {
    set best ""
    foreach candidate $candidates {
        lassign $candidate net far arrival
        if {![within_rule $net [list $iterm]]} {
            continue
        }
        set cost [expr {abs($arrival - $target) * 1e12 + 0.5 * $far}]
        if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $net $arrival]
        }
    }
    if {$best eq ""} {
        error "eco: no branch of $clock within the rule near [[$iterm getInst] getName]"
    }
    lassign $best cost net arrival
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
    return [list $net $arrival]
}

# clock joins
# Arrivals are all read before the first join, because each read after a
# change times the whole design again.
set plans {}
foreach gate $gate_cells {
    set clock [dict get $gate_clocks [$gate getName]]
    if {$clock ni {clk hclk}} {
        error "eco: the new clock gate [$gate getName] is clocked by $clock, where clk or hclk is expected"
    }
    set registers [gated_sinks $gate]
    set centre [list [expr {[tcl::mathop::+ {*}[lmap iterm $registers {lindex [pin_location $iterm] 0}]] / [llength $registers]}] \
        [expr {[tcl::mathop::+ {*}[lmap iterm $registers {lindex [pin_location $iterm] 1}]] / [llength $registers]}]]
    lappend plans [list [$gate findITerm CLK] $clock leaf [neighbour_latency $clock $centre]]
}
set free_registers {}
foreach join $joins {
    lassign $join iterm reference
    if {$reference in {clk hclk}} {
        dict lappend free_registers $reference $iterm
        continue
    }
    set register [find_inst $reference]
    set net [[$register findITerm CLK] getNet]
    if {[within_rule $net [list $iterm]]} {
        $iterm connect $net
        puts "eco: [[$iterm getInst] getName] joins [$net getName], the branch of $reference"
        continue
    }

    # A full branch behind a clock gate gives way to a copy of its gate with
    # the same enable, placed at the new register.
    set driver [[$net getFirstOutput] getInst]
    if {![is_clock_gate $driver]} {
        set clock [net_port $net]
        dict lappend free_registers $clock $iterm
        continue
    }
    set copy [odb::dbInst_create $block [$driver getMaster] [[$iterm getInst] getName]_gate]
    odb::dbIntProperty_create $copy eco_round 0
    foreach pin {ENA SE} {
        [$copy findITerm $pin] connect [[$driver findITerm $pin] getNet]
    }
    set output [odb::dbNet_create $block [$copy getName]_clock]
    $output setSigType CLOCK
    [$copy findITerm GCLK] connect $output
    $iterm connect $output
    lassign [pin_location $iterm] x y
    foreach removed [place_in_fill $copy [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]] {
        dict incr fill_removed $removed
    }
    lappend new_cells [$copy getName]
    dict set new_names [$copy getName] 1
    set clock [net_port [[$driver findITerm CLK] getNet]]
    lappend plans [list [$copy findITerm CLK] $clock leaf [neighbour_latency $clock [pin_location $iterm]]]
    puts "eco: [$driver getName] is full, [[$iterm getInst] getName] gets a copy of it"
}
# New free registers
# Nearly every free register group of the tree is full, so the new free
# registers of each clock get leaf buffers of their own, in groups by
# location within the rule, as the tree stage groups them, and each buffer
# joins a leaf of the tree as a clock gate does.
set free_master [$db findMaster $::env(CLOCK_PAD_BUFFER)]
set free_index 0
dict for {clock iterms} $free_registers {
    set count [expr {max(int(ceil([llength $iterms] / double($::env(CLOCK_FREE_GROUP)))), \
        int(ceil([span_of $iterms] / $::env(CLOCK_GATE_SPAN))))}]
    foreach group [location_groups $iterms $count] {
        lassign $group centre members
        set name eco1_clock_free_${clock}_$free_index
        set buffer [odb::dbInst_create $block $free_master $name]
        odb::dbIntProperty_create $buffer eco_round 0
        set output [odb::dbNet_create $block ${name}_net]
        $output setSigType CLOCK
        [$buffer findITerm Y] connect $output
        foreach iterm $members {
            $iterm connect $output
        }
        lassign $centre x y
        foreach removed [place_in_fill $buffer [expr {round($x * $dbu - [$free_master getWidth] / 2.0)}] \
                [expr {round($y * $dbu - [$free_master getHeight] / 2.0)}]] {
            dict incr fill_removed $removed
        }
        lappend new_cells $name
        dict set new_names $name 1
        lappend plans [list [$buffer findITerm A] $clock leaf [neighbour_latency $clock $centre]]
        puts "eco: [llength $members] free registers of $clock behind the new leaf buffer $name"
        incr free_index
    }
}

set candidates [lmap plan $plans {
    lassign $plan iterm clock kind target
    clock_candidates $clock $kind [pin_location $iterm]
}]
foreach plan $plans choices $candidates {
    lassign $plan iterm clock kind target
    lassign [join_nearest $iterm $clock $target $choices] net arrival
    puts [format "eco: %s/%s joins %s of %s, its registers at %.1f ps against %.1f ps of their neighbours" \
        [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$net getName] $clock [expr {$arrival * 1e12}] \
        [expr {$target * 1e12}]]
}
foreach gate $gate_cells {
    foreach iterm [concat [$gate findITerm CLK] [gated_sinks $gate]] {
        if {[$iterm getNet] eq "NULL"} {
            error "eco: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no clock"
        }
    }
}

# test enable of the new gates
# Each takes the scan enable net of the nearest 1.1 clock gate, a branch of
# the scan_en tree.
set old_gates [lmap inst [$block getInsts] {
    expr {[is_clock_gate $inst] && ![dict exists $new_names [$inst getName]] ? $inst : [continue]}
}]
foreach name $new_cells {
    set gate [$block findInst $name]
    if {![is_clock_gate $gate]} {
        continue
    }
    set here [pin_location [$gate findITerm CLK]]
    set nearest [lindex [lsort -real -index 1 [lmap other $old_gates {
        list $other [distance $here [pin_location [$other findITerm CLK]]]
    }]] 0 0]
    set test_enable [$gate findITerm SE]
    if {[$test_enable getNet] ne "NULL"} {
        $test_enable disconnect
    }
    $test_enable connect [[$nearest findITerm SE] getNet]
}

# scan chains
# The chain file of the tree stage gives each chain's order. Each new flop
# goes into the chain of its clock whose column holds it, where it costs the
# least wire, between two flops A and B: it takes B's scan input net, which
# A drives directly or through hold buffers, and drives B's scan input
# itself. It takes the scan enable net of B.
set chains {}
set channel [open $::env(START_CHAIN_FILE) r]
foreach line [split [read $channel] \n] {
    if {[regexp {^chain (\d+) (\S+) (\d+)$} $line -> chain clock length]} {
        dict set chains $chain [list $clock {}]
    } elseif {[regexp {^  (\S+)$} $line -> name]} {
        set entry [dict get $chains $chain]
        dict set chains $chain [list [lindex $entry 0] [concat [lindex $entry 1] [list $name]]]
    }
}
close $channel

# the flop whose QN drives a scan input, through buffers
proc scan_source {iterm} {
    set net [$iterm getNet]
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            return [$inst getName]
        }
        set net [[$inst findITerm A] getNet]
    }
}

dict for {chain entry} $chains {
    lassign $entry clock names
    foreach a [lrange $names 0 end-1] b [lrange $names 1 end] {
        if {[scan_source [[$block findInst $b] findITerm SI]] ne $a} {
            error "eco: chain $chain has $a before $b in the chain file, which the netlist does not"
        }
    }
}

proc inst_place {name} {
    global places
    if {![dict exists $places $name]} {
        set box [[[ord::get_db_block] findInst $name] getBBox]
        dict set places $name [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    }
    return [dict get $places $name]
}
set places {}

foreach flop $flops {
    set name [$flop getName]
    set clock [clock_root [$flop findITerm CLK]]
    set here [inst_place $name]
    set best ""
    dict for {chain entry} $chains {
        lassign $entry chain_clock names
        if {$chain_clock ne $clock} {
            continue
        }
        set xs [lmap other $names {lindex [inst_place $other] 0}]
        set low [tcl::mathfunc::min {*}$xs]
        set high [tcl::mathfunc::max {*}$xs]
        set outside [expr {max(0.0, $low - [lindex $here 0], [lindex $here 0] - $high)}]
        for {set index 1} {$index < [llength $names]} {incr index} {
            set a [inst_place [lindex $names $index-1]]
            set b [inst_place [lindex $names $index]]
            set cost [list $outside [expr {[distance $a $here] + [distance $here $b] - [distance $a $b]}]]
            if {$best eq "" || [lindex $cost 0] < [lindex $best 0 0]
                    || ([lindex $cost 0] == [lindex $best 0 0] && [lindex $cost 1] < [lindex $best 0 1])} {
                set best [list $cost $chain $index]
            }
        }
    }
    if {$best eq ""} {
        error "eco: no chain on $clock for $name"
    }
    lassign $best cost chain index
    lassign [dict get $chains $chain] chain_clock names
    set after [$block findInst [lindex $names $index]]
    set input [$after findITerm SI]
    set link [$input getNet]
    [$flop findITerm SI] connect $link
    set output [[$flop findITerm QN] getNet]
    if {$output eq "NULL"} {
        set output [odb::dbNet_create $block ${name}_scan]
        [$flop findITerm QN] connect $output
    }
    $input disconnect
    $input connect $output
    [$flop findITerm SE] connect [[$after findITerm SE] getNet]
    dict set chains $chain [list $chain_clock [linsert $names $index $name]]
    puts "eco: $name into chain $chain on $clock, between [lindex $names $index-1] and [lindex $names $index]"
}
set channel [open $::env(CHAIN_FILE) w]
dict for {chain entry} $chains {
    lassign $entry clock names
    puts $channel "chain $chain $clock [llength $names]"
    foreach name $names {
        puts $channel "  $name"
    }
}
close $channel

# legal placement
# Every 1.1 cell, fill included, is locked, so that only the new cells can
# move, and each gets its own status back afterwards.
foreach inst [$block getInsts] {
    if {[dict exists $start_status [$inst getName]]} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_status $name]} {
        $inst setPlacementStatus [dict get $start_status $name]
    }
}
check_placement -verbose

set moved 0
set removed_cells 0
dict for {name entry} $start_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        incr removed_cells
    } elseif {[list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]] ne $entry} {
        puts "eco: 1.1 cell $name moved or changed"
        incr moved
    }
}
if {$moved || $removed_cells} {
    error "eco: $moved 1.1 cells moved or changed and $removed_cells removed"
}

# supply pins of the new cells
global_connect

# figures
set added {}
foreach name $new_cells {
    dict incr added [[[$block findInst $name] getMaster] getName]
}
foreach master [lsort [dict keys $added]] {
    puts [format "eco: added %4d %s" [dict get $added $master] $master]
}
foreach master [lsort [dict keys $fill_removed]] {
    puts [format "eco: fill removed %4d %s" [dict get $fill_removed $master] $master]
}
puts "eco: [llength $new_cells] cells added, [tcl::mathop::+ 0 {*}[dict values $fill_removed]] fill cells removed, no 1.1 cell moved"

# latency of the new registers
estimate_parasitics -placement
lassign [::clock_arrival::measure clk] name pins means
set times {}
dict for {pin corners} $pins {
    if {![dict exists $new_names [[[sta::sta_to_db_pin $pin] getInst] getName]]} {
        lappend times [lindex [dict values $corners] 0]
    }
}
set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
set deviation [expr {sqrt([tcl::mathop::+ {*}[lmap time $times {expr {($time - $mean) ** 2}}]] / [llength $times])}]
puts [format "eco: clk, %d 1.1 registers, latency %.1f to %.1f ps, mean %.1f ps, deviation %.1f ps" [llength $times] \
    [expr {[tcl::mathfunc::min {*}$times] * 1e12}] [expr {[tcl::mathfunc::max {*}$times] * 1e12}] \
    [expr {$mean * 1e12}] [expr {$deviation * 1e12}]]
foreach clock {clk hclk} {
    lassign [::clock_arrival::measure $clock] name pins means
    dict for {pin corners} $pins {
        set inst [[sta::sta_to_db_pin $pin] getInst]
        if {[dict exists $new_names [$inst getName]]} {
            set time [lindex [dict values $corners] 0]
            puts [format "eco: latency %s %s %.1f ps, %+.1f ps from its neighbours" $clock [$inst getName] \
                [expr {$time * 1e12}] [expr {($time - [neighbour_latency $clock [pin_location [$inst findITerm CLK]]]) * 1e12}]]
        }
    }
}

# tree drivers against the rule
set over 0
set checked {}
foreach name $new_cells {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [dict exists $checked [$net getName]]} {
            continue
        }
        dict set checked [$net getName] 1
        set rule [net_rule $net]
        if {![llength $rule]} {
            continue
        }
        lassign $rule kind limit span
        set loads [clock_loads $net]
        puts [format "eco: clock net %s (%s), %d of %d loads, span %.1f um" [$net getName] $kind [llength $loads] $limit \
            [span_of $loads]]
        if {[llength $loads] > $limit} {
            incr over
        }
    }
}
if {$over} {
    error "eco: $over clock nets over the tree's rule"
}

# nets to route again
set changed {}
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] ni {POWER GROUND}
            && (![dict exists $start_nets $name] || [dict get $start_nets $name] ne [net_pins $net])} {
        lappend changed $name
    }
}
set channel [open $::env(NETS_FILE) w]
puts $channel [join [lsort $changed] \n]
close $channel
puts "eco: [llength $changed] nets to route again"

write_db $::env(OUTPUT_DB)
