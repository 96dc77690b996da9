#!/usr/bin/env bash
# Kit update script test

set -u
kit=$PDK_ROOT/ihp-sg13g2
work=${1:-build/kit_update_test}
python=${PYTHON:-python3}
lib=libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
rules=libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
failures=0

# Link a copy of the kit's views, so that one file can be altered
make_kit() {
  local dir=$work/$1
  rm -rf "$dir"
  for file in libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_{slow_1p08V_125C,typ_1p20V_25C,fast_1p32V_m40C}.lib \
      libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef $rules; do
    mkdir -p "$dir/$(dirname "$file")"
    ln -s "$kit/$file" "$dir/$file"
  done
}

# Run one case and compare its outcome and message with the expected ones
expect() {
  local name=$1 outcome=$2 message=$3
  shift 3
  local log=$work/$name.log
  if "$python" eco/kit_update.py "$@" >"$log" 2>&1; then
    result=pass
  else
    result=fail
  fi
  if [[ $result == "$outcome" ]] && grep -q -- "$message" "$log"; then
    echo "test_kit_update: $name: $result as expected ($(tail -n 1 "$log"))"
  else
    echo "test_kit_update: $name: WRONG, got $result, expected $outcome with '$message'"
    tail -n 5 "$log"
    failures=$((failures + 1))
  fi
}

mkdir -p "$work"

# Update the kit as installed
expect installed pass "kit_update: PASS" --kit "$kit" --out "$work/good"

# Drop one banned cell from the slow library
make_kit missing_cell
rm "$work/missing_cell/$lib"
sed 's/sg13g2_o21ai_1\b/sg13g2_o21ai_9/' "$kit/$lib" >"$work/missing_cell/$lib"
expect missing_cell fail "sg13g2_o21ai_1 not found" --kit "$work/missing_cell" --out "$work/missing_cell/out"

# Give nand2_1 another function, so that the o21ai replacement is wrong
make_kit wrong_function
rm "$work/wrong_function/$lib"
awk '/cell \(sg13g2_nand2_1\)/ {inside = 1} inside && /function : "!\(A\*B\)"/ {sub(/!\(A\*B\)/, "!(A+B)"); inside = 0} {print}' \
  "$kit/$lib" >"$work/wrong_function/$lib"
expect wrong_function fail "sg13g2_o21ai_1 differs from its replacement" --kit "$work/wrong_function" --out "$work/wrong_function/out"

# Turn the Metal3 capacitance tables into resistance tables
make_kit no_metal3
rm "$work/no_metal3/$rules"
sed -E 's/^Metal 3 (OVER|UNDER|DIAGUNDER|OVERUNDER)/Metal 3 RESOVER/' "$kit/$rules" >"$work/no_metal3/$rules"
expect no_metal3 fail "no capacitance entry of Metal3" --kit "$work/no_metal3" --out "$work/no_metal3/out"

# Alter one scaled entry of a written update
rm -rf "$work/tampered"
cp -r "$work/good" "$work/tampered"
sed -i '0,/^0.21 0.000129357 /s//0.21 0.000117597 /' "$work/tampered/openrcx/IHP_rcx_patterns.rules"
expect tampered fail "is not .* scaled" --kit "$kit" --out "$work/tampered" --check

# Lead the updated kit tree's slow library back to the kit's
rm -rf "$work/wrong_tree"
cp -r "$work/good" "$work/wrong_tree"
for file in lib/*.lib lef/*.lef openrcx/*.rules; do
  ln -sfn "$(realpath "$work/wrong_tree/$file")" "$work/wrong_tree/pdk/ihp-sg13g2/$(sed 's#^lib/#libs.ref/sg13g2_stdcell/lib/#; s#^lef/#libs.ref/sg13g2_stdcell/lef/#; s#^openrcx/#libs.tech/librelane/openrcx/#' <<<"$file")"
done
ln -sfn "$kit/$lib" "$work/wrong_tree/pdk/ihp-sg13g2/$lib"
expect wrong_tree fail "$lib does not lead to" --kit "$kit" --out "$work/wrong_tree" --check

# Check a good update again
expect recheck pass "kit_update: PASS" --kit "$kit" --out "$work/good" --check

# The same replacements in a synthesized netlist (eco/map_netlist.py)
map_case=tests/cases/eco_map/netlist.v
expect_map() {
  local name=$1 outcome=$2 message=$3 replacements=$4 netlist=$5
  local log=$work/$name.log
  if "$python" eco/map_netlist.py "$replacements" "$netlist" "$work/$name.v" >"$log" 2>&1; then
    result=pass
  else
    result=fail
  fi
  if [[ $result == "$outcome" ]] && grep -q -- "$message" "$log"; then
    echo "test_kit_update: $name: $result as expected ($(tail -n 1 "$log"))"
  else
    echo "test_kit_update: $name: WRONG, got $result, expected $outcome with '$message'"
    tail -n 5 "$log"
    failures=$((failures + 1))
  fi
}
expect_map map_good pass "map_netlist: 1 stage wires" "$work/good/replacements.tcl" "$map_case"
if grep -qE 'sg13g2_(a21oi_1|a22oi_1|o21ai_1) ' "$work/map_good.v" || ! grep -q "sg13g2_nand2_1 \\\\u_x.g\\[1\\]_eco1" "$work/map_good.v"; then
  echo "test_kit_update: map_good: WRONG, the output still holds a banned cell or lacks the second o21ai stage"
  failures=$((failures + 1))
fi
sed 's/\.B1(c),/.B1(c),\n    .C1(d),/' "$map_case" >"$work/map_extra_pin.v"
expect_map map_extra_pin fail "not in the replacement" "$work/good/replacements.tcl" "$work/map_extra_pin.v"
grep -v 'replacement(sg13g2_a22oi_1)' "$work/good/replacements.tcl" >"$work/map_missing.tcl"
expect_map map_missing fail "gives no replacement for \['sg13g2_a22oi_1'\]" "$work/map_missing.tcl" "$map_case"

if ((failures)); then
  echo "test_kit_update: FAIL, $failures cases"
  exit 1
fi
echo "test_kit_update: PASS"
