#!/usr/bin/env bash
# Continuous-integration checks
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=""
mkdir -p build/ci

# Run one step, keep its log, count the outcome
step() {
    local name=$1
    shift
    echo "ci: $name ..."
    local start=$SECONDS
    if "$@" > "build/ci/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "ci: $name PASS ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "ci: $name FAIL ($((SECONDS - start)) s), last lines of build/ci/$name.log:"
        tail -n 20 "build/ci/$name.log" | sed 's/^/    /'
    fi
}

# Check that a signoff run ended without FAIL
signoff_step() {
    local out=$1
    shift
    signoff run signoff/fpe.toml -j 8 --out "$out" "$@" || return 1
    python3 - "$out/report.json" <<'PY'
import json, sys
report = json.load(open(sys.argv[1]))
verdict = report.get("verdict", "")
print("verdict:", verdict)
sys.exit(0 if verdict in ("SIGNOFF PASS", "SIGNOFF PARTIAL", "SIGNOFF OPEN", "PASS", "PARTIAL", "OPEN") else 1)
PY
}

# Model, tables and vectors
step model python3 model/fpe_model.py
step tables python3 model/fpe_tables.py --check
step vectors python3 tests/cases/make_vectors.py --check

# Regenerate the schedule and replay it
schedule() {
    python3 model/schedule.py || return 1
    git diff --exit-code -- rtl/fpe_schedule_pkg.sv || { echo "schedule package differs from the generator's output"; return 1; }
    python3 model/check_schedule.py build/schedule/schedule_rot1.json build/schedule/schedule_rot2.json build/schedule/schedule_rot3.json || return 1
    python3 tests/cases/schedule_corrupt/corrupt_schedule.py --source build/schedule/schedule_rot2.json
}
step schedule schedule

# Kit update views, and their script's failures on altered inputs
step kit-update make kit-update-test PYTHON_EXE=python3

# Sign-off checks on the sources
step signoff-function signoff_step build/signoff/ci-function --only lock,design,bench,mutants

# Flow through placement with its constraint and floorplan checks
step place make ci-place

# Early sign-off on the placed database
step signoff-early signoff_step build/signoff/ci-early --early build/flow/place.odb

echo "ci: failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
