#!/usr/bin/env bash
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 2
source scripts/simulation_steps.sh

if [ $# -lt 1 ]; then
    echo "usage: netlist_bench.sh DATABASE.odb|NETLIST.v [PLUSARGS ...]"
    exit 2
fi
input=$1
shift
# test_mode follows the control vectors, which never raise it in the workload
runs=("${@:-+test=workload}")
out=build/netlist-bench

require_tools openroad verilator python3 awk sed || exit 2
require_files "$input" "${macro_models[@]}" || exit 2

# design, bench and clock period from design.json
design=$(python3 -c 'import json; print(json.load(open("design.json"))["top"])') || exit 2
mapfile -t bench < <(python3 -c 'import json; [print(f) for f in json.load(open("design.json"))["bench"]["files"]]') || exit 2
top=$(python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])') || exit 2
period=$(python3 -c 'import json; print("%g" % json.load(open("design.json"))["clocks"][0]["period_ns"])') || exit 2
require_files "${bench[@]}" || exit 2

rm -rf "$out/obj" "$out/cells" "$out"/*.log
mkdir -p "$out"
check_vectors "$out" || exit 1
start=$(date +%s)

# gate-level netlist
gate_netlist "$input" "$out/$design.v" || exit 2
cell_models "$out/cells" || exit 2

# build
# Only the evaluation code is optimised, and at -O1. On this netlist -O0
# builds in about 4 min but runs the workload ten times slower, and -Os adds
# about 9 min of compiling to gain little over -O1.
verilate "$out" "$top" -j 4 -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" \
    "$out/$design.v" "${macro_models[@]}" "${models[@]}" "${bench[@]}" || exit 1
echo "netlist_bench: netlist and build $(($(date +%s) - start)) s"

# runs
judge_runs "$out" "$out/obj/$top" "$period" 1 "${runs[@]}"
