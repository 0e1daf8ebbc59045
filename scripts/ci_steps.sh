#!/usr/bin/env bash
# Runs each CI step, keeps its log, and fails when any step fails.
set -uo pipefail

LOGS=build/ci
mkdir -p "$LOGS"
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local started=$SECONDS
    echo "== $name: $*"
    if "$@" > "$LOGS/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "   passed in $((SECONDS - started)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "   FAILED in $((SECONDS - started)) s, last lines of $LOGS/$name.log:"
        tail -n 25 "$LOGS/$name.log" | sed 's/^/   | /'
    fi
}

CHECKS=${CHECKS:-lock,design,bench,coverage,mutants}

step model python3 -m pytest -q model
step lock signoff lock
step lane-function signoff run signoff/fhgw_lane.toml --only "$CHECKS"
step top-function signoff run signoff/fhgw_top.toml --only "$CHECKS"
step lane-place make lane-place
step lane-equiv make lane-equiv
step lane-early make lane-early
step top-synth make top-synth
step top-early make top-early
step floorplan-check make check-floorplan

echo
if [ "$failed" -gt 0 ]; then
    echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
