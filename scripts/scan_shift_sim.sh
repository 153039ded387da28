#!/bin/bash
# Scan shift simulation through every chain
set -u
set -o pipefail
cd "$(dirname "$0")/.."

usage="usage: scripts/scan_shift_sim.sh [--self-test] DATABASE.odb|NETLIST.v"
self_test=0
if [ "${1:-}" = "--self-test" ]; then
  self_test=1
  shift
fi
if [ $# -ne 1 ]; then
  echo "$usage"
  exit 2
fi
input=$1
out=${SCAN_OUT:-${BUILD:-build}/scan}
jobs=${SCAN_JOBS:-2}
seed=${SCAN_SEED:-1}
lib_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
macro_models="tb/kvpf_macro_probe.sv tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv tb/models/fakeregfile_128x64.sv"
start=$(date +%s)

fail() {
  echo "scan: $1"
  echo "SCAN FAIL"
  exit 1
}

# Write the netlist from the layout database, or take it as given
extract() {
  local netlist=$1
  case $input in
    *.odb)
      echo "scan: writing the netlist of $input"
      SCAN_ODB=$input SCAN_NETLIST=$netlist timeout 900 openroad -exit -no_init -threads "$jobs" \
        scripts/scan_netlist.tcl > "$out/netlist.log" 2>&1
      local status=$?
      grep '^scan:' "$out/netlist.log"
      [ $status -eq 0 ] || { tail -5 "$out/netlist.log"; return 1; }
      ;;
    *.v)
      cp "$input" "$netlist" || return 1
      ;;
    *)
      echo "scan: $input is neither an .odb database nor a .v netlist"
      return 1
      ;;
  esac
}

# Build functional cell models from the kit's slow-corner Liberty
cell_models() {
  local script=""
  local lib
  for lib in $liberty; do
    script="$script read_liberty -ignore_miss_func $lib;"
  done
  echo "scan: building cell models from the SS Liberty"
  timeout 600 yosys -q -p "$script write_verilog -noattr $out/cells.v" > "$out/cells.log" 2>&1 \
    || { tail -5 "$out/cells.log"; return 1; }
}

# Trace, simulate and check one netlist in its own folder
check_netlist() {
  local netlist=$1
  local dir=$2
  mkdir -p "$dir"
  rm -f "$dir/sim.log"

  # Trace the chains and write the pattern
  python3 scripts/scan_chains.py prepare "$netlist" --out-dir "$dir" --seed "$seed" \
    --models "$out/cells.v" $macro_models --liberty $liberty || return 1

  echo "scan: building the Verilator model in $dir/obj"
  local build_start
  build_start=$(date +%s)
  if ! timeout 3600 verilator --binary --timing --timescale 1ns/1ps -j "$jobs" \
      -Wno-fatal -Wno-lint -Wno-style --x-initial unique \
      --output-split 20000 --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
      --top-module kvpf_scan_tb --Mdir "$dir/obj" -o Vkvpf_scan_tb \
      tests/scan/kvpf_scan_tb.sv "$netlist" "$out/cells.v" "$dir/extra_cells.v" $macro_models \
      > "$dir/build.log" 2>&1; then
    grep -m10 '%Error' "$dir/build.log"
    tail -3 "$dir/build.log"
    echo "scan: the Verilator build failed"
    return 1
  fi
  echo "scan: built in $(( $(date +%s) - build_start )) s"

  # Shift from a random start state
  local cycles
  cycles=$(python3 -c "import json; print(json.load(open('$dir/chains.json'))['cycles'])")
  echo "scan: shifting $cycles cycles"
  local sim_start
  sim_start=$(date +%s)
  timeout 1800 "$dir/obj/Vkvpf_scan_tb" +pattern="$dir/pattern.hex" +cycles="$cycles" \
    +verilator+rand+reset+2 +verilator+seed+"$seed" > "$dir/sim.log" 2>&1
  local status=$?
  echo "scan: simulated in $(( $(date +%s) - sim_start )) s"
  [ $status -eq 0 ] || echo "scan: the simulation ended with status $status"

  python3 scripts/scan_chains.py check --out-dir "$dir" && [ $status -eq 0 ]
}

mkdir -p "$out"
[ -f "$input" ] || fail "$input does not exist"

# Find the slow-corner Liberty of every cell group and threshold voltage
liberty=""
for group in AO INVBUF OA SEQ SIMPLE; do
  for vt in RVT LVT SLVT; do
    lib=$(ls "$lib_dir"/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib* 2>/dev/null | head -1)
    [ -n "$lib" ] || fail "no $group $vt SS Liberty in $lib_dir"
    liberty="$liberty $lib"
  done
done

netlist=$out/kvpf.v
extract "$netlist" || fail "cannot write the netlist"
cell_models || fail "cannot build the cell models"

if [ $self_test -eq 0 ]; then
  check_netlist "$netlist" "$out/shift"
  status=$?
  echo "scan: took $(( $(date +%s) - start )) s"
  exit $status
fi

# Expect a clean pass, then a failure for each broken copy
mkdir -p "$out/self_test"
check_netlist "$netlist" "$out/self_test/intact" || fail "the unchanged netlist does not pass"

echo "scan: cutting the scan input of a flip-flop in the middle of chain 3"
python3 scripts/scan_chains.py mutate "$netlist" --chain 3 --fault cut --output "$out/self_test/cut.v" \
  || fail "cannot write the cut copy"
check_netlist "$out/self_test/cut.v" "$out/self_test/cut" > "$out/self_test/cut.log" 2>&1
cut_status=$?
grep '^scan: chain 3 is cut' "$out/self_test/cut.log"
[ $cut_status -ne 0 ] && grep -q '^scan: chain 3 is cut' "$out/self_test/cut.log" \
  || fail "the cut chain 3 was not found"

echo "scan: tying the scan enable of a flip-flop in the middle of chain 5 low"
python3 scripts/scan_chains.py mutate "$netlist" --chain 5 --fault enable --output "$out/self_test/enable.v" \
  || fail "cannot write the copy without scan enable"
check_netlist "$out/self_test/enable.v" "$out/self_test/enable" > "$out/self_test/enable.log" 2>&1
enable_status=$?
sed -n '/^scan: chain  length/,$p' "$out/self_test/enable.log"
failed_chains=$(grep -E '^scan: +[0-9]+ .*FAIL$' "$out/self_test/enable.log" | awk '{print $2}' | tr '\n' ' ')
[ $enable_status -ne 0 ] && [ "$failed_chains" = "5 " ] \
  || fail "expected chain 5 alone to fail without scan enable, failed: ${failed_chains:-none}"

echo "scan: took $(( $(date +%s) - start )) s"
echo "SCAN SELF-TEST PASS: the intact netlist passes, the cut chain and the missing scan enable fail"
