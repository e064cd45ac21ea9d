#!/usr/bin/env bash
# Continuous-integration test set: sources, bench, flow through placement, proof
set -uo pipefail
cd "$(dirname "$0")/.."

JOBS=${JOBS:-8}
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    echo "=== $name"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "=== $name: pass ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "=== $name: FAIL ($((SECONDS - start)) s)"
    fi
}

# Sources and bench
step "reference model" python3 -m pytest -q tests
step "signoff sources and bench" signoff run signoff/bayamo_rs.toml -j "$JOBS" \
    --only "${SIGNOFF_CHECKS:-lock,design,bench,coverage,mutants}" --out build/signoff/ci

# Every bench run with more seeds than the sign-off uses
step "bench over more seeds" make bench-seeds BENCH_JOBS="$JOBS"

# Flow through global placement, its proof and its constraints
step "layout through placement" make place
step "floorplan and scan rules" make check-floorplan
step "floorplan check fails on a bad layout" make check-floorplan-fails
step "placed netlist equals the RTL" make equiv-place
step "early sign-off of the placed layout" signoff run signoff/bayamo_rs.toml -j "$JOBS" \
    --early build/pnr/2_place.def --out build/signoff/ci_early

for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
