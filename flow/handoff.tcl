source $::env(FLOW_DIR)/open.tcl
set view $::env(VIEW)
set output $::env(OUTPUT_FILE)
set block [ord::get_db_block]

# A failed session must leave no view behind, or make would take it as
# written.
file delete $output

proc read_corner_parasitics {} {
    switch $::corner {
        SS { read_spef $::env(SS_SPEF) }
        FF { read_spef $::env(FF_SPEF) }
        both {
            read_spef -corner slow $::env(SS_SPEF)
            read_spef -corner fast $::env(FF_SPEF)
        }
    }
}

switch $view {
    lef {
        # abstract with pins and obstructions
        # Every layer that the block uses is blocked whole, so the top
        # routes nothing across the block and meets it only at its pins.
        write_abstract_lef -bloat_occupied_layers $output
    }

    netlist {
        # Taps, fill and decaps have no signal pin and no function, so they
        # stay in the layout only.
        set physical_only {}
        foreach lib [[ord::get_db] getLibs] {
            foreach master [$lib getMasters] {
                set signal_pins 0
                foreach mterm [$master getMTerms] {
                    if {[$mterm getSigType] ni {POWER GROUND}} {
                        incr signal_pins
                    }
                }
                if {!$signal_pins} {
                    lappend physical_only [$master getName]
                }
            }
        }
        write_verilog -remove_cells $physical_only $output
    }

    spef {
        # routing check
        # Extraction passes over a net without wires and leaves it out of
        # the SPEF, so an unrouted database stops here.
        set unrouted {}
        foreach net [$block getNets] {
            set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
            if {![$net isSpecial] && $pins > 1 && [$net getWire] eq "NULL"} {
                lappend unrouted [$net getName]
            }
        }
        if {[llength $unrouted]} {
            error "[llength $unrouted] signal nets have no routing (first [lrange $unrouted 0 2]), so no SPEF is written"
        }

        # extraction
        define_process_corner -ext_model_index 0 [string tolower $corner]
        extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
        write_spef $output
    }

    model {
        # timing model
        # write_timing_model counts the clock port's driving cell into every
        # arc, so the constraints are read here without driving cells and
        # the top's own drivers apply. The corner is alone in its session,
        # because with both loaded the fast model takes the slow
        # clock-to-output.
        read_corner_parasitics
        rename set_driving_cell {}
        proc set_driving_cell {args} {}
        set SIGNOFF_MODE $::env(MODE)
        set ::clock_tree_built 1
        read_sdc $::env(SDC_FILE)
        write_timing_model -library_name [file rootname [file tail $output]] $output.tmp

        # supply pins
        # write_timing_model lists the supply ports as plain inputs, which
        # the top would take for unconnected signal pins. They are written
        # again as pg_pin groups at the corner's voltage.
        set channel [open $output.tmp r]
        set model [read $channel]
        close $channel
        file delete $output.tmp
        if {![regexp {\n(\s*)nom_voltage\s*:\s*([0-9.]+)\s*;} $model line indent voltage]} {
            error "$output: no nominal voltage"
        }
        set voltage_maps {}
        foreach bterm [$block getBTerms] {
            set type [$bterm getSigType]
            if {$type ni {POWER GROUND}} {
                continue
            }
            set name [$bterm getName]
            set level [expr {$type eq "POWER" ? $voltage : 0}]
            set pg_type [expr {$type eq "POWER" ? "primary_power" : "primary_ground"}]
            append voltage_maps "\n${indent}voltage_map ($name, $level);"
            set pattern "\n(\\s*)pin\\(\"$name\"\\) \\{\\s*direction : input;\\s*capacitance : \[0-9.\]+;\\s*\\}"
            set replacement "\n\\1pg_pin(\"$name\") {\n\\1  pg_type : $pg_type;\n\\1  voltage_name : \"$name\";\n\\1}"
            if {![regsub $pattern $model $replacement model]} {
                error "$output: supply pin $name not found as written by write_timing_model"
            }
        }
        set model [string map [list $line $line$voltage_maps] $model]
        set channel [open $output w]
        puts -nonewline $channel $model
        close $channel
    }

    sdc {
        # constraints with the tree built
        # Port budgets are read against the registers' mean clock arrival,
        # with the routed parasitics of both corners.
        read_corner_parasitics
        set SIGNOFF_MODE $::env(MODE)
        set ::clock_tree_built 1
        read_sdc $::env(SDC_FILE)
        write_sdc -no_timestamp $output
    }

    default {
        error "unknown VIEW $view, where lef, netlist, spef, model or sdc is expected"
    }
}
