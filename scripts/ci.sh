#!/usr/bin/env bash
# Each step runs even when an earlier one failed, so one landing shows every miss.
set -uo pipefail
cd "$(dirname "$0")/.."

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
        echo "--- pass $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "--- FAIL $name ($((SECONDS - start)) s)"
    fi
}

step model make model-test
step bench-checks make bench-4state
step lane-function signoff run signoff/fma_lane.toml --only lock,design,bench,coverage,mutants -j 6 --out build/ci/lane-function
step pipe-function signoff run signoff/fma_pipe.toml --only lock,design,bench,coverage,mutants -j 6 --out build/ci/pipe-function
step lane-flow make lane-ci lane-views
step lane-early signoff run signoff/fma_lane.toml --early build/fma_lane/place.def --out build/ci/lane-early
step top-flow make top-place
step pipe-early signoff run signoff/fma_pipe.toml --early build/fma_pipe/3_place.def --out build/ci/pipe-early
step floorplan make check-floorplan
step floorplan-bad make check-floorplan-bad

for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
