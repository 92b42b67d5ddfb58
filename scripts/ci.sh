#!/usr/bin/env bash
# ============================================================================
# ci.sh : steps of the continuous-integration run
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    echo "=== ${name}: $*"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "=== ${name}: pass ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("${name}")
        echo "=== ${name}: FAIL ($((SECONDS - start)) s)"
    fi
}

# A sign-off run passes on PASS, PARTIAL or OPEN (exit 0) and fails otherwise.
signoff_step() {
    local out=$1
    shift
    signoff run signoff/tacora_trk.toml --out "${out}" -j 8 "$@" 2>&1 | tee "${out}.log"
}

# The floorplan check must refuse a layout that breaks its rules.
check_refuses_bad_input() {
    ! make --no-print-directory check-floorplan CHECK_DB=build/flow/chains.odb CHECK_CASE=tests/cases/floorplan_bad.tcl
}

mkdir -p build

step model     python3 -m unittest discover -s model -p "test_*.py"
step function  signoff_step build/ci_function --only lock,design,bench,mutants,coverage
step xcheck    make --no-print-directory xcheck
step flow      make --no-print-directory chains
step early     signoff_step build/ci_early --early build/flow/chains.odb
step floorplan make --no-print-directory check-floorplan CHECK_DB=build/flow/chains.odb
step refuses   check_refuses_bad_input

echo
if ((failed)); then
    echo "failed steps: ${failures[*]}"
fi
echo "${passed} passed, ${failed} failed"
((failed == 0))
