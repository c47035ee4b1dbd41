#!/bin/bash
# Run the ECO's detailed route, and when the router stops on a pin without an
# access point inside its window (DRT-1231), list the pin, so that its net is
# routed again from its guides, and run it again, up to eight times. Each
# attempt repeats pin access (about 6 minutes), and the third pass's repaired
# database stopped on a new pin in each of its first attempts.
# Usage: flow/eco_route.sh BUILD_DIR LOG_DIR ROUTER_COMMAND...
set -euo pipefail
build_dir=$1
log_dir=$2
shift 2
access_file=$build_dir/5_eco_access.txt
: > "$access_file"
for attempt in 1 2 3 4 5 6 7 8; do
    log=$log_dir/5_eco_route.$attempt.log
    if "$@" flow/eco_route.tcl > "$log" 2>&1; then
        cp "$log" "$log_dir/5_eco_route.log"
        echo "ECO route: done in attempt $attempt"
        exit 0
    fi
    pin=$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point$/\1/p' "$log" | head -1)
    if [ -z "$pin" ]; then
        tail -20 "$log"
        echo "ECO route: attempt $attempt failed, and not on DRT-1231"
        exit 1
    fi
    if grep -qxF -- "$pin" "$access_file"; then
        echo "ECO route: DRT-1231 again on $pin after its net was routed again"
        exit 1
    fi
    echo "ECO route: attempt $attempt stopped on DRT-1231 at $pin"
    echo "$pin" >> "$access_file"
done
echo "ECO route: still stopping on DRT-1231 after eight attempts"
exit 1
