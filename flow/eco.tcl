source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/tree.tcl
source $::env(FLOW_DIR)/balance.tcl
set SIGNOFF_MODE func
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1

set block [ord::get_db_block]

# cells as routed
# A cell's RVT and LVT masters differ only in their threshold layers, so a
# swap between them keeps the cell's place and its routes.
proc footprint {inst} {
    return [list [regsub {_ASAP7_75t_[RL]$} [[$inst getMaster] getName] {}] [$inst getLocation] [$inst getOrient]]
}

# A pin swap or a buffer keeps the cells' footprints but changes which pins
# a net joins.
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return [lsort $pins]
}

set routed {}
foreach inst [$block getInsts] {
    dict set routed [$inst getName] [footprint $inst]
}
set routed_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        dict set routed_nets [$net getName] [net_pins $net]
    }
}

# tie cells at their loads
# Synthesis maps the constants to one tie cell per module, and the tie in
# each engine drove 167 pins at 1.08 ns of slew once routed (run 48). The
# repairs leave a constant net alone, so every load gets its own tie cell in
# the repair below. In the resize stage the new cells led the route stage's
# incremental global route into GRT-0229, an edge usage taken below zero
# (run 49). Split before the incremental global route started, 124 of the
# new nets got no guides and stayed unrouted (run 52).
#
# The command replaces every tie cell, even one with a single load, so it
# runs only while some tie has more. In run 50 it renamed the 655 ties in
# each later round, and the legalizer moved them up to 10.8 um.
set shared_ties 0
foreach inst [$block getInsts] {
    if {[string match TIE* [[$inst getMaster] getName]]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 2} {
                incr shared_ties
            }
        }
    }
}

# parasitics of the routed design
# The routes are extracted in a session of their own, because extraction
# drops the router's patch wires from the database. Run 41's database,
# written after it, carried 27,000 minimum area markers of the sign-off.
#
# The SDC takes the port budgets from the register nearest the mean clock
# arrival, as the sign-off does, so it is read once the SPEF is. Read before
# it, the reference stood 32 ps earlier, and run 56's rounds saw +27 ps on an
# input path to a clock gate that the sign-off failed by 0.7 ps. The SPEF is
# read again after the SDC, because the output loads that the SDC sets are
# timed wrongly until it is.
proc read_routed_parasitics {} {
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(SPEF_FILE)
    }
    read_sdc $::env(SDC_FILE)
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(SPEF_FILE)
    }
}

read_routed_parasitics
report_tree_figures "routed"

# early branches
# The tree is balanced on estimated wires, and the routes move whole
# branches against each other by 10 ps and more, so the leaf nets of the
# core clock are measured again here. A leaf net with a register more than
# ECO_LATENCY_SPREAD_PS ahead of the latest register is an early branch.
proc clock_leaves {} {
    lassign [::clock_arrival::measure clk] name pins means
    set leaves {}
    dict for {pin corners} $pins {
        set iterm [sta::sta_to_db_pin $pin]
        dict lappend leaves [[$iterm getNet] getName] [dict get $corners slow]
    }
    return $leaves
}

proc early_leaves {leaves} {
    set latest [tcl::mathfunc::max {*}[concat {*}[dict values $leaves]]]
    set bound [expr {$latest - $::env(ECO_LATENCY_SPREAD_PS) * 1e-12}]
    set early {}
    dict for {net times} $leaves {
        if {[tcl::mathfunc::min {*}$times] < $bound} {
            lappend early $net
        }
    }
    return [list $latest $early]
}

lassign [early_leaves [clock_leaves]] latest_register early_branches

# shift-mode hold of the crossings
# In shift both clocks come from the tester at one period, so the paths into
# the synchronizers' first stages keep their hold check there. Their func
# exceptions are taken off for the rest of the round, which then repairs hold
# for both modes. Run 46 missed such a hold check by 7.1 ps at FF in shift.
foreach from [list [get_clocks hclk] [get_clocks clk] [get_cells registers/operation*] \
        [get_cells registers/held_data*] [get_ports rst_n]] {
    sta::unset_path_exceptions -hold -from $from
}

