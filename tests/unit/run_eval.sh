#!/usr/bin/env bash
# Accumulator, evaluator and prune unit tests

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/unit_eval
rtl=$root/rtl
jobs=2
seed=${SEED:-1}
nodes=${NODES:-3000}
mkdir -p "$out"

# pick the clock gate: the project's own, or a behavioural stand-in
if [ -f "$rtl/kpse_clock_gate.sv" ]; then
  gate_files=("$rtl/kpse_clock_gate.sv")
  for cell in $(grep -o '[A-Za-z0-9_]*ASAP7_75t_[A-Z]*' "$rtl/kpse_clock_gate.sv" | sort -u); do
    if [ ! -f "$root/sim/$cell.v" ]; then
      echo "FAIL: kpse_clock_gate uses $cell but sim/$cell.v is missing"
      exit 1
    fi
    gate_files+=("$root/sim/$cell.v")
  done
  echo "clock gate: rtl/kpse_clock_gate.sv"
else
  mkdir -p "$out/standin"
  cat > "$out/standin/kpse_clock_gate.sv" <<'GATE'
// Clock gate stand-in for simulation

module kpse_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gclk
);

  logic enable_latch;

  always_latch begin
    if (!clk) begin
      enable_latch = enable | scan_en;
    end
  end

  assign gclk = clk & enable_latch;

endmodule
GATE
  gate_files=("$out/standin/kpse_clock_gate.sv")
  echo "clock gate: behavioural stand-in (rtl/kpse_clock_gate.sv not present)"
fi

# lint
echo "lint: kpse_accum"
verilator --lint-only -Wall "$root/tests/unit/lint.vlt" "$rtl/kpse_pkg.sv" "${gate_files[@]}" \
  "$rtl/kpse_accum.sv" --top-module kpse_accum
echo "lint: kpse_prune and kpse_eval"
verilator --lint-only -Wall "$root/tests/unit/lint.vlt" "$rtl/kpse_pkg.sv" "${gate_files[@]}" "$rtl/kpse_eval.sv" \
  "$rtl/kpse_prune.sv" --top-module kpse_prune

# build and run once for each evaluator count, from a copy of the package
passed=0
failed=0
for evaluators in 2 3 4 5; do
  dir=$out/evaluators_$evaluators
  mkdir -p "$dir"
  sed "s/localparam int EVALUATORS = [0-9]*;/localparam int EVALUATORS = $evaluators;/" \
    "$rtl/kpse_pkg.sv" > "$dir/kpse_pkg.sv"
  if ! grep -q "localparam int EVALUATORS = $evaluators;" "$dir/kpse_pkg.sv"; then
    echo "FAIL: could not set EVALUATORS in the package copy"
    exit 1
  fi

  echo "build: $evaluators evaluators"
  verilator --binary --timing -Wno-fatal -j "$jobs" --top-module tb_kpse_accum_prune \
    -Mdir "$dir/obj" -o sim \
    "$dir/kpse_pkg.sv" "${gate_files[@]}" "$rtl/kpse_accum.sv" "$rtl/kpse_eval.sv" \
    "$rtl/kpse_prune.sv" "$root/tests/unit/tb_kpse_accum_prune.sv" > "$dir/build.log" 2>&1 || {
      tail -20 "$dir/build.log"
      echo "FAIL: build with $evaluators evaluators"
      exit 1
    }

  echo "run: $evaluators evaluators, seed $seed, $nodes nodes"
  if "$dir/obj/sim" +seed="$seed" +nodes="$nodes" 2>&1 | tee "$dir/run.log" && grep -qx PASS "$dir/run.log"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done

echo "evaluator counts: $passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
  echo FAIL
  exit 1
fi
echo PASS
