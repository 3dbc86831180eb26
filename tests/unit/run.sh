#!/usr/bin/env bash
# Unit testbenches of the register port, analysis unit and memory wrappers

set -u

cd "$(dirname "$0")/../.."
root=$(pwd)
out=build/unit
mkdir -p "$out"

flags=(--binary --timing --assert -Wno-fatal -j 2 --timescale 1ps/1ps)
passed=0
failed=0

mems_files=(sim/fakeram_256x128.v sim/fakeram7_256x32.v sim/fakeregfile_128x64.v sim/ICGx2_ASAP7_75t_L.v
            rtl/kpse_clock_gate.sv rtl/kpse_stats_mem.sv rtl/kpse_record_mem.sv rtl/kpse_queue_mem.sv
            tests/unit/tb_kpse_mems.sv)
regs_files=(rtl/kpse_pkg.sv rtl/kpse_sync.sv rtl/kpse_reset_sync.sv rtl/kpse_regs.sv tests/unit/tb_kpse_regs.sv)
analysis_files=(rtl/kpse_pkg.sv sim/ICGx2_ASAP7_75t_L.v sim/fakeram_256x128.v rtl/kpse_reset_sync.sv
                rtl/kpse_clock_gate.sv rtl/kpse_stats_mem.sv rtl/kpse_analysis.sv tests/unit/tb_kpse_analysis.sv)

# Lint the modules with every warning on
lint() {
  local top=$1
  shift
  echo "run.sh: linting $top"
  if verilator --lint-only -Wall "$root/tests/unit/lint.vlt" "${@/#/$root/}" --top-module "$top" \
       > "$out/$top.lint.log" 2>&1; then
    passed=$((passed + 1))
  else
    grep -E "^%" "$out/$top.lint.log" | head -n 20
    echo "run.sh: $top has lint warnings"
    failed=$((failed + 1))
  fi
}

common=(rtl/kpse_pkg.sv sim/fakeram_256x128.v sim/fakeram7_256x32.v sim/fakeregfile_128x64.v
        sim/ICGx2_ASAP7_75t_L.v)
lint kpse_reset_sync "${common[@]}" rtl/kpse_reset_sync.sv
lint kpse_sync "${common[@]}" rtl/kpse_sync.sv
lint kpse_clock_gate "${common[@]}" rtl/kpse_clock_gate.sv
lint kpse_stats_mem "${common[@]}" rtl/kpse_stats_mem.sv
lint kpse_record_mem "${common[@]}" rtl/kpse_record_mem.sv
lint kpse_queue_mem "${common[@]}" rtl/kpse_queue_mem.sv
lint kpse_regs "${common[@]}" rtl/kpse_sync.sv rtl/kpse_reset_sync.sv rtl/kpse_regs.sv
lint kpse_analysis "${common[@]}" rtl/kpse_clock_gate.sv rtl/kpse_analysis.sv

# Build one testbench
build() {
  local top=$1
  shift
  echo "run.sh: building $top"
  rm -rf "$out/$top"
  if ! verilator "${flags[@]}" --Mdir "$out/$top" --top-module "$top" "$@" > "$out/$top.build.log" 2>&1; then
    tail -n 30 "$out/$top.build.log"
    echo "run.sh: $top did not build"
    return 1
  fi
}

# Run a testbench that must end in PASS
expect_pass() {
  local top=$1
  shift
  echo "run.sh: running $top $*"
  if "$out/$top/V$top" "$@" > "$out/$top.log" 2>&1 && tail -n 5 "$out/$top.log" | grep -qx PASS; then
    grep -E "^(tb_|FAIL)" "$out/$top.log"
    echo "run.sh: $top passed"
    passed=$((passed + 1))
  else
    tail -n 40 "$out/$top.log"
    echo "run.sh: $top FAILED"
    failed=$((failed + 1))
  fi
}

# Run a testbench on a bad input that must stop it with the named assertion
expect_assertion() {
  local top=$1
  local assertion=$2
  shift 2
  echo "run.sh: running $top $* (must fail on $assertion)"
  if "$out/$top/V$top" "$@" > "$out/$top.bad.log" 2>&1; then
    tail -n 10 "$out/$top.bad.log"
    echo "run.sh: $top $* FAILED to fail"
    failed=$((failed + 1))
  elif grep -q "$assertion" "$out/$top.bad.log"; then
    grep -E "$assertion" "$out/$top.bad.log" | head -n 1
    echo "run.sh: $top $* failed as expected"
    passed=$((passed + 1))
  else
    tail -n 10 "$out/$top.bad.log"
    echo "run.sh: $top $* failed, but not on $assertion"
    failed=$((failed + 1))
  fi
}

if build tb_kpse_mems "${mems_files[@]}"; then
  expect_pass tb_kpse_mems
  expect_assertion tb_kpse_mems bank_conflict +collide
else
  failed=$((failed + 2))
fi

if build tb_kpse_regs "${regs_files[@]}"; then
  expect_pass tb_kpse_regs
else
  failed=$((failed + 1))
fi

if build tb_kpse_analysis "${analysis_files[@]}"; then
  expect_pass tb_kpse_analysis
else
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
