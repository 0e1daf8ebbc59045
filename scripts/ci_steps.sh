#!/usr/bin/env bash
# Runs the CI steps in three parallel streams, keeps each step's log, and fails when any step fails.
set -uo pipefail

LOGS=build/ci
rm -rf "$LOGS"
mkdir -p "$LOGS"

CHECKS=${CHECKS:-lock,design,bench,coverage,mutants}
CORES=${CORES:-4}

# step NAME COMMAND...: runs one step and leaves NAME.pass or NAME.fail beside its log
step() {
    local name=$1
    shift
    local started=$SECONDS
    if "$@" > "$LOGS/$name.log" 2>&1; then
        echo "$((SECONDS - started))" > "$LOGS/$name.pass"
    else
        echo "$((SECONDS - started))" > "$LOGS/$name.fail"
    fi
}

# STREAMS
# The two sign-off function runs and the flow share the machine, four cores each.
(
    step model python3 -m pytest -q model
    step lock signoff lock
    step lane-function signoff run signoff/fhgw_lane.toml --only "$CHECKS" -j "$CORES" --out build/signoff/ci_lane
) &
(
    step top-function signoff run signoff/fhgw_top.toml --only "$CHECKS" -j "$CORES" --out build/signoff/ci_top
) &
(
    step lane-place make lane-place THREADS="$CORES"
    step lane-equiv make lane-equiv THREADS="$CORES"
    step lane-early make lane-early
    step top-synth make top-synth THREADS="$CORES"
    step top-early make top-early
    step floorplan-check make check-floorplan THREADS="$CORES"
) &
wait

# SUMMARY
passed=0
failed=0
for name in model lock lane-function top-function lane-place lane-equiv lane-early top-synth top-early floorplan-check; do
    if [ -f "$LOGS/$name.pass" ]; then
        passed=$((passed + 1))
        echo "passed  $name  $(cat "$LOGS/$name.pass") s"
    else
        failed=$((failed + 1))
        seconds=$(cat "$LOGS/$name.fail" 2>/dev/null || echo "not run")
        echo "FAILED  $name  $seconds s; last lines of $LOGS/$name.log:"
        tail -n 25 "$LOGS/$name.log" 2>/dev/null | sed 's/^/   | /'
    fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
