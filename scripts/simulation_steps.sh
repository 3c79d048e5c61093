kit=/opt/orfs/flow/platforms/asap7/verilog/stdcell
kit_models=(asap7sc7p5t_SIMPLE_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_AO_RVT_TT_201020.v
    asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v)
macro_models=(model/fakeregfile_64x64.v model/fakeregfile_128x64.v)
caller=$(basename "$0" .sh)

# tools and files
require_tools() {
    local tool
    for tool in "$@"; do
        if ! command -v "$tool" >/dev/null; then
            echo "$caller: $tool is not installed"
            return 2
        fi
    done
}

require_files() {
    local file
    for file in "$@"; do
        if [ ! -f "$file" ]; then
            echo "$caller: missing $file"
            return 2
        fi
    done
}

# vectors against their generator
check_vectors() {
    if ! python3 model/gen_vectors.py --check >"$1/vectors.log" 2>&1; then
        cat "$1/vectors.log"
        echo "$caller: tests/cases is not what model/gen_vectors.py writes"
        return 1
    fi
}

# gate-level netlist
# Writes the netlist of a database (.odb) or copies a netlist (.v) to the
# file named second.
gate_netlist() {
    local input=$1 netlist=$2
    local stem=${netlist%.v}
    case "$input" in
        *.odb)
            cp "$input" "$stem.odb" || return 2
            printf 'read_db %s\nwrite_verilog %s\n' "$stem.odb" "$netlist" >"$stem.write.tcl"
            if ! openroad -exit -no_splash -threads 4 "$stem.write.tcl" >"$stem.write.log" 2>&1 || [ ! -s "$netlist" ]; then
                tail -n 5 "$stem.write.log"
                echo "$caller: no netlist written from $input, see $stem.write.log"
                return 2
            fi
            ;;
        *.v)
            cp "$input" "$netlist" || return 2
            ;;
        *)
            echo "$caller: $input is neither a database (.odb) nor a netlist (.v)"
            return 2
            ;;
    esac
}

# cell models
# Every kit model comes in an RVT and an LVT copy, which differ only in the
# name suffix. The kit's flops and latches switch their outputs in zero time,
# so a flop behind a clock gate can see its neighbour's new value at the same
# edge. The copies give Q and QN a 10 ps delay to keep every capture
# race-free. The model files are listed in the array models.
cell_models() {
    local folder=$1 file flavor copy
    require_files "${kit_models[@]/#/$kit/}" "$kit/empty.v" || return 2
    mkdir -p "$folder"
    models=()
    for file in "${kit_models[@]}"; do
        for flavor in R L; do
            copy="$folder/${file/_RVT_/_${flavor}VT_}"
            sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavor/g" \
                -e 's/^\(\s*\)buf (\(QN\?\), /\1buf #0.01 (\2, /' "$kit/$file" >"$copy"
            models+=("$copy")
        done
    done
    sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' "$kit/empty.v" >"$folder/empty_LVT.v"
    models+=("$kit/empty.v" "$folder/empty_LVT.v")
    if ! grep -q 'buf #0.01 (QN\?, ' "$folder/asap7sc7p5t_SEQ_LVT_TT_220101.v"; then
        echo "$caller: no flop output found to delay in the kit's sequential models"
        return 2
    fi
}

# verilator build
# Arguments are the output folder, the top module, then options and files.
verilate() {
    local out=$1 top=$2
    shift 2
    if ! verilator --binary --timing --timescale 1ns/1ps --Mdir "$out/obj" --top-module "$top" -o "$top" \
            -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-SPECIFYIGN \
            "$@" >"$out/build.log" 2>&1; then
        grep -m 5 '%Error' "$out/build.log"
        echo "$caller: the bench does not build, see $out/build.log"
        return 1
    fi
}

# bench runs and their verdicts
# Arguments are the output folder, the bench binary, the clk period in ns,
# whether a run must print a FIGURE line (1 or 0), then one plusargs string
# per run. A run passes when it exits with 0, its last line is BENCH PASS and
# no line reports a failure or a simulator error.
judge_runs() {
    local out=$1 binary=$2 period=$3 need_figures=$4
    shift 4
    local plusargs name log start code seconds last figures reason
    local passed=0 failed=0
    for plusargs in "$@"; do
        name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
        log="$out/run.$name.log"
        start=$(date +%s.%N)
        "$binary" $plusargs +period_ns="$period" >"$log" 2>&1
        code=$?
        seconds=$(awk "BEGIN { print $(date +%s.%N) - $start }")
        last=$(grep -v -E '^- (Verilator|S i m|.*: Verilog )|^FIGURE ' "$log" | sed '/^\s*$/d' | tail -n 1)
        figures=$(grep '^FIGURE ' "$log" | sed 's/^FIGURE //' | tr '\n' ' ')
        reason=
        if [ $code -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q -E 'BENCH FAIL|%Error|%Fatal' "$log"; then
            reason=$(grep -m 1 -E 'ERROR|BENCH FAIL|%Error' "$log" || echo "exit code $code, last line: $last")
        elif [ "$need_figures" -eq 1 ] && [ -z "$figures" ]; then
            reason="no FIGURE line in $log"
        fi
        if [ -z "$reason" ]; then
            passed=$((passed + 1))
            printf 'PASS %-20s %5.1f s  %s\n' "$name" "$seconds" "$figures"
        else
            failed=$((failed + 1))
            printf 'FAIL %-20s %5.1f s  %s\n' "$name" "$seconds" "$reason"
        fi
    done
    echo "$passed passed, $failed failed"
    [ $failed -eq 0 ]
}
