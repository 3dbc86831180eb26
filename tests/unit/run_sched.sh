#!/usr/bin/env bash
# Scheduler unit test

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/unit_sched
rtl=$root/rtl
jobs=2
seeds=${SEEDS:-"1 2 3 4"}
mkdir -p "$out"

# clock gate of the accumulators: the project's own with its cell model
gate_files=()
if [ -f "$rtl/kpse_clock_gate.sv" ]; then
  gate_files=("$rtl/kpse_clock_gate.sv")
  for cell in $(grep -o '[A-Za-z0-9_]*ASAP7_75t_[A-Z]*' "$rtl/kpse_clock_gate.sv" | sort -u); do
    if [ ! -f "$root/sim/$cell.v" ]; then
      echo "FAIL: kpse_clock_gate uses $cell but sim/$cell.v is missing"
      exit 1
    fi
    gate_files+=("$root/sim/$cell.v")
  done
fi

# accumulators and prune: the project's units, or behavioural stand-ins
# kept in build/sched while those are written
units=()
for unit in kpse_accum kpse_eval kpse_prune; do
  if [ -f "$rtl/$unit.sv" ]; then
    units+=("$rtl/$unit.sv")
  fi
done
if [ ! -f "$rtl/kpse_accum.sv" ] || [ ! -f "$rtl/kpse_prune.sv" ]; then
  if [ -f "$root/build/sched/kpse_accum.sv" ] && [ -f "$root/build/sched/kpse_prune.sv" ]; then
    units=("$root/build/sched/kpse_accum.sv" "$root/build/sched/kpse_prune.sv")
    gate_files=()
    echo "accumulators and prune: stand-ins from build/sched"
  else
    echo "FAIL: rtl/kpse_accum.sv or rtl/kpse_prune.sv is missing, and so are the stand-ins"
    exit 1
  fi
else
  echo "accumulators and prune: rtl/"
fi

# lint
echo "lint: kpse_sched"
verilator --lint-only -Wall "$root/tests/unit/lint.vlt" "$rtl/kpse_pkg.sv" "${gate_files[@]}" "${units[@]}" \
  "$rtl/kpse_sched.sv" --top-module kpse_sched > "$out/lint.log" 2>&1 || true
if grep -q "kpse_sched.sv" "$out/lint.log"; then
  grep -A3 "kpse_sched.sv" "$out/lint.log"
  echo "FAIL: lint warnings in kpse_sched"
  exit 1
fi

# build
echo "build: tb_kpse_sched"
verilator --binary --timing -Wno-fatal -j "$jobs" --top-module tb_kpse_sched -Mdir "$out/obj" -o sim \
  "$rtl/kpse_pkg.sv" "${gate_files[@]}" "${units[@]}" "$rtl/kpse_sched.sv" \
  "$root/tests/unit/tb_kpse_sched.sv" > "$out/build.log" 2>&1 || {
    tail -20 "$out/build.log"
    echo "FAIL: build"
    exit 1
  }

passed=0
failed=0

run() {
  local name=$1
  shift
  echo "run: $name"
  if "$out/obj/sim" "$@" > "$out/$name.log" 2>&1 && grep -qx PASS "$out/$name.log"; then
    grep -E "^checks" "$out/$name.log"
    passed=$((passed + 1))
  else
    grep -E "ERROR|Assertion|^checks" "$out/$name.log" | head -10
    echo "miss: $name"
    failed=$((failed + 1))
  fi
}

for seed in $seeds; do
  run "seed_$seed" +seed="$seed" +random_ctus=24
done
run reset +seed=3 +reset_at=9000
run no_stalls +seed=1 +no_stalls
grep -E "^expanded|^leaf" "$out/no_stalls.log" || true

# the checker must reject a wrong expectation
echo "run: corrupted expectation, which must fail"
"$out/obj/sim" +seed=1 +break_event=40 > "$out/break.log" 2>&1 || true
if grep -qx FAIL "$out/break.log" && grep -q "ERROR" "$out/break.log"; then
  grep -m1 "ERROR" "$out/break.log"
  passed=$((passed + 1))
else
  echo "miss: the checker accepted a corrupted expectation"
  failed=$((failed + 1))
fi

echo "scheduler runs: $passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
  echo FAIL
  exit 1
fi
echo PASS
