yosys -import
source $::env(PLATFORM_TCL)
set top $::env(DESIGN)
set reports $::env(REPORTS_DIR)
file mkdir $reports

# cells and macros as black boxes
foreach lib [concat $slow_libs $macro_libs] {
    read_liberty -lib -overwrite $lib
}

# design
read_slang --keep-hierarchy --ignore-assertions --top $top -G ENGINES=$::env(ENGINES) {*}$::env(RTL_FILES)
hierarchy -check -top $top

# Register arrays are mapped to flops before anything else, so that each
# flop is named after its element in the order of the RTL's indices. Later,
# the flops of a two-dimensional array were numbered in another order, and
# the sign-off comparison with the RTL could not pair them.
yosys proc
memory_collect
memory_map

# Units keep their own level, so that the floorplan can assign every cell of a
# unit to its region by instance path, and each unit is mapped on its own.
# Wrappers, synchronizers and clock gates are flattened into their units.
foreach unit $::env(SYNTH_UNITS) {
    setattr -mod -set keep_hierarchy 1 "$unit\$*"
}

# generic synthesis
synth -top $top -flatten -run :fine
synth -top $top -run fine: -noabc -extra-map $platform_dir/../common/lcu_kogge_stone.v
chformal -remove
opt -purge

# Registers are named after the wires that they drive while those are still
# their own outputs; once mapped to DFFHQN they drive an inverter.
yosys rename -wire {t:$_*DFF*}

# clock gating
# The test enable is tied low here, and the scan stage drives it from scan_en.
clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)

# flip-flops
set dont_use_args {}
foreach pattern $dont_use {
    lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $slow_seq_lib {*}$dont_use_args
opt

# logic
set constraints $reports/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell BUFx4_ASAP7_75t_R"
puts $channel "set_load 5.0"
close $channel
set liberty_args {}
foreach lib $slow_libs {
    lappend liberty_args -liberty $lib
}
setundef -zero

# ABC_RECIPE selects the mapping. With a delay target ABC adds buffers and
# upsizes for the wire load it guesses, which the timing repair after
# placement does better, so the area mapping is the default.
switch $::env(ABC_RECIPE) {
    speed {
        abc -script $::env(FLOW_HOME)/scripts/abc_speed.script -D $::env(CLOCK_PERIOD_PS) -constr $constraints {*}$liberty_args {*}$dont_use_args
    }
    delay {
        abc -D $::env(CLOCK_PERIOD_PS) -constr $constraints {*}$liberty_args {*}$dont_use_args
    }
    area {
        abc {*}$liberty_args {*}$dont_use_args
    }
    default {
        error "unknown ABC_RECIPE $::env(ABC_RECIPE), where speed, delay or area is expected"
    }
}
splitnets
opt_clean -purge

# constants and feedthroughs
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
insbuf -buf BUFx2_ASAP7_75t_R A Y

# reports
tee -o $reports/synth_check.txt check -assert -mapped
foreach lib $macro_libs {
    lappend liberty_args -liberty $lib
}
tee -o $reports/synth_stat.txt stat -top $top {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $::env(SYNTH_NETLIST)
