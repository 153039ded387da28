#!/bin/sh
# Four-state reset simulation with Icarus
set -u
cd "$(dirname "$0")/.."
out=${BUILD:-build}/xsim

# Simulate the RTL under XSIM_SRC, with XPROP_ARGS as extra plusargs
src=${XSIM_SRC:-.}
mkdir -p "$out"

rtl=$(python3 -c "import json; print(' '.join('$src/' + f for f in json.load(open('design.json'))['files']))")

echo "Building the Icarus model in $out"
if ! iverilog -g2012 -s kvpf_xprop_tb -o "$out/kvpf_xprop.vvp" tests/xsim/kvpf_xprop_tb.sv $rtl \
    tests/xsim/fakeram_256x128.sv tests/xsim/fakeram_256x64.sv tests/xsim/fakeregfile_128x64.sv \
    tb/models/icg_cells.sv > "$out/build.log" 2>&1; then
  grep -v 'sorry: constant selects' "$out/build.log" | tail -20
  echo "0 passed, 1 failed"
  exit 1
fi

echo "Running the reset phases"
vvp -n "$out/kvpf_xprop.vvp" ${XPROP_ARGS:-} > "$out/run.log" 2>&1
cat "$out/run.log"

passed=$(grep -c '^PASS' "$out/run.log")
failed=$(grep -c '^FAIL' "$out/run.log")
if ! grep -q '^XPROP ' "$out/run.log"; then
  failed=$((failed + 1))
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
