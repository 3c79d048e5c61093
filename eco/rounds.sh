#!/usr/bin/env bash
set -u

# Rounds of the ECO stage after the insertion. Each round routes the nets
# that the step before it changed, extracts the routed layout, and repairs
# margin, setup and hold on the extracted wires in the function mode and hold
# in the shift mode. The stage ends with the first round whose repairs change
# nothing, and fails if ECO_MAX_ROUNDS pass without one.
#
# A route that stops on pin access (DRT-1231) names the cell in the held
# cells file, and one that cuts a ruled net (DRT-0206) names the net in the
# broken nets file. The route is then run again from its input database with
# those nets routed again whole, as in release 1.1's ECO.
dir=$ECO_DIR
input=$ECO_INSERT_DB
nets=$dir/nets0.txt
cp "$nets" "$dir/stage_nets.txt"

step() {
    local name=$1
    shift
    local start
    start=$(date +%s)
    "$@" > "$dir/$name.log" 2>&1
    local status=$?
    echo "$name $(($(date +%s) - start)) s" > "$dir/$name.time"
    grep -h "^eco:" "$dir/$name.log"
    if [ $status -ne 0 ]; then
        tail -20 "$dir/$name.log"
        echo "eco: $name failed with status $status, see $dir/$name.log"
    fi
    return $status
}

for round in $(seq "$ECO_MAX_ROUNDS"); do
    echo "eco: round $round"
    held=$dir/held_cells$round.txt
    broken=$dir/broken_nets$round.txt
    rm -f "$held" "$broken"
    routed=0
    for attempt in $(seq "$ECO_ROUTE_ATTEMPTS"); do
        NETS_FILE=$nets HELD_CELLS_FILE=$held BROKEN_NETS_FILE=$broken INPUT_DB=$input \
            OUTPUT_DB=$dir/$DESIGN.route$round.odb DRC_REPORT=$dir/route_drc$round.rpt \
            ANTENNA_REPORT=$dir/antenna$round.rpt \
            step route${round}_$attempt openroad -exit -no_splash eco/route.tcl
        status=$?
        cut=$(sed -n 's/^Error: checkConnectivity break, net \(.*\)$/\1/p' "$dir/route${round}_$attempt.log" | sort -u)
        if [ $status -ne 0 ] && [ -n "$cut" ] && grep -q "DRT-0206" "$dir/route${round}_$attempt.log"; then
            echo "eco: detailed route cut $(echo $cut), routed again whole in the next attempt"
            echo "$cut" >> "$broken"
            status=3
        fi
        if [ $status -eq 0 ]; then
            routed=1
            break
        fi
        [ $status -eq 3 ] || exit $status
    done
    [ $routed -eq 1 ] || { echo "eco: round $round did not route in $ECO_ROUTE_ATTEMPTS attempts"; exit 1; }

    INPUT_DB=$dir/$DESIGN.route$round.odb SPEF_FILE=$dir/$DESIGN.round$round.spef \
        step extract$round openroad -exit -no_splash "$FLOW_DIR/extract.tcl" || exit 1

    for mode in func shift; do
        if [ $mode = func ]; then
            from=$dir/$DESIGN.route$round.odb
        else
            from=$dir/$DESIGN.repair$round.func.odb
        fi
        MODE=$mode ECO_ROUND=$round INPUT_DB=$from OUTPUT_DB=$dir/$DESIGN.repair$round.$mode.odb \
            SPEF_FILE=$dir/$DESIGN.round$round.spef NETS_FILE=$dir/nets$round.$mode.txt \
            STAGE_NETS_FILE=$dir/stage_nets.txt \
            step repair${round}_$mode openroad -exit -no_splash eco/repair.tcl || exit 1
    done

    nets=$dir/nets$round.txt
    cat "$dir/nets$round.func.txt" "$dir/nets$round.shift.txt" | sed '/^$/d' | sort -u > "$nets"
    input=$dir/$DESIGN.repair$round.shift.odb
    if [ ! -s "$nets" ]; then
        echo "eco: round $round changed nothing"
        cp "$input" "$ECO_OUTPUT_DB"
        exit 0
    fi
    echo "eco: round $round changed $(wc -l < "$nets") nets"
done
echo "eco: no round of $ECO_MAX_ROUNDS changed nothing"
exit 1
