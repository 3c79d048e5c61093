#!/usr/bin/env bash
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 2
source scripts/simulation_steps.sh

design=racer_tcd
input=${1:-build/$design/stitch/$design.stitch.odb}
chain_file=${2:-build/$design/stitch/scan_chains.txt}
bench=tb/racer_tcd_scan_tb.sv
top=racer_tcd_scan_tb
chains=16
out=build/scan-sim

require_tools openroad verilator awk sed make || exit 2
require_files "$input" "$chain_file" "$bench" "${macro_models[@]}" || exit 2

rm -rf "$out"
mkdir -p "$out/cells"
cp "$chain_file" "$out/scan_chains.txt"
start=$(date +%s)

# gate-level netlist
gate_netlist "$input" "$out/$design.v" || exit 2

# chain lengths and polarities
# Each stage is an SDFH, whose only output is QN, so a chain of odd length
# returns the complement of what was shifted in.
if ! awk -v chains="$chains" '
    /^chain [0-9]+ [a-z]+ [0-9]+$/ {
        if (index_seen >= 0 && count != length_expected) { bad = 1; exit }
        if ($2 != index_seen + 1) { bad = 1; exit }
        index_seen = $2; length_expected = $4; count = 0
        print $2, $3, $4, $4 % 2
        next
    }
    /^  [^ ]+$/ && index_seen >= 0 { count++; next }
    { bad = 1; exit }
    BEGIN { index_seen = -1 }
    END {
        if (bad) { print "scan_shift: line " NR " of the chain file cannot be read" > "/dev/stderr"; exit 1 }
        if (index_seen != chains - 1 || count != length_expected) {
            print "scan_shift: the chain file does not list " chains " complete chains" > "/dev/stderr"; exit 1
        }
    }' "$out/scan_chains.txt" >"$out/chains.txt"; then
    exit 2
fi
listed=$(awk '{ total += $3 } END { print total }' "$out/chains.txt")
flops=$(grep -c -E '^ *SDFH[^ ]*_ASAP7_75t_[RL] ' "$out/$design.v")
if [ "$listed" -ne "$flops" ]; then
    echo "scan_shift: the chain file lists $listed flops and the netlist has $flops scan flops"
    exit 2
fi

# cell models
cell_models "$out/cells" || exit 2

# build
# The C++ is compiled without optimisation, because the compiler takes far
# longer than the shift that it speeds up.
verilate "$out" "$top" -j 4 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    "$out/$design.v" "${macro_models[@]}" "${models[@]}" "$bench" || exit 2
built=$(date +%s)

# shift
"$out/obj/$top" +chains="$out/chains.txt" >"$out/run.log" 2>&1
code=$?
grep -E '^(PASS|FAIL) chain |^[0-9]+ passed, [0-9]+ failed$|^SCAN ERROR' "$out/run.log"
echo "scan_shift: netlist and build $((built - start)) s, shift $(($(date +%s) - built)) s, logs in $out"
results=$(grep -c -E '^(PASS|FAIL) chain ' "$out/run.log")
passed=$(grep -c '^PASS chain ' "$out/run.log")
if [ "$results" -ne "$chains" ] || ! grep -q -x "$passed passed, $((chains - passed)) failed" "$out/run.log"; then
    echo "scan_shift: the simulation did not report all $chains chains, see $out/run.log"
    exit 2
fi
[ $code -eq 0 ] && [ "$passed" -eq "$chains" ]
