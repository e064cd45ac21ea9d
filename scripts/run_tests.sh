#!/usr/bin/env bash
# Continuous-integration test set: sources, bench, flow through placement, proof
set -uo pipefail
cd "$(dirname "$0")/.."

# Four lines run side by side: the sign-off's function group, the seed
# sample, the block benches and the layout with its checks. The defaults
# share nine cores.
SIGNOFF_JOBS=${SIGNOFF_JOBS:-5}
BENCH_JOBS=${BENCH_JOBS:-1}
UNIT_JOBS=${UNIT_JOBS:-1}
LAYOUT_THREADS=${LAYOUT_THREADS:-2}
LOGS=build/ci
rm -rf "$LOGS"
mkdir -p "$LOGS"

# Each step writes its own log and its verdict in NAME.status
step() {
    local name=$1
    shift
    local start=$SECONDS
    echo "start $name"
    if "$@" > "$LOGS/$name.log" 2>&1; then
        echo "pass $((SECONDS - start))" > "$LOGS/$name.status"
        echo "pass  $name ($((SECONDS - start)) s)"
    else
        echo "FAIL $((SECONDS - start))" > "$LOGS/$name.status"
        echo "FAIL  $name ($((SECONDS - start)) s)"
    fi
}

passed() {
    [ "$(cut -d' ' -f1 "$LOGS/$1.status" 2> /dev/null)" = pass ]
}

# Layout through global placement, then its checks in turn
layout_line() {
    step layout make place PNR_THREADS="$LAYOUT_THREADS" NUM_CORES="$LAYOUT_THREADS" \
        SYNTH_THREADS="$LAYOUT_THREADS"
    local name
    if ! passed layout; then
        for name in floorplan floorplan-fails constraints constraints-fails equiv-place early; do
            echo "not run, since the layout failed" > "$LOGS/$name.log"
            echo "FAIL 0" > "$LOGS/$name.status"
        done
        return
    fi
    step floorplan make check-floorplan
    step floorplan-fails make check-floorplan-fails
    step constraints make check-constraints PNR_THREADS="$LAYOUT_THREADS"
    step constraints-fails make check-constraints-fails PNR_THREADS="$LAYOUT_THREADS"
    step equiv-place make equiv-place EQUIV_THREADS="$LAYOUT_THREADS"
    step early signoff run signoff/bayamo_rs.toml -j "$LAYOUT_THREADS" \
        --early build/pnr/2_place.def --out build/signoff/ci_early
}

step model python3 -m pytest -q tests

step function signoff run signoff/bayamo_rs.toml -j "$SIGNOFF_JOBS" \
    --only "${SIGNOFF_CHECKS:-lock,design,bench,coverage,mutants}" --out build/signoff/ci &
step seeds make bench-seeds-sample BENCH_JOBS="$BENCH_JOBS" &
step unit make unit UNIT_JOBS="$UNIT_JOBS" &
layout_line &
wait

# Every step, in order, with the end of the log of each that failed
steps=(model function seeds unit layout floorplan floorplan-fails constraints constraints-fails equiv-place
    early)
failed=0
echo
for name in "${steps[@]}"; do
    verdict=FAIL
    seconds=0
    if [ -f "$LOGS/$name.status" ]; then
        read -r verdict seconds < "$LOGS/$name.status"
    fi
    printf '%-4s  %-17s %5d s  %s\n' "$verdict" "$name" "$seconds" "$LOGS/$name.log"
    if [ "$verdict" != pass ]; then
        failed=$((failed + 1))
        tail -n 20 "$LOGS/$name.log" 2> /dev/null | sed 's/^/      /'
    fi
done
echo "$(( ${#steps[@]} - failed )) passed, $failed failed, $SECONDS s in all"
[ "$failed" -eq 0 ]