# pins near their slew or capacitance limit
# A report line gives the pin, its limit, its slew or load and the slack.
proc margin_pins {check} {
    set share [expr {1.0 - $::env(ELECTRICAL_MARGIN_PERCENT) / 100.0}]
    tee -quiet -variable text [list report_check_types -max_$check -max_count 5000]
    set pins {}
    set header 0
    foreach line [split $text \n] {
        if {[regexp {^Pin\s+Limit\s+\S+\s+Slack$} [string trim $line]]} {
            set header 1
        } elseif {[regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)( \((VIOLATED|MET)\))?$} [string trim $line] \
                -> name limit value]} {
            if {$value > $share * $limit} {
                lappend pins $name
            }
        } elseif {$header && ![regexp {^(-+|\s*|max .*)$} [string trim $line]]} {
            error "eco: unparsed line of the $check report: $line"
        }
    }
    if {!$header} {
        error "eco: the $check report has no table"
    }
    return $pins
}

proc margin_count {} {
    set test_ports [get_ports {test_mode scan_en}]
    unset_case_analysis $test_ports
    set count [expr {[llength [margin_pins slew]] + [llength [margin_pins capacitance]]}]
    set_case_analysis 0 $test_ports
    return $count
}

set margin_misses [margin_count]
set setup_margin $::env(ECO_SETUP_MARGIN_PS)
set setup_miss [expr {[worst_slack -max -corner slow] < $setup_margin}]
set hold_margin $::env(ECO_HOLD_MARGIN_PS)
set scan_enable [get_ports scan_en]
unset_case_analysis $scan_enable
set hold_miss [expr {min([worst_slack -min -corner slow], [worst_slack -min -corner fast]) < $hold_margin}]
set_case_analysis 0 $scan_enable
set electrical_misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts "eco: round $::env(ECO_ROUND), setup below margin $setup_miss, hold below margin $hold_miss, $electrical_misses slew and capacitance misses, $margin_misses pins within the margin, $shared_ties shared tie cells, [llength $early_branches] early clock branches"
if {![info exists ::env(OUTPUT_DB)]} {
    exit
}
if {$::env(ECO_ROUND) > $::env(ECO_ROUNDS)
        || !($setup_miss || $hold_miss || $electrical_misses || $margin_misses || $shared_ties || [llength $early_branches])} {
    puts "eco: database passed on unchanged"
    write_db $::env(OUTPUT_DB)
    exit
}

protect_clock_tree

# repair on the extracted parasitics
# Slew and capacitance are repaired first, on the routed wires that the
# repairs before routing only estimated. Setup is repaired to a margin,
# because the nets routed again after the round come out longer than the
# repair estimates them. The hold buffers are freed for the hold repair only.
#
# Setup repair only sizes cells and swaps their threshold. A pin swap, a
# clone or a removed buffer joins a pin to a net whose extracted network has
# no node at that pin, so the repair times the pin with no wire. On run 53's
# second round a swap of B and C on one OA211 dropped a 23.5 ps wire from
# the worst path, the round counted +21.1 ps where the route gave -9.3 ps,
# and sizing alone reached -4.0 ps. Rebuffering stopped run 54's third round
# with RSZ-0074 on a net that the incremental global route had not connected.
global_route -start_incremental
if {$shared_ties} {
    set before [llength [$block getInsts]]
    foreach port {TIELOx1_ASAP7_75t_R/L TIEHIx1_ASAP7_75t_R/H} {
        repair_tie_fanout -separation 0.5 [lindex [get_lib_pins */$port] 0]
    }
    puts "eco: [expr {[llength [$block getInsts]] - $before}] tie cells added"
}

# slew of the test nets
# The test ports are constants in func, and repair_design leaves a constant
# net alone. Their case analysis is lifted while it runs, because in run 55
# the scan enable pins of six clock gates that the tree had split far from
# their first copy were left at up to 393 ps of slew, against 320 ps.
set test_ports [get_ports {test_mode scan_en}]
unset_case_analysis $test_ports
repair_design -slew_margin $::env(ELECTRICAL_MARGIN_PERCENT) -cap_margin $::env(ELECTRICAL_MARGIN_PERCENT)

# slew and capacitance on the extracted wires
# repair_design times the routed nets by its own estimates (EST-0027), and
# on run 71 it left the scan enable pins of two far clock gate clones at
# 337 ps of slew against 320 ps. Loads that the extracted wires still put
# within the margin, or the far half of the loads of a driver within it,
# are moved behind a buffer halfway between the driver and those loads,
# eight loads at most to a buffer.
proc pin_center {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc buffer_loads {net loads master name} {
    set block [ord::get_db_block]
    set driver [$net getFirstOutput]
    set x 0.0
    set y 0.0
    foreach iterm $loads {
        lassign [pin_center $iterm] load_x load_y
        set x [expr {$x + $load_x / double([llength $loads])}]
        set y [expr {$y + $load_y / double([llength $loads])}]
    }
    if {$driver ne "NULL"} {
        lassign [pin_center $driver] driver_x driver_y
        set x [expr {($x + $driver_x) / 2.0}]
        set y [expr {($y + $driver_y) / 2.0}]
    }
    set buffer [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block ${name}_net]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
}

proc far_loads {net} {
    set driver [$net getFirstOutput]
    lassign [pin_center $driver] driver_x driver_y
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [pin_center $iterm] x y
            lappend loads [list $iterm [expr {abs($x - $driver_x) + abs($y - $driver_y)}]]
        }
    }
    set loads [lsort -real -decreasing -index 1 $loads]
    return [lmap entry [lrange $loads 0 [expr {max(0, [llength $loads] / 2 - 1)}]] {lindex $entry 0}]
}

