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


step tools          make tools-present
step model          make check-model check-cases
step function       signoff run signoff/acamar_cse.toml -j "${THREADS:-8}" --only lock,design,bench,coverage,mutants --out "$build/ci/signoff-function"
step release-1.3    make metal-function
step release-1.2    make spares-function
step bench          make bench
step bench-long     make bench-long
step unit           make unit
step synthesis      make synth
step placement      make place
step equivalence    make equiv-placed
step early          make early
step floorplan      make check-floorplan check-floorplan-selftest
step own-checks     make check-scripts-selftest

echo "failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
