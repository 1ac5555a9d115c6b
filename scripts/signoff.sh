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

# memory of the sign-off runs, in GB
# The top's run held 10.7 GB (the kernel's anon-rss) when the out-of-memory killer stopped it
# in release_1_2_signoff, so 11 GB is planned, and 6 GB more for the own checks' layout
# sessions that run beside it. The tile's peak has not been recorded yet. Its 6 GB is a
# generous estimate, since the tile has a fourteenth of the block's area.
lane_signoff_gb=6
pipe_signoff_gb=11
checks_gb=6
memory_wait=${SIGNOFF_MEMORY_WAIT:-1800}

available_gb() {
    awk '/^MemAvailable:/ { printf "%d", $2 / 1048576 }' /proc/meminfo
}

# A run starts only when the machine has room for it, so that it is not killed for memory
# halfway through; after memory_wait seconds without room it fails unstarted.
wait_for_memory() {
    local name=$1 need=$2 waited=0
    while [ "$(available_gb)" -lt "$need" ]; do
        if [ "$waited" -ge "$memory_wait" ]; then
            echo "$name: not started, $(available_gb) GB available against $need GB after $waited s"
            return 1
        fi
        sleep 30
        waited=$((waited + 30))
    done
    echo "$name: $(available_gb) GB available, $need GB needed"
}

# Each run's peak is what GNU time reports: the largest resident set of any one process of the
# run, which for these runs is the process that holds the design.
if [ ! -x /usr/bin/time ]; then
    echo "no /usr/bin/time: the sign-off runs' peak memory is not recorded"
fi

# step_background NAME GB COMMAND...
step_background() {
    local name=$1 need=$2
    shift 2
    if ! wait_for_memory "$name" "$need" > $background/$name.log 2>&1; then
        echo "1 0 unrecorded" > $background/$name.status
        echo "=== $name not started"
        return
    fi
    (
        start=$SECONDS
        if [ -x /usr/bin/time ]; then
            /usr/bin/time -f 'peak_rss_kb %M' -o $background/$name.time "$@" >> $background/$name.log 2>&1
        else
            "$@" >> $background/$name.log 2>&1
        fi
        status=$?
        peak=$(awk '/^peak_rss_kb/ { printf "%.1f GB", $2 / 1048576 }' $background/$name.time 2>/dev/null)
        echo "peak resident memory: ${peak:-unrecorded}" >> $background/$name.log
        echo "$status $((SECONDS - start)) ${peak:-unrecorded}" > $background/$name.status
    ) &
    echo "=== $name started in the background"
}

collect() {
    local name status seconds peak
    wait
    for name in "$@"; do
        echo "=== $name"
        cat $background/$name.log
        read -r status seconds peak < $background/$name.status
        if [ "$status" -eq 0 ]; then
            passed=$((passed + 1))
            echo "--- pass $name ($seconds s, peak $peak)"
        else
            failed=$((failed + 1))
            failures+=("$name")
            echo "--- FAIL $name ($seconds s, peak $peak)"
        fi
    done
}

# tile, whose sign-off runs beside the top's layout and the bench
step lane-layout make lane-final
step_background lane-signoff $lane_signoff_gb signoff run signoff/fma_lane.toml -j 6 --record

# top, with every run of the testbench and its checkers on the RTL
step top-layout make top-final top-views
step bench make bench
step bench-reset make bench-reset
step bench-lane make bench-lane

# The top's run checks the tile's verdict, so it starts once the tile's run has ended, and
# once the machine has room for it beside the own checks.
collect lane-signoff
step_background pipe-signoff $((pipe_signoff_gb + checks_gb)) signoff run signoff/fma_pipe.toml -j 6 --record

# own checks, each with the bad input that it must fail
for check in floorplan scan xreset vt flat budgets liberty lef; do
    step check-$check make check-$check FLAT_STAGE=final
    step check-$check-bad make check-$check-bad FLAT_STAGE=final
done
step select-proofs make select-proofs
step gate-proofs make gate-proofs
step bench-window-bad make bench-window-bad
step bench-handshake make bench-handshake
step bench-handshake-bad make bench-handshake-bad
step lane-clock make lane-clock
step lane-clock-bad make lane-clock-bad
step top-clock make top-clock
step top-clock-bad make top-clock-bad

# the top's worst paths, for the run's record
step report-paths make report-paths

# hand-off views
step handoff make handoff

collect pipe-signoff

# the top's drop map, from its sign-off run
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
