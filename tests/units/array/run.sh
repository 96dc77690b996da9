#!/bin/sh
# Array co-simulation against the model
set -u
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
WORK_DIR=${WORK_DIR:-$ROOT/build/units/array}
KIT=$PDK_ROOT/ihp-sg13g2/libs.ref
cd "$ROOT" || exit 1

# Make the cases from the model
python3 tests/units/array/make_case.py "$WORK_DIR/cases" few mixed clamp solve512 || { echo "array: FAIL (cases)"; exit 1; }

# Build one bench per cell count
build() {
  echo "array: building ROT_CELLS=$1"
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style +define+FUNCTIONAL \
    --top-module array_tb -GROT_CELLS="$1" -Mdir "$WORK_DIR/obj_rot$1${SUFFIX:-}" -o array_tb \
    "$KIT/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
    "$KIT/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    "$KIT/sg13g2_stdcell/verilog/sg13g2_stdcell.v" "$KIT/sg13g2_stdcell/verilog/sg13g2_udp.v" \
    "${PACKAGE:-rtl/fpe_schedule_pkg.sv}" rtl/fpe_tables_pkg.sv rtl/fpe_sync.sv rtl/fpe_clock_gate.sv rtl/fpe_sram_256x32.sv \
    rtl/fpe_booth_multiplier.sv rtl/fpe_vectoring.sv rtl/fpe_rotation.sv rtl/fpe_sequencer.sv \
    tests/units/array/array_tb.sv > "$WORK_DIR/build_rot$1${SUFFIX:-}.log" 2>&1 || { echo "array: FAIL (build, see $WORK_DIR/build_rot$1${SUFFIX:-}.log)"; exit 1; }
}

failures=0
run() {
  echo "array: ROT_CELLS=$1 case $2"
  "$WORK_DIR/obj_rot$1/array_tb" +case="$3" > "$WORK_DIR/run_rot$1_$2.log" 2>&1
  grep "array_tb:" "$WORK_DIR/run_rot$1_$2.log" | grep -v " cycles$" | sed 's/^/  /'
  if [ "$(grep 'array_tb:' "$WORK_DIR/run_rot$1_$2.log" | tail -n 1 | grep -c 'array_tb: PASS')" -ne 1 ] \
     || grep -q "Assertion failed\|%Error" "$WORK_DIR/run_rot$1_$2.log"; then
    failures=$((failures + 1))
    if [ "${4:-pass}" = "fail" ]; then
      echo "  (failure expected)"
      failures=$((failures - 1))
    fi
  elif [ "${4:-pass}" = "fail" ]; then
    echo "  ERROR: a corrupted expectation passed"
    failures=$((failures + 1))
  fi
}

mkdir -p "$WORK_DIR"
for cells in 2 3 1; do
  build $cells
  for name in few mixed clamp; do
    run $cells $name "$WORK_DIR/cases/$name"
  done
done
run 2 solve512 "$WORK_DIR/cases/solve512"

# Show that one wrong expected word is caught
mkdir -p "$WORK_DIR/cases/corrupt"
cp "$WORK_DIR/cases/few/rows.hex" "$WORK_DIR/cases/few/config.hex" "$WORK_DIR/cases/corrupt/"
awk 'NR == 40 { $0 = ($0 == "00000000") ? "00000001" : "00000000" } { print }' \
  "$WORK_DIR/cases/few/expected.hex" > "$WORK_DIR/cases/corrupt/expected.hex"
run 2 corrupt "$WORK_DIR/cases/corrupt" fail

# Show that a late row trips the row hand-off assertion
echo "array: ROT_CELLS=2 case late_row"
"$WORK_DIR/obj_rot2/array_tb" +case="$WORK_DIR/cases/few" +late_row=2 > "$WORK_DIR/run_late_row.log" 2>&1
if grep -q "Assertion failed" "$WORK_DIR/run_late_row.log"; then
  echo "  row hand-off assertion fired (failure expected)"
else
  echo "  ERROR: a late row passed the row hand-off assertion"
  failures=$((failures + 1))
fi

# Show that a vectoring start one cycle late trips the diagonal step assertion
echo "array: ROT_CELLS=2 case late_vectoring"
python3 tests/units/array/corrupt_package.py rtl/fpe_schedule_pkg.sv "$WORK_DIR/late_pkg.sv" 2 5 || failures=$((failures + 1))
PACKAGE="$WORK_DIR/late_pkg.sv" SUFFIX=late build 2
"$WORK_DIR/obj_rot2late/array_tb" +case="$WORK_DIR/cases/few" > "$WORK_DIR/run_late_vectoring.log" 2>&1
if grep -q "Assertion failed in .*u_sequencer" "$WORK_DIR/run_late_vectoring.log"; then
  echo "  diagonal step assertion fired (failure expected)"
else
  echo "  ERROR: a 14-cycle diagonal step passed"
  failures=$((failures + 1))
fi

if [ "$failures" -eq 0 ]; then
  echo "array: PASS"
else
  echo "array: FAIL ($failures runs)"
  exit 1
fi
