#!/usr/bin/env bash
# Runs the landing checks in order and prints one summary line.
# A step that cannot run counts as failed.
set -u
cd "$(dirname "$0")/.."
build="${BUILD:-build}"
mkdir -p "$build/ci"
passed=0
failed=0
failures=""

step() {
    local name="$1"
    shift
    local log="$build/ci/$name.log"
    local start=$SECONDS
    if "$@" >"$log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS  $name  ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "FAIL  $name  ($((SECONDS - start)) s), last lines of $log:"
        tail -n 25 "$log" | sed 's/^/    /'
    fi
}


# Release 2.1 is judged here by its function checks at both clocks, its
# synthesis, placement, early sign-off and floorplan check. The 1.0 steps
# keep the base flow, which the release's copy takes over, in working order.
step tools          make tools-present
step model          make check-model check-cases
step release-2.1    make grade-function
step release-2.1-1000mhz make grade-function-1000mhz
step bench          make bench
step unit           make unit
step synthesis      make synth
step placement      make place
step equivalence    make equiv-placed
step floorplan      make check-floorplan check-floorplan-selftest
step own-checks     make check-scripts-selftest
step grade-synthesis make grade-synth
step grade-placement make grade-place
step grade-early    make grade-early
step grade-floorplan make grade-check-floorplan

echo "failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
