#!/usr/bin/env bash
set -u

# One ECO round. An attempt whose detailed route stops on pin access ends
# with status 3 and names the cell in HELD_CELLS_FILE, and the round is run
# again from its input database. The last attempt routes the whole design.
#
# The router can also stop with DRT-0206 when its repair of another net cuts
# a ruled clock net (run 70, on the clk port net in round 2). It prints the
# net outside the Tcl log, so the name is taken from this attempt's output,
# kept in BROKEN_NETS_FILE, and the next attempt routes that net again whole.
rm -f "$HELD_CELLS_FILE" "$BROKEN_NETS_FILE"
for attempt in $(seq "$ECO_ROUTE_ATTEMPTS"); do
    full=$([ "$attempt" -eq "$ECO_ROUTE_ATTEMPTS" ] && echo 1 || echo 0)
    echo "eco: attempt $attempt"
    ECO_FULL_ROUTE=$full openroad -exit -no_splash flow/eco.tcl 2>&1 | tee "$ATTEMPT_LOG"
    status=${PIPESTATUS[0]}
    broken=$(sed -n 's/^Error: checkConnectivity break, net \(.*\)$/\1/p' "$ATTEMPT_LOG" | sort -u)
    if [ $status -ne 0 ] && [ -n "$broken" ] && grep -q "DRT-0206" "$ATTEMPT_LOG"; then
        echo "eco: detailed route cut $(echo $broken), routed again whole in the next attempt"
        echo "$broken" >> "$BROKEN_NETS_FILE"
        status=3
    fi
    if [ $status -ne 3 ]; then
        exit $status
    fi
done
echo "eco: the route of the whole design stopped too"
exit 1
