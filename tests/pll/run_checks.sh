#!/usr/bin/env bash
# PLL view checks

set -u
cd "$(dirname "$0")/../.."

BUILD=${PLL_BUILD:-build/pll}
PYTHON=${PYTHON:-python3}
KLAYOUT_PYTHON=${PYTHON_EXE:-python3}
passed=0
failed=0

result() {
  if [ "$1" -eq 0 ]; then
    passed=$((passed + 1))
    echo "ok    $2"
  else
    failed=$((failed + 1))
    echo "FAIL  $2"
  fi
}

options() {
  grep -v '^#' "$1" | tr '\n' ' '
}

mkdir -p "$BUILD/cases"

# views rebuilt from the generator equal the committed ones
echo "== views"
"$PYTHON" flow/pll/make_pll_views.py --output "$BUILD/views" > "$BUILD/views.log" 2>&1
status=$?
if [ $status -eq 0 ]; then
  diff -r -q views/pll "$BUILD/views"
  status=$?
fi
result $status "committed views equal the generator's"

# placeholder layout
echo "== placeholder layout"
"$KLAYOUT_PYTHON" flow/pll/make_pll_gds.py --output "$BUILD/tpc_pll.gds" > "$BUILD/gds.log" 2>&1 &&
  "$KLAYOUT_PYTHON" tests/pll/check_pll_gds.py "$BUILD/tpc_pll.gds" > "$BUILD/check_gds.log" 2>&1
result $? "placeholder matches the kit's units and layers"
tail -n 1 "$BUILD/check_gds.log"

# wrong placeholders must be rejected
for case in tests/cases/pll_gds_*; do
  name=$(basename "$case")
  # shellcheck disable=SC2046
  "$KLAYOUT_PYTHON" flow/pll/make_pll_gds.py $(options "$case") --output "$BUILD/cases/$name.gds" > "$BUILD/cases/$name.log" 2>&1
  if [ $? -ne 0 ]; then
    result 1 "$name: could not write the wrong placeholder"
    continue
  fi
  "$KLAYOUT_PYTHON" tests/pll/check_pll_gds.py "$BUILD/cases/$name.gds" >> "$BUILD/cases/$name.log" 2>&1
  if [ $? -ne 0 ]; then
    result 0 "$name: rejected"
  else
    result 1 "$name: accepted"
  fi
done

# pin access through the router
route() {
  local lef=$1
  local folder=$2
  if [ -z "${LAYOUT:-}" ]; then
    echo "no router command: set LAYOUT, as the build's tool include does"
    return 2
  fi
  PLL_LEF=$lef PLL_ROUTE_DIR=$folder $LAYOUT tests/pll/route_pll.tcl > "$folder.log" 2>&1
}

echo "== pin access"
route views/pll/tpc_pll.lef "$BUILD/route"
result $? "every PLL pin is routed without a violation"

for case in tests/cases/pll_lef_*; do
  name=$(basename "$case")
  sed -f "$case" flow/pll/make_pll_views.py > "$BUILD/cases/$name.py"
  if cmp -s flow/pll/make_pll_views.py "$BUILD/cases/$name.py"; then
    result 1 "$name: the edit changed nothing"
    continue
  fi
  "$PYTHON" "$BUILD/cases/$name.py" --output "$BUILD/cases/$name" > "$BUILD/cases/$name.views.log" 2>&1
  route "$BUILD/cases/$name/tpc_pll.lef" "$BUILD/cases/$name.route"
  status=$?
  if [ $status -eq 1 ]; then
    result 0 "$name: rejected"
  else
    result 1 "$name: not rejected by the pin access check (status $status)"
  fi
done

# model testbench
simulate() {
  local model=$1
  local folder=$2
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-ZERODLY -Mdir "$folder" \
    --top-module tpc_pll_tb -o sim "$model" tests/pll/tpc_pll_tb.sv > "$folder.build.log" 2>&1 &&
    "$folder/sim" > "$folder.log" 2>&1
}

echo "== model"
simulate model/tpc_pll.sv "$BUILD/model"
result $? "model passes its testbench"
sed -n "s/^\([0-9]* passed, [0-9]* failed\)$/  testbench: \1/p" "$BUILD/model.log"

for case in tests/cases/pll_model_*; do
  name=$(basename "$case")
  sed -f "$case" model/tpc_pll.sv > "$BUILD/cases/$name.sv"
  if cmp -s model/tpc_pll.sv "$BUILD/cases/$name.sv"; then
    result 1 "$name: the edit changed nothing"
    continue
  fi
  simulate "$BUILD/cases/$name.sv" "$BUILD/cases/$name"
  if [ $? -ne 0 ]; then
    result 0 "$name: rejected"
  else
    result 1 "$name: accepted"
  fi
done

# the same testbench in the team's simulator
if [ -n "${SIMULATE:-}" ]; then
  $SIMULATE --top tpc_pll_tb --timescale 1ns/1ps model/tpc_pll.sv tests/pll/tpc_pll_tb.sv > "$BUILD/model_simulator.log" 2>&1
  result $? "model passes its testbench in the simulator"
else
  result 1 "no simulator command: set SIMULATE, as the build's tool include does"
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