set buffered {}
set skipped 0
foreach check {slew capacitance} {
    foreach name [margin_pins $check] {
        if {[string first / $name] < 0} {
            incr skipped
            continue
        }
        set pin [sta::find_pin $name]
        if {$pin eq "NULL" || $pin eq ""} {
            error "eco: no pin $name, which the $check report names"
        }
        set iterm [sta::sta_to_db_pin $pin]
        set net [$iterm getNet]
        if {[$net getSigType] eq "CLOCK"} {
            incr skipped
            continue
        }
        if {[dict exists $buffered [$net getName]]} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            dict set buffered [$net getName] [far_loads $net]
        } else {
            dict lappend loads_within [$net getName] $iterm
        }
    }
}
if {[info exists loads_within]} {
    dict for {name loads} $loads_within {
        if {![dict exists $buffered $name]} {
            dict set buffered $name $loads
        }
    }
}
set electrical_master [[ord::get_db] findMaster $::env(ECO_ELECTRICAL_BUFFER)]
set index 0
dict for {name loads} $buffered {
    if {![llength $loads]} {
        continue
    }
    foreach group [location_groups $loads [expr {int(ceil([llength $loads] / 8.0))}]] {
        buffer_loads [$block findNet $name] [lindex $group 1] $electrical_master electrical_$::env(ECO_ROUND)_$index
        incr index
    }
}
puts "eco: $index nets within the electrical margin buffered, $skipped ports and clock pins left to the sign-off"
set_case_analysis 0 $test_ports

# The endpoints left short are listed with the scan enable still held,
# because with it free the shift paths from scan_en, 2.2 ns long, lead the
# list at the core clock's period.
set endpoints {}
if {$setup_miss} {
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes $::env(REPAIR_PASSES) \
        -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_buffering
    set endpoints [lmap path [find_timing_paths -path_delay max -corner slow -group_path_count 200 \
        -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack -slack_max $setup_margin] {
        sta::sta_to_db_pin [$path pin]
    }]
}

# scan paths in the hold checks
# The scan enable is freed for the rest of the round, so that the hold repair
# below takes the shift paths into SE and SI with the rest. Their hold check
# is the same in both modes, because it counts from the same port budget and
# clock arrivals, and the tree's shift session is the only other repair of
# these paths. It is freed before the later-clock step and the pads, because
# a change of case analysis after such edits crashed OpenSTA
# (Search::deleteTags).
unset_case_analysis $scan_enable

# later capture clocks for the paths left
# Sizing stops a few ps short on paths whose capture registers stand on the
# earliest leaves of the tree, which routing spread from 53 to 94 ps. Such a
# register gets a buffer of its own in front of its clock pin. The buffer
# stays only where it raises the least setup slack of the register's paths,
# in and out, and leaves the hold of its data input above the margin at both
# corners, because hold repair can't buffer a path with little setup slack.
# Nor may it clock the register after the latest register of the round's
# start, so that the step does not spread the registers.
# The paths into its scan data and scan enable pins have setup to spare and
# are left to the hold repair below.
# In run 55 the first round gave 32 registers of the scheduler such a buffer
# of about 25 ps at SS, which took setup at SS from -11.2 to +14.1 ps, and
# the routed round read +14.7 ps. A register takes up to
# ECO_CLOCK_SKEW_BUFFERS such buffers in a chain in one round, one at a time
# while its setup stays below the margin.

# Each search frees the paths of the one before, so a slack is read at once.
proc least_slack {args} {
    set slacks [list 1.0]
    foreach path [find_timing_paths {*}$args] {
        lappend slacks [$path slack]
    }
    return [tcl::mathfunc::min {*}$slacks]
}

proc register_setup {inst} {
    return [expr {min([least_slack -path_delay max -corner slow -to [sta_pin [$inst findITerm D]]],
        [least_slack -path_delay max -corner slow -from [sta_pin [$inst findITerm CLK]]])}]
}

