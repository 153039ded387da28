#!/bin/sh
# RTL equivalence against an earlier revision
set -u
cd "$(dirname "$0")/.."
out=${BUILD:-build}/equiv

# Compare the RTL under GATE_SRC with revision GOLD_REV, for the modules
# named as arguments or else for every module below the top
rev=${GOLD_REV:-HEAD}
gate=${GATE_SRC:-.}
modules=${*:-}

files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
top=$(python3 -c "import json; print(json.load(open('design.json'))['top'])")
models="tests/xsim/fakeram_256x128.sv tests/xsim/fakeram_256x64.sv tests/xsim/fakeregfile_128x64.sv tb/models/icg_cells.sv"
cells="fakeram_* fakeregfile_* ICGx2_*"

echo "Taking the RTL of $rev into $out/gold"
rm -rf "$out"
mkdir -p "$out/gold/rtl"
gold_files=""
gate_files=""
for f in $files; do
  if ! git show "$rev:$f" > "$out/gold/$f"; then
    echo "FAIL $f is not in $rev"
    exit 1
  fi
  gold_files="$gold_files $out/gold/$f"
  gate_files="$gate_files $gate/$f"
done

# Keep the hierarchy so that every instance is checked at the parameters
# that the top gives it. Macros and clock-gate cells stay black boxes, and
# equiv_make pairs them by instance name and compares their inputs. The
# reset synchronizer's asynchronous clear is modelled as a synchronous one.
read_design() {
  echo "read_slang --keep-hierarchy $1 $models --top $top"
  echo "blackbox $cells"
  echo "hierarchy -top $top"
}

echo "Listing the instances below $top"
read_design "$gold_files" > "$out/list.ys"
echo "tee -q -o $out/list.txt ls" >> "$out/list.ys"
if ! yosys -q -s "$out/list.ys" > "$out/list.log" 2>&1; then
  tail -20 "$out/list.log"
  echo "FAIL the RTL of $rev does not elaborate"
  exit 1
fi
if [ -z "$modules" ]; then
  for module in $(grep -o '^ *[A-Za-z0-9_]*\$' "$out/list.txt" | tr -d ' $' | sort -u); do
    case $module in
      fakeram_* | fakeregfile_* | ICGx2_*) ;;
      *) modules="$modules $module" ;;
    esac
  done
fi
echo "Checking $modules"

passed=0
failed=0
for module in $modules; do
  instances=$(grep -o "^ *$module\\\$[^ ]*" "$out/list.txt" | tr -d ' ')
  if [ -z "$instances" ]; then
    echo "FAIL $module has no instance under $top"
    failed=$((failed + 1))
    continue
  fi
  for instance in $instances; do
    name=$(echo "$instance" | sed 's/.*\$//; s/[^A-Za-z0-9_.]/_/g')
    script="$out/$name.ys"
    log="$out/$name.log"
    {
      for side in gold gate; do
        if [ "$side" = gold ]; then
          read_design "$gold_files"
        else
          read_design "$gate_files"
        fi
        echo "hierarchy -top $instance"
        echo "proc"
        echo "async2sync"
        echo "flatten"
        echo "memory"
        echo "opt_clean"
        echo "rename $instance $side"
        echo "tee -q -o $out/$name.$side.flops select -list t:\\\$*dff* %co:+[Q] w:* %i"
        echo "design -stash $side"
      done
      echo "design -copy-from gold -as gold gold"
      echo "design -copy-from gold A:blackbox"
      echo "design -copy-from gate -as gate gate"
      echo "equiv_make gold gate equiv"
      echo "hierarchy -top equiv"
      echo "equiv_simple -ignore-unknown-cells"
      echo "equiv_induct -ignore-unknown-cells"
      echo "equiv_status -assert"
    } > "$script"

    echo "Checking $instance"
    if yosys -q -l "$log" -s "$script" > /dev/null 2>&1; then
      status="PASS"
    else
      status="FAIL"
    fi

    # Compare the register names, because the proof pairs registers by name
    sed 's,^[^/]*/,,' "$out/$name.gold.flops" | grep -v '^\$' | sort > "$out/$name.gold.registers"
    sed 's,^[^/]*/,,' "$out/$name.gate.flops" | grep -v '^\$' | sort > "$out/$name.gate.registers"
    registers=$(wc -l < "$out/$name.gold.registers")
    if ! diff "$out/$name.gold.registers" "$out/$name.gate.registers" > "$out/$name.registers.diff"; then
      echo "  registers differ:"
      head -10 "$out/$name.registers.diff"
      status="FAIL"
    fi
    proven=$(grep -o 'Of those cells [0-9]* are proven and [0-9]* are unproven' "$log" | awk '{print $4 " proven, " $8 " unproven"}')
    echo "$status $instance ($registers register names, equiv cells ${proven:-not made})"
    if [ "$status" = PASS ]; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
      grep -E 'Unproven \$equiv|ERROR' "$log" | head -10
    fi
  done
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
