#!/usr/bin/env bash
# Runs the landing checks in order and ends with one closing line of passes and failures.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0

step() {
    local name=$1
    shift
    local started=$SECONDS
    if "$@" > "build/ci/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS  $name ($((SECONDS - started)) s)"
    else
        failed=$((failed + 1))
        echo "FAIL  $name ($((SECONDS - started)) s), last lines of build/ci/$name.log:"
        tail -15 "build/ci/$name.log" | sed 's/^/        /'
    fi
}

# FUNCTION
step function signoff run signoff/wren_dce.toml --only lock,design,bench,coverage,mutants --out build/ci/signoff-function

# ECO REVISION FUNCTION
step eco-sources make eco-sources
step eco-function signoff run signoff/wren_dce_eco.toml --only lock,design,bench,coverage,mutants \
    --out build/ci/signoff-eco-function
step corner-points make points eco-points

# SPEED GRADE FUNCTION
step grade-function signoff run signoff/wren_dce_83mhz.toml --only lock,design,bench,coverage,mutants \
    --out build/ci/signoff-83mhz-function
step grade-checks make grade-xcheck grade-regcheck
step grade-proofs make unit-proofs unit-proofs-fail

# LOW-POWER REVISION FUNCTION
step lp-function signoff run signoff/wren_dce_lp.toml --only lock,design,bench,coverage,mutants \
    --out build/ci/signoff-lp-function
step lp-checks make lp-xcheck lp-regcheck
step lp-proofs make lp-unit-proofs

# FLOW THROUGH PLACEMENT
step flow make flow-ci
step equivalence make equivalence
step early signoff run signoff/wren_dce.toml --early build/flow/place.def --out build/ci/signoff-early

# SPARE REPORT
# The bad case of the spare report, on the placed spare base, which takes its die and pins from
# the routed base revision.
step spares-report-fails make spares-report-spares-fails SPARES_STAGE=place

# OWN CHECKS
step xcheck make xcheck
step regcheck make regcheck
step registers make registers-check lp-registers-check
step control make control-check lp-control-check
step datapath make datapath-check lp-datapath-check
step scan make scan-sim
step checks-fail make checks-fail

echo "$passed passed, $failed failed"
test "$failed" -eq 0
