#!/usr/bin/env bash
# Back-substitution unit tests

set -u
export PYTHONDONTWRITEBYTECODE=1
root=$(cd "$(dirname "$0")/../../.." && pwd)
here=tests/units/backsub
out=${OUT_DIR:-build/BACKSUB/units}
cd "$root"
mkdir -p "$out"

rtl="rtl/fpe_float_convert.sv rtl/fpe_float_multiply.sv rtl/fpe_float_subtract.sv rtl/fpe_float_reciprocal.sv"
verilate="verilator --binary --timing -j 4 --assert -Wno-fatal -Wno-lint -Wno-style"
failed=0

# Run one bench and take its verdict from its own last line
run_bench() {
  local name=$1
  shift
  echo "run: building $name"
  if ! $verilate --top-module "$name" -Mdir "$out/obj_$name" "$@" > "$out/$name.build.log" 2>&1; then
    echo "run: $name does not build, see $out/$name.build.log"
    failed=1
    return
  fi
  echo "run: running $name"
  "$out/obj_$name/V$name" +vectors="$out/vectors" 2>&1 | tee "$out/$name.log" | grep "^$name:"
  if ! grep "^$name:" "$out/$name.log" | tail -n 1 | grep -q "^$name: PASS$"; then
    failed=1
  fi
}

# Make vectors from the model
echo "run: making vectors"
if ! python3 $here/make_vectors.py "$out/vectors"; then
  echo "run: vector generation failed"
  failed=1
fi

if [ $failed -eq 0 ]; then
  run_bench tb_float $rtl $here/tb_float.sv
  run_bench tb_backsub $rtl rtl/fpe_backsub.sv $here/clock_gate_model.sv $here/tb_backsub.sv
fi

# Synthesize the unit alone on request
if [ "${1:-}" = "synth" ] && [ $failed -eq 0 ]; then
  echo "run: synthesizing"
  if OUT_DIR="$out/synth" yosys -q -c $here/synth.tcl > "$out/synth.log" 2>&1; then
    grep -E "^ +[0-9]+ .* cells$" "$out/synth/cells.txt" | sed 's/^ */run: cells /'
  else
    echo "run: synthesis failed, see $out/synth.log"
    failed=1
  fi
fi

if [ $failed -eq 0 ]; then
  echo "run: PASS"
else
  echo "run: FAIL"
fi
exit $failed
