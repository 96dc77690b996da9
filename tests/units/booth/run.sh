#!/usr/bin/env bash
# Booth multiplier unit test
set -euo pipefail
cd "$(dirname "$0")/../../.."

work=${WORK_DIR:-build/units/booth}
vectors=${BOOTH_VECTORS:-4000000}
rtl=rtl/fpe_booth_multiplier.sv
mkdir -p "$work"

# Build one width pair and run it, printing the testbench's verdict
run_case() {
    local source=$1 a_width=$2 b_width=$3 label=$4
    local folder="$work/$label-${a_width}x${b_width}"
    echo "booth: building $label ${a_width}x${b_width}"
    verilator --binary --timing -j 4 -Wno-fatal -Wno-WIDTH \
        -GA_WIDTH="$a_width" -GB_WIDTH="$b_width" -GRANDOM_VECTORS="$vectors" \
        --top-module booth_tb -Mdir "$folder" -o booth_tb \
        "$source" tests/units/booth/booth_tb.sv > "$folder.build.log" 2>&1 \
        || { echo "booth: build of ${a_width}x${b_width} failed, see $folder.build.log"; return 1; }
    "$folder/booth_tb" | tee "$folder.log" | grep -v '^- ' || true
    grep -q "booth ${a_width}x${b_width}: PASS" "$folder.log"
}

failed=0

# Check every width pair against the true product
for pair in 2x3 4x4 4x7 6x2 6x9 8x8 8x14 10x10 12x10 18x32 18x18 18x34; do
    run_case "$rtl" "${pair%x*}" "${pair#*x}" good || failed=1
done

# Break one sign-extension constant and expect the test to see it
echo "booth: checking that a broken multiplier is caught"
broken="$work/broken_booth_multiplier.sv"
sed 's/{1'"'"'b1, ~sign,/{1'"'"'b0, ~sign,/' "$rtl" > "$broken"
if cmp -s "$rtl" "$broken"; then
    echo "booth: could not break the multiplier"
    failed=1
elif run_case "$broken" 8 8 broken; then
    echo "booth: broken multiplier passed"
    failed=1
else
    echo "booth: broken multiplier caught"
fi

if [ "$failed" -eq 0 ]; then
    echo "booth: PASS"
else
    echo "booth: FAIL"
    exit 1
fi
