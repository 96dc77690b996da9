#!/bin/sh
# Build and run the control unit testbenches
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${BUILD_DIR:-$root/build/CONTROL/units}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cells="$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
sram="$kit/sg13g2_sram/verilog"
rams="$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v $sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
here=$root/tests/units/control
rtl=${RTL_DIR:-$root/rtl}
mkdir -p "$out"
failed=0

# Build one bench with Verilator, or with Icarus when SIM=icarus, and run it
run() {
  name=$1
  shift
  echo "== $name: building with ${SIM:-verilator}"
  if [ "${SIM:-verilator}" = icarus ]; then
    defines=$(echo "$@" | tr ' ' '\n' | grep '^+define+' | sed 's/^+define+/-D/')
    sources=$(echo "$@" | tr ' ' '\n' | grep -v '^+define+')
    iverilog -g2012 $defines -s "$name" -o "$out/$name.vvp" $sources > "$out/$name.build.log" 2>&1
    built=$?
  else
    verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
      --top-module "$name" -Mdir "$out/$name" "$@" > "$out/$name.build.log" 2>&1
    built=$?
  fi
  if [ $built -ne 0 ]; then
    echo "== $name: FAIL (build, see $out/$name.build.log)"
    failed=1
    return
  fi
  echo "== $name: running"
  if [ "${SIM:-verilator}" = icarus ]; then
    vvp -n "$out/$name.vvp" +vectors="$out/regressor" | tee "$out/$name.log"
  else
    "$out/$name/V$name" +verilator+seed+${SEED:-1} +vectors="$out/regressor" | tee "$out/$name.log"
  fi
  if ! tail -n 5 "$out/$name.log" | grep -q "^$name: PASS"; then
    failed=1
  fi
}

for bench in ${*:-wrappers_tb capture_tb regs_tb regressor_tb}; do
  case $bench in
    wrappers_tb)
      run wrappers_tb +define+FUNCTIONAL "$here/wrappers_tb.sv" \
        "$rtl/fpe_sram_512x32.sv" "$rtl/fpe_sram_256x32.sv" "$rtl/fpe_clock_gate.sv" \
        "$rtl/fpe_sync.sv" "$rtl/fpe_reset_sync.sv" $rams $cells ;;
    capture_tb)
      run capture_tb "$here/capture_tb.sv" "$rtl/fpe_capture.sv" "$rtl/fpe_sync.sv" \
        "$rtl/fpe_reset_sync.sv" ;;
    regs_tb)
      run regs_tb "$here/regs_tb.sv" "$rtl/fpe_regs.sv" ;;
    regressor_tb)
      python3 "$here/regressor_vectors.py" "$out/regressor" || failed=1
      run regressor_tb +define+FUNCTIONAL "$here/regressor_tb.sv" "$rtl/fpe_regressor.sv" \
        "$rtl/fpe_clock_gate.sv" "$rtl/fpe_sram_512x32.sv" $rams $cells ;;
    *)
      echo "unknown bench $bench"
      failed=1 ;;
  esac
done

if [ $failed -eq 0 ]; then
  echo "control units: PASS"
else
  echo "control units: FAIL"
fi
exit $failed
