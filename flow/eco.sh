#!/usr/bin/env bash
set -u

# One ECO round. An attempt whose detailed route stops on pin access ends
# with status 3 and names the cell in HELD_CELLS_FILE, and the round is run
# again from its input database. The last attempt routes the whole design.
rm -f "$HELD_CELLS_FILE"
for attempt in $(seq "$ECO_ROUTE_ATTEMPTS"); do
    full=$([ "$attempt" -eq "$ECO_ROUTE_ATTEMPTS" ] && echo 1 || echo 0)
    echo "eco: attempt $attempt"
    ECO_FULL_ROUTE=$full openroad -exit -no_splash flow/eco.tcl
    status=$?
    if [ $status -ne 3 ]; then
        exit $status
    fi
done
echo "eco: the route of the whole design stopped on pin access too"
exit 1
