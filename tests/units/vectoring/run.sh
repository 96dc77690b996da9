#!/usr/bin/env bash
# Vectoring cell unit test against the bit-exact model
set -euo pipefail
cd "$(dirname "$0")/../../.."

work=${WORK_DIR:-build/units/vectoring}
random=${VECTORING_RANDOM:-20000}
mkdir -p "$work"

# Build the testbench with the behavioural clock gate
echo "vectoring: building"
verilator --binary --timing -j 4 -Wno-fatal -Wno-WIDTH --top-module vectoring_tb \
    -Mdir "$work/obj" -o vectoring_tb \
    rtl/fpe_tables_pkg.sv rtl/fpe_booth_multiplier.sv tests/units/vectoring/clock_gate_model.sv \
    rtl/fpe_vectoring.sv tests/units/vectoring/vectoring_tb.sv > "$work/build.log" 2>&1 \
    || { echo "vectoring: build failed, see $work/build.log"; echo "vectoring: FAIL"; exit 1; }

# Run one vector file and report whether the testbench passed
run_vectors() {
    local vectors=$1 log=$2
    "$work/obj/vectoring_tb" +vectors="$vectors" > "$log" 2>&1 || true
    grep -v '^- ' "$log" | grep -v 'MISMATCH' || true
    grep -q '^vectoring: PASS' "$log"
}

failed=0

echo "vectoring: writing vectors from the model"
python3 tests/units/vectoring/make_vectors.py --output "$work/vectors.txt" --random "$random" --seed 1
if ! run_vectors "$work/vectors.txt" "$work/run.log"; then
    grep 'MISMATCH' "$work/run.log" | head -20 || true
    failed=1
fi

# Corrupt one expected value and expect the testbench to see it
echo "vectoring: checking that a wrong expected value is caught"
python3 tests/units/vectoring/make_vectors.py --output "$work/corrupt.txt" --random 200 --seed 2 --corrupt
if run_vectors "$work/corrupt.txt" "$work/corrupt.log"; then
    echo "vectoring: corrupted vectors passed"
    failed=1
else
    echo "vectoring: corrupted vectors caught"
fi

if [ "$failed" -eq 0 ]; then
    echo "vectoring: PASS"
else
    echo "vectoring: FAIL"
    exit 1
fi