proc register_hold {inst} {
    return [expr {min([least_slack -path_delay min -corner slow -to [sta_pin [$inst findITerm D]]],
        [least_slack -path_delay min -corner fast -to [sta_pin [$inst findITerm D]]])}]
}

# A register on a path from an input port or to an output port is timed
# against the port budgets, which count from the mean clock arrival, so its
# clock stays where the tree put it. In run 57 the step moved
# scheduler/ready_count[6][2], which then set the port skew at 51.1 ps.
proc port_register {inst} {
    set data [sta_pin [$inst findITerm D]]
    set clock [sta_pin [$inst findITerm CLK]]
    return [expr {[llength [find_timing_paths -path_delay max -from [all_inputs -no_clocks] -to $data]]
        || [llength [find_timing_paths -path_delay max -from $clock -to [all_outputs]]]}]
}

if {$setup_miss} {
    set skew_master [[ord::get_db] findMaster $::env(CLOCK_PAD_BUFFER)]
    set register_hold_margin [expr {$hold_margin * 1e-12}]
    set kept 0
    set registers 0
    set tried 0
    foreach endpoint $endpoints {
        set inst [$endpoint getInst]
        if {[[$endpoint getMTerm] getName] ne "D" || [$inst findITerm CLK] eq "NULL" || [is_clock_gate $inst]
                || [port_register $inst]} {
            continue
        }
        incr registers
        set clock_pin [$inst findITerm CLK]
        set setup [register_setup $inst]
        set start $setup
        set added 0
        while {$added < $::env(ECO_CLOCK_SKEW_BUFFERS) && $setup < $setup_margin * 1e-12} {
            set leaf [$clock_pin getNet]
            set buffer [buffer_before $clock_pin $skew_master clock_skew_$::env(ECO_ROUND)_$tried]
            incr tried
            set after [register_setup $inst]
            if {$after <= $setup + 1e-12 || [register_hold $inst] < $register_hold_margin
                    || [pin_arrival $clock_pin] > $latest_register} {
                set output [$clock_pin getNet]
                $clock_pin disconnect
                $clock_pin connect $leaf
                odb::dbInst_destroy $buffer
                odb::dbNet_destroy $output
                break
            }
            $buffer setDoNotTouch 1
            incr added
            set setup $after
        }
        if {$added} {
            incr kept
            puts [format "eco: clock of %s later by %d buffers, least setup of its paths %.1f to %.1f ps" [$inst getName] \
                $added [expr {$start * 1e12}] [expr {$setup * 1e12}]]
        }
    }
    puts "eco: $kept of $registers registers clocked later with $tried buffers tried"
}

# pads on the early branches
# The driver of an early leaf net, a clock gate or a leaf buffer, gets a pad
# buffer in front of its clock input, as the tree stage pads its branches.
# The pad stays only where the leaf's registers stay at or before the latest
# register and their paths keep setup above the margin or above what they
# had. Their data inputs must also keep hold above the margin, or keep setup
# for the hold repair below, which leaves HOLD_SETUP_MARGIN_PS and pays at
# SS about twice the delay that it adds at FF.
proc leaf_registers {net} {
    set registers {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && ![is_buffer $inst] && ![is_clock_gate $inst] && ![[$inst getMaster] isBlock]} {
            lappend registers $inst
        }
    }
    return $registers
}

proc least_register_slack {check registers} {
    return [tcl::mathfunc::min {*}[lmap inst $registers {register_$check $inst}]]
}

