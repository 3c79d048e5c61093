#!/usr/bin/env bash
set -u

# Record excerpt of the ECO stage, from the logs in ECO_DIR and the final
# database, with a picture of the change's cells.
out=$ECO_DIR

echo "cells added by the change file and the clock joins"
grep -h "^eco: change file\|flops rebuilt\|^eco: clock gate\|joins\|behind the new leaf\|cells added, .* fill cells removed\|fill removed" "$out/insert.log"

echo "repair rounds"
grep -h "^eco: round" "$out"/repair*.log

echo "nets routed again"
grep -h "nets to route again\|detailed route of" "$out"/insert.log "$out"/route*_*.log

echo "fill added by the final stage"
grep -h "DPL-0001\|filler" "$FINAL_LOG"

echo "run time per step"
cat "$out"/*.time

INPUT_DB=$FINAL_DB IMAGE_FILE=$IMAGE_FILE QT_QPA_PLATFORM=offscreen \
    openroad -exit -no_splash eco/record.tcl > "$out/image.log" 2>&1 || { tail -5 "$out/image.log"; exit 1; }
grep -h "^record:" "$out/image.log"
