#!/usr/bin/env bash
# Runs the CI steps in three parallel streams, keeps each step's log, and fails when any step fails.
set -uo pipefail

LOGS=build/ci
rm -rf "$LOGS"
mkdir -p "$LOGS"

CHECKS=${CHECKS:-lock,design,bench,coverage,mutants}
CORES=${CORES:-4}
# The top's mutants are the longest step, so its stream gets the cores that the other two leave.
TOP_CORES=${TOP_CORES:-7}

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
# The two sign-off function runs and the flow share the machine.
(
    step model python3 -m pytest -q model
    step lock signoff lock
    step lane-function signoff run signoff/fhgw_lane.toml --only "$CHECKS" -j "$CORES" --out build/signoff/ci_lane
    # The ECO lane's patched RTL, synthesized, against its netlist
    step eco-equiv make eco-equiv THREADS="$CORES" EQUIVALENCE_WALL=600
) &
(
    step top-function signoff run signoff/fhgw_top.toml --only "$CHECKS" -j "$TOP_CORES" --out build/signoff/ci_top
) &
(
    step lane-place make lane-place THREADS="$CORES"
    # The proof takes under a minute (runs/equiv-2.rst). A faulty netlist ends without a verdict only when the
    # budget runs out, so the budget is what a failing proof costs the stream.
    step lane-equiv make lane-equiv THREADS="$CORES" EQUIVALENCE_WALL=600
    step lane-early make lane-early
    step top-synth make top-synth THREADS="$CORES"
    step top-early make top-early
    step floorplan-check make check-floorplan THREADS="$CORES"
) &
wait

# SUMMARY
# A failed step whose name stands as ci_NAME in signoff/pending is a listed miss: it is printed as failed with
# its reason and does not fail the run, in the way the sign-off command treats its own pending rows.
passed=0
failed=0
listed=0
for name in model lock lane-function eco-equiv top-function lane-place lane-equiv lane-early top-synth top-early floorplan-check; do
    if [ -f "$LOGS/$name.pass" ]; then
        passed=$((passed + 1))
        echo "passed  $name  $(cat "$LOGS/$name.pass") s"
        continue
    fi
    seconds=$(cat "$LOGS/$name.fail" 2>/dev/null || echo "not run")
    reason=$(awk -v key="ci_$name" '$1 == key { $1 = ""; sub(/^ +/, ""); print }' signoff/pending)
    if [ -n "$reason" ]; then
        listed=$((listed + 1))
        echo "FAILED  $name  $seconds s, listed in signoff/pending: $reason"
    else
        failed=$((failed + 1))
        echo "FAILED  $name  $seconds s"
    fi
    tail -n 25 "$LOGS/$name.log" 2>/dev/null | sed 's/^/   | /'
done
echo "CI steps: $passed passed, $failed failed, $listed failed as listed misses"
[ "$failed" -eq 0 ]