set pad_master [[ord::get_db] findMaster $::env(CLOCK_PAD_BUFFER)]
set register_hold_margin [expr {$hold_margin * 1e-12}]
set padded 0
foreach name $early_branches {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco: no net $name, which was measured as an early clock branch"
    }
    set driver [$net getFirstOutput]
    set registers [leaf_registers $net]
    if {$driver eq "NULL" || ![llength $registers]} {
        continue
    }
    set inst [$driver getInst]
    set input [$inst findITerm [expr {[is_clock_gate $inst] ? "CLK" : "A"}]]
    set source [$input getNet]
    set setup [least_register_slack setup $registers]

    # a leaf buffer is dont_touch from protect_clock_tree
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set buffer [buffer_before $input $pad_master clock_pad_$::env(ECO_ROUND)_$padded]
    set after [least_register_slack setup $registers]
    set hold [least_register_slack hold $registers]
    set latest [tcl::mathfunc::max {*}[lmap register $registers {pin_arrival [$register findITerm CLK]}]]
    set figures [format "%d registers, latest %.1f ps, least setup %.1f to %.1f ps, least hold %.1f ps" \
        [llength $registers] [expr {$latest * 1e12}] [expr {$setup * 1e12}] [expr {$after * 1e12}] [expr {$hold * 1e12}]]
    set hold_room [expr {($::env(HOLD_SETUP_MARGIN_PS) + 2 * ($hold_margin - $hold * 1e12)) * 1e-12}]
    if {$latest > $latest_register || $after < min($setup, $setup_margin * 1e-12)
            || ($hold < $register_hold_margin && $after < $hold_room)} {
        set output [$input getNet]
        $input disconnect
        $input connect $source
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output
        $inst setDoNotTouch $kept
        puts "eco: $name left unpadded, $figures"
        continue
    }
    $inst setDoNotTouch $kept
    $buffer setDoNotTouch 1
    incr padded
    puts "eco: $name padded, $figures"
}
puts "eco: $padded of [llength $early_branches] early clock branches padded"

unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_R]
if {[catch {repair_timing -hold -hold_margin $hold_margin -setup_margin $::env(HOLD_SETUP_MARGIN_PS) \
        -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)} message]} {
    puts "eco: hold repair stopped: $message"
}
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_R]

# Cells that the repair left alone are locked while the placement is made
# legal, so that only new and resized cells move and the routes of the rest
# stay valid.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $routed $name] && [dict get $routed $name] eq [footprint $inst]
            && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement -max_displacement {100 20}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# nets whose pins changed
proc destroy_wire {net} {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        return 1
    }
    return 0
}

set changed {}
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] ni {POWER GROUND}
            && (![dict exists $routed_nets $name] || [dict get $routed_nets $name] ne [net_pins $net])} {
        dict set changed $name $net
    }
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $routed $name] && [dict get $routed $name] eq [footprint $inst]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set changed [$net getName] $net
        }
    }
}
foreach net [dict values $changed] {
    destroy_wire $net
}

# cells whose pins the router could not reach before
# A cell named here stopped an earlier attempt of this round with DRT-1231,
# and its nets are routed again with the changed ones.
set held_file $::env(HELD_CELLS_FILE)
set held_nets 0
if {[file exists $held_file]} {
    set channel [open $held_file r]
    foreach name [split [string trim [read $channel]] \n] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "eco: no cell $name, which $held_file names"
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                incr held_nets [destroy_wire [$iterm getNet]]
            }
        }
    }
    close $channel
}

# nets that the router cut before
set broken_file $::env(BROKEN_NETS_FILE)
set broken_nets 0
if {[file exists $broken_file]} {
    set channel [open $broken_file r]
    foreach name [lsort -unique [split [string trim [read $channel]] \n]] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "eco: no net $name, which $broken_file names"
        }
        incr broken_nets [destroy_wire $net]
    }
    close $channel
}
puts "eco: [expr {[llength [$block getInsts]] - [dict size $routed]}] cells added, [dict size $changed] nets to route again, $held_nets more at cells that stopped the router, $broken_nets cut by it"
global_route -end_incremental -congestion_iterations $::env(REPAIR_ROUTE_ITERATIONS) -allow_congestion -verbose

# routing of the changed nets
# The router can stop with DRT-1231 on a pin of a cell that the round did not
# touch, next to one that it placed (run 46, on a scan enable pin). The
# router keeps the wires of the stopped attempt, so the session ends with
# status 3 after it names the cell in HELD_CELLS_FILE, and flow/eco.sh runs
# the round again. The last attempt destroys every signal wire and routes the
# whole design from the guides, which costs one full detailed route and about
# 30 ps of setup.
if {$::env(ECO_FULL_ROUTE)} {
    puts "eco: every signal wire routed again"
    foreach net [$block getNets] {
        destroy_wire $net
    }
}
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_ROUTING_LAYERS)
set route [list detailed_route -output_drc $::env(DRC_REPORT) -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1]
if {[catch {tee -variable route_log $route} message]} {
    if {[regexp {Pin (\S+) does not have access point} $route_log -> pin_name]} {
        set channel [open $held_file a]
        puts $channel [string range $pin_name 0 [string last / $pin_name]-1]
        close $channel
        puts "eco: detailed route stopped with $message on $pin_name"
        exit 3
    }
    error "eco: detailed route stopped with $message"
}
unset route_log
check_antennas -report_file $::env(ANTENNA_REPORT)

write_db $::env(OUTPUT_DB)
