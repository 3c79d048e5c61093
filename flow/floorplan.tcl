source $::env(FLOW_DIR)/open.tcl
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc dbu {microns} {
    return [expr {round($microns * $::dbu)}]
}

proc microns {value} {
    return [expr {double($value) / $::dbu}]
}

proc area_of {master} {
    return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# Area of the standard cells whose names match one of the patterns, in um2.
proc cell_area {patterns} {
    set total 0.0
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                set total [expr {$total + [area_of [$inst getMaster]]}]
                break
            }
        }
    }
    return $total
}

# Rounds down to a multiple of the step.
proc snap {value step} {
    return [expr {floor($value / $step + 1e-9) * $step}]
}

# Instances of a master, in the dictionary order of their names.
proc instances_of {master} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            dict set found [$inst getName] $inst
        }
    }
    return [lmap name [lsort -dictionary [dict keys $found]] {dict get $found $name}]
}

# A glob pattern for every cell below an instance path. Names in the database
# keep the backslash before each bracket of a generate index.
proc below {path} {
    return [string map {\\ \\\\ [ \\[ ] \\] * \\* ? \\?} $path]/*
}

proc port_names {patterns} {
    return [lmap port [get_ports $patterns] {get_name $port}]
}

# macros
set banks [instances_of fakeregfile_64x64]
set stores [instances_of fakeregfile_128x64]
set engines [llength $stores]
if {[llength $banks] != 16 || $engines < 2 || $engines > 4} {
    error "found [llength $banks] banks and $engines backward stores, where 16 and 2 to 4 are planned"
}
set bank_master [[lindex $banks 0] getMaster]
set store_master [[lindex $stores 0] getMaster]
set bank_width [microns [$bank_master getWidth]]
set bank_height [microns [$bank_master getHeight]]
set store_width [microns [$store_master getWidth]]
set store_height [microns [$store_master getHeight]]
set macro_area [expr {16 * [area_of $bank_master] + $engines * [area_of $store_master]}]

# synthesized cell area
# The core is sized from the netlist as synthesized, so each scan flop counts
# as the DFFHQN that it replaced.
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    if {[regexp {^SDFHx([0-9])_ASAP7_75t_([RL])$} [$master getName] -> drive vt]} {
        set master [$db findMaster DFFHQNx${drive}_ASAP7_75t_$vt]
    }
    set cell_area [expr {$cell_area + [area_of $master]}]
}

# outline
# The core holds the synthesized cells and macros at the planned starting
# utilization and is about twice as wide as it is tall. A row count of 4
# modulo 8 puts the mirrored north banks' pins on track. The margin holds the
# supply ring.
set site_width 0.054
set row_height 0.27
set margin 4.32
set core_area [expr {($cell_area + $macro_area) / $::env(CORE_UTILIZATION)}]
set rows [expr {round(sqrt($core_area / 2.0) / $row_height)}]
set rows [expr {$rows - ($rows % 8) + 4}]
set core_height [expr {$rows * $row_height}]
set core_width [snap [expr {$core_area / $core_height}] $site_width]
set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 [expr {$core_x1 + $margin}] [expr {$core_y1 + $margin}]] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform_dir/openRoad/make_tracks.tcl
puts [format "floorplan: core %.2f x %.2f um, cells %.0f um2, macros %.0f um2, utilization %.1f%%" \
    $core_width $core_height $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# routing layers
# Signals use M2 to M7 and the clock tree M4 to M7. M8 and M9 carry supply only.
set_routing_layers -signal M2-M7 -clock M4-M7

# region density
# Placer regions are fences, so the cells outside all regions share what the
# regions leave. Regions are sized for at most the planned region density,
# with the cells as they stand after the scan swap.
set halo $::env(MACRO_HALO)
set density $::env(REGION_UTILIZATION)

# columns
# The BMUs take a full-height column on the west edge beside the symbol pins,
# and the equalizer one on the east edge beside the decision pins, each no
# narrower than 10.8 um, so that the legalizer can still place the buffers
# that repair adds there.
set bmu_width [snap [expr {max(10.8, [cell_area $::env(BMU_INSTANCES)] / ($core_height * $density))}] $site_width]
set equalizer_width [snap [expr {max(10.8, [cell_area $::env(EQUALIZER_INSTANCES)] / ($core_height * $density))}] $site_width]
set field_x0 [expr {$core_x0 + $bmu_width}]
set field_x1 [expr {$core_x1 - $equalizer_width}]
set field_width [expr {$field_x1 - $field_x0}]

# bank rows
# Ports 0 to 3 are on the north edge and 4 to 7 on the south edge. The two
# banks of a port face each other across a channel that holds their wrapper
# registers, sized for the region density beside the two macros. Its rows
# must also meet an M9 strap of each supply net.
set bank_paths [lmap inst $banks {lindex [split [$inst getName] /] 0}]
set wrapper_area [expr {[cell_area [lmap path $bank_paths {below $path}]] / 8.0}]
set channel [expr {max($wrapper_area / ($bank_height * $density), $::env(STRAP_PITCH) + $::env(STRAP_WIDTH))}]
set channel [expr {2 * $halo + ceil($channel / $site_width) * $site_width}]
set pair_width [expr {2 * $bank_width + $channel}]
set pair_pitch [expr {$field_width / 4.0}]
if {$pair_width + 2 * $halo > $pair_pitch} {
    error "bank pairs of $pair_width um do not fit a pitch of $pair_pitch um"
}
set pairs {}
for {set port 0} {$port < 8} {incr port} {
    set column [expr {$port % 4}]
    set north [expr {$port < 4}]
    set pair_x0 [snap [expr {$field_x0 + ($column + 0.5) * $pair_pitch - $pair_width / 2.0}] $site_width]
    set y [expr {$north ? $core_y1 - $bank_height : $core_y0}]
    set west [lindex $banks [expr {2 * $port}]]
    set east [lindex $banks [expr {2 * $port + 1}]]
    place_macro -macro_name [$west getName] -location [list $pair_x0 $y] -orientation [expr {$north ? "R180" : "MY"}] -exact
    place_macro -macro_name [$east getName] -location [list [expr {$pair_x0 + $bank_width + $channel}] $y] \
        -orientation [expr {$north ? "MX" : "R0"}] -exact
    lappend pairs [list $pair_x0 [expr {$pair_x0 + $pair_width}]]
}

# engine regions
# Engines split the middle band into equal slices, the first against the BMU
# column and the last against the equalizer column. Each also reaches up and
# down into the strips between bank pairs whose centres fall in its slice, a
# quarter of their depth or as deep as its density needs. The rest of each
# strip, next to the banks, holds the scheduler, the AHB slave and the
# bank-side crossbar stage. The backward store stands in the middle of its
# slice with its pins facing west, towards the backward units.
set band_y0 [expr {$core_y0 + $bank_height + $halo}]
set band_y1 [expr {$core_y1 - $bank_height - $halo}]
set band_height [expr {$band_y1 - $band_y0}]
set strip_height [expr {$bank_height + $halo}]
set strips {}
for {set column 0} {$column < 3} {incr column} {
    lappend strips [list [expr {[lindex $pairs $column 1] + $halo}] [expr {[lindex $pairs [expr {$column + 1}] 0] - $halo}]]
}
set slice [expr {$field_width / $engines}]
set store_area [expr {($store_width + 2 * $halo) * ($store_height + 2 * $halo)}]
for {set engine 0} {$engine < $engines} {incr engine} {
    set store [lindex $stores $engine]
    set path [lindex [split [$store getName] /] 0]
    set x0 [expr {$engine == 0 ? $field_x0 : [snap [expr {$field_x0 + $engine * $slice}] $site_width]}]
    set x1 [expr {$engine == $engines - 1 ? $field_x1 : [snap [expr {$field_x0 + ($engine + 1) * $slice}] $site_width]}]
    set own {}
    foreach strip $strips {
        set strip_centre [expr {([lindex $strip 0] + [lindex $strip 1]) / 2.0}]
        if {$strip_centre >= $x0 && $strip_centre < $x1} {
            lappend own $strip
        }
    }
    set depth [expr {$strip_height / 4.0}]
    set strip_width [tcl::mathop::+ 0 {*}[lmap strip $own {expr {[lindex $strip 1] - [lindex $strip 0]}}]]
    if {$strip_width > 0} {
        set needed [expr {[cell_area [list [below $path]]] / $density - (($x1 - $x0) * $band_height - $store_area)}]
        set depth [expr {min($strip_height, max($depth, $needed / (2.0 * $strip_width)))}]
    }
    set depth [expr {ceil($depth / $row_height) * $row_height}]
    set boxes [list [list $x0 $band_y0 $x1 $band_y1]]
    foreach strip $own {
        lassign $strip strip_x0 strip_x1
        lappend boxes [list $strip_x0 [expr {$band_y0 - $depth}] $strip_x1 $band_y0]
        lappend boxes [list $strip_x0 $band_y1 $strip_x1 [expr {$band_y1 + $depth}]]
    }
    set store_x [snap [expr {($x0 + $x1 - $store_width) / 2.0}] $site_width]
    set store_y [expr {$core_y0 + [snap [expr {($core_height - $store_height) / 2.0}] 0.048]}]
    place_macro -macro_name [$store getName] -location [list $store_x $store_y] -orientation R0 -exact
    lappend regions [list engine_$engine [list [below $path]] $boxes]
}
lappend regions [list bmu $::env(BMU_INSTANCES) [list [list $core_x0 $core_y0 $field_x0 $core_y1]]]
lappend regions [list equalizer $::env(EQUALIZER_INSTANCES) [list [list $field_x1 $core_y0 $core_x1 $core_y1]]]

set outside_cells [cell_area *]
set outside_area [expr {$core_width * $core_height - 16 * ($bank_width + 2 * $halo) * ($bank_height + $halo)}]
foreach entry $regions {
    lassign $entry name patterns boxes
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    foreach box $boxes {
        odb::dbBox_create $region {*}[lmap value $box {dbu $value}]
    }
    set group [odb::dbGroup_create $region $name]
    set members 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                $group addInst $inst
                incr members
                break
            }
        }
    }
    set area [tcl::mathop::+ {*}[lmap box $boxes {expr {([lindex $box 2] - [lindex $box 0]) * ([lindex $box 3] - [lindex $box 1])}}]]
    puts [format "floorplan: region %s, %d boxes, %d cells, %.0f um2, %.1f%% of its box area" \
        $name [llength $boxes] $members $area [expr {100.0 * [cell_area $patterns] / $area}]]
    set outside_cells [expr {$outside_cells - [cell_area $patterns]}]
    set outside_area [expr {$outside_area - $area}]
}
puts [format "floorplan: cells outside the regions take %.1f%% of what the regions and macros leave" \
    [expr {100.0 * $outside_cells / $outside_area}]]

# macro keep-outs
foreach inst [concat $banks $stores] {
    $inst setPlacementStatus FIRM
}
cut_rows -halo_width_x $halo -halo_width_y $halo

# pins
# Symbols enter on the west edge and decisions leave on the east edge. On the
# south edge, clocks and resets sit in the middle, scan and test pins to the
# west of them and AHB-Lite to the east.
set centre [expr {($core_x0 + $core_x1) / 2.0}]
set_io_pin_constraint -group -order -region [format "left:%.3f-%.3f" $core_y0 $core_y1] \
    -pin_names [port_names {sym0_* sym1_*}]
set_io_pin_constraint -group -order -region [format "right:%.3f-%.3f" $core_y0 $core_y1] \
    -pin_names [port_names {dec0_* dec1_*}]
set_io_pin_constraint -group -order -region [format "bottom:%.3f-%.3f" [expr {$centre - 4.0}] [expr {$centre + 4.0}]] \
    -pin_names [port_names {rst_n clk hclk hresetn}]
set_io_pin_constraint -group -order -region [format "bottom:%.3f-%.3f" $core_x0 [expr {$centre - 6.0}]] \
    -pin_names [port_names {test_mode scan_en scan_in* scan_out*}]
set_io_pin_constraint -group -order -region [format "bottom:%.3f-%.3f" [expr {$centre + 6.0}] $core_x1] \
    -pin_names [port_names ahb_*]
place_pins -hor_layers M4 -ver_layers M5

write_db $::env(OUTPUT_DB)
