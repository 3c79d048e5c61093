#!/usr/bin/env bash
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 2
source scripts/simulation_steps.sh

cells=$kit/asap7sc7p5t_SEQ_RVT_TT_220101.v
out=build/bench

require_tools verilator python3 make awk || exit 2
require_files "$cells" || exit 2

# design files, bench files, plusargs and clock period from design.json
mapfile -t rtl < <(python3 -c 'import json; [print(f) for f in json.load(open("design.json"))["files"]]') || exit 2
mapfile -t bench < <(python3 -c 'import json; [print(f) for f in json.load(open("design.json"))["bench"]["files"]]') || exit 2
top=$(python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])') || exit 2
period=$(python3 -c 'import json; print("%g" % json.load(open("design.json"))["clocks"][0]["period_ns"])') || exit 2
if [ $# -gt 0 ]; then
    runs=("$@")
else
    mapfile -t runs < <(python3 -c 'import json; [print(p) for p in json.load(open("design.json"))["bench"]["plusargs"]]') || exit 2
fi
if [ ${#runs[@]} -eq 0 ]; then
    echo "run_bench: no runs to make"
    exit 2
fi
require_files "${rtl[@]}" "${bench[@]}" "${macro_models[@]}" || exit 2

mkdir -p "$out"
check_vectors "$out" || exit 1

# build
start=$(date +%s)
verilate "$out" "$top" -j "${NUM_CORES:-4}" "${rtl[@]}" "${macro_models[@]}" "$cells" "${bench[@]}" || exit 1
echo "built in $(( $(date +%s) - start )) s"

# runs
judge_runs "$out" "$out/obj/$top" "$period" 0 "${runs[@]}"
