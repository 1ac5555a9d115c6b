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

# The block's function checks take the longest, so they run in the background beside the
# rest, and their output is printed once they end.
mkdir -p build/ci
pipe_start=$SECONDS
signoff run signoff/fma_pipe.toml --only lock,design,bench,coverage,mutants -j 8 --out build/ci/pipe-function \
    > build/ci/pipe-function.log 2>&1 &
pipe_job=$!

step model make model-test
step bench-checks make bench-4state
step lane-function signoff run signoff/fma_lane.toml --only lock,design,bench,coverage,mutants -j 6 --out build/ci/lane-function
step lane-flow make lane-ci lane-views
step lane-early signoff run signoff/fma_lane.toml --early build/fma_lane/place.def --out build/ci/lane-early
step top-flow make top-place
step pipe-early signoff run signoff/fma_pipe.toml --early build/fma_pipe/3_place.def --out build/ci/pipe-early
step floorplan make check-floorplan
step floorplan-bad make check-floorplan-bad

echo "=== pipe-function"
if wait $pipe_job; then
    cat build/ci/pipe-function.log
    passed=$((passed + 1))
    echo "--- pass pipe-function ($((SECONDS - pipe_start)) s)"
else
    cat build/ci/pipe-function.log
    failed=$((failed + 1))
    failures+=(pipe-function)
    echo "--- FAIL pipe-function ($((SECONDS - pipe_start)) s)"
fi

for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
