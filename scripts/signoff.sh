#!/usr/bin/env bash
# Each level is built and signed off even when a check before it failed, so one run
# shows every miss. The sign-off runs write their figures to runs/signoff.csv, which a
# commit then keeps as the record.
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

# A sign-off run in the background, its output kept until the run is collected. Whole
# sign-off runs take most of the time, so they run beside the layout and the own checks.
background=build/signoff_steps
rm -rf $background
mkdir -p $background

step_background() {
    local name=$1
    shift
    ( start=$SECONDS; "$@" > $background/$name.log 2>&1; echo "$? $((SECONDS - start))" > $background/$name.status ) &
    echo "=== $name started in the background"
}

collect() {
    local name
    wait
    for name in "$@"; do
        echo "=== $name"
        cat $background/$name.log
        read -r status seconds < $background/$name.status
        if [ "$status" -eq 0 ]; then
            passed=$((passed + 1))
            echo "--- pass $name ($seconds s)"
        else
            failed=$((failed + 1))
            failures+=("$name")
            echo "--- FAIL $name ($seconds s)"
        fi
    done
}

# tile, whose sign-off runs beside the top's layout
step lane-layout make lane-final
step_background lane-signoff signoff run signoff/fma_lane.toml -j 6 --record

# top, base layout and its metal-only ECO, with the changed RTL's bench
step top-layout make top-final top-views
step eco-layout make top-eco-reserved-op eco-views top-eco-synth top-eco-picture
step eco-bench make eco-bench

# The top's runs check the tile's verdict, so they start once the tile's run has ended.
collect lane-signoff
step_background pipe-signoff signoff run signoff/fma_pipe.toml -j 6 --record
step_background eco-signoff signoff run signoff/fma_pipe_eco.toml -j 6 --record

# own checks, each with the bad input that it must fail
for check in floorplan scan xreset vt flat budgets liberty lef; do
    step check-$check make check-$check FLAT_STAGE=final
    step check-$check-bad make check-$check-bad FLAT_STAGE=final
done
step select-proofs make select-proofs
step bench-window-bad make bench-window-bad
step lane-clock make lane-clock
step lane-clock-bad make lane-clock-bad
step top-clock make top-clock
step top-clock-bad make top-clock-bad

# the same checks of the top after the ECO, in a folder of their own; the scan shift runs
# the routed netlist, whose chains hold the registers that the ECO took into use
eco_checks=(CHECK_PIPE=build/fma_pipe_eco CHECKS=build/checks_eco FLAT_STAGE=final)
step check-scan-eco make check-scan "${eco_checks[@]}" SCAN_TOP_NETLIST=build/fma_pipe_eco/final.v
step check-xreset-eco make check-xreset-eco "${eco_checks[@]}"
for check in vt flat budgets liberty lef; do
    step check-$check-eco make check-$check "${eco_checks[@]}"
done

# the top's worst paths, for the run's record
step report-paths make report-paths
step report-paths-eco make report-paths "${eco_checks[@]}"

# hand-off views
step handoff make handoff

collect pipe-signoff eco-signoff

# the top's drop map, from the base's sign-off run
step drop-map make top-drop-map

for name in "${failures[@]}"; do
    echo "failed: $name"
done

# listed misses
# A target that signoff/pending lists is missed even where every step passes (the strip's
# utilization is printed inside a passing floorplan check), so the summary names each one
# and ends on their count.
if [ ! -f signoff/pending ]; then
    echo "listed misses: could not read signoff/pending"
    failed=$((failed + 1))
    listed=unknown
else
    listed=0
    while read -r name reason; do
        case $name in ''|'#'*) continue ;; esac
        echo "listed miss: $name: $reason"
        listed=$((listed + 1))
    done < signoff/pending
fi
echo "$passed passed, $failed failed, $listed listed misses (signoff/pending)"
if [ "$listed" != 0 ]; then
    echo "not every target is met: see the listed misses above"
fi
[ "$failed" -eq 0 ]
