#!/usr/bin/env bash
# Back-end unit tests

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build="$root/build/unit_back"
seed=${SEED:-1}
jobs=2
passed=0
failed=0

mkdir -p "$build"
cd "$build" || exit 1

# Use the project's cell and memory models where they exist, else stand-ins
gate_files="$root/rtl/kpse_clock_gate.sv $root/sim/ICGx2_ASAP7_75t_L.v"
if [ ! -f "$root/rtl/kpse_clock_gate.sv" ] || [ ! -f "$root/sim/ICGx2_ASAP7_75t_L.v" ]; then
  mkdir -p stand_in
  cat > stand_in/kpse_clock_gate.sv <<'EOF'
// Stand-in clock gate, written by tests/unit/run_back.sh
module kpse_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gclk
);
  logic enable_latched;
  always @(clk or enable or scan_en) begin
    if (!clk) begin
      enable_latched = enable | scan_en;
    end
  end
  assign gclk = clk & enable_latched;
endmodule
EOF
  gate_files="$build/stand_in/kpse_clock_gate.sv"
fi
echo "clock gate model: $gate_files"

record_files="$root/rtl/kpse_record_mem.sv $root/sim/fakeram7_256x32.v"
if [ ! -f "$root/rtl/kpse_record_mem.sv" ] || [ ! -f "$root/sim/fakeram7_256x32.v" ]; then
  mkdir -p stand_in
  cat > stand_in/kpse_record_mem.sv <<'EOF'
// Stand-in record banks, written by tests/unit/run_back.sh
module kpse_record_mem (
  input  logic        clk,
  input  logic        wr_en,
  input  logic        wr_bank,
  input  logic [7:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic        rd_en,
  input  logic        rd_bank,
  input  logic [7:0]  rd_addr,
  output logic [31:0] rd_data
);
  logic [31:0] bank [2][256];
  always_ff @(posedge clk) begin
    if (wr_en) begin
      bank[wr_bank][wr_addr] <= wr_data;
    end
    if (rd_en) begin
      rd_data <= bank[rd_bank][rd_addr];
    end
  end
endmodule
EOF
  record_files="$build/stand_in/kpse_record_mem.sv"
fi
echo "record memory model: $record_files"

# Record one result
result() {
  if [ "$2" -eq 0 ]; then
    echo "PASS: $1"
    passed=$((passed + 1))
  else
    echo "FAIL: $1"
    failed=$((failed + 1))
  fi
}

# Lint each unit
for unit in kpse_satd kpse_cost kpse_decide kpse_drain; do
  if [ ! -f "$root/rtl/$unit.sv" ]; then
    result "lint $unit (no source)" 1
    continue
  fi
  echo "lint: $unit"
  verilator --lint-only -Wall "$root/tests/unit/lint_back.vlt" "$root/rtl/kpse_pkg.sv" \
    "$root/rtl/$unit.sv" $gate_files --top-module "$unit" > "lint_$unit.log" 2>&1
  status=$?
  if [ $status -ne 0 ] || grep -q "%Warning" "lint_$unit.log"; then
    cat "lint_$unit.log"
    result "lint $unit" 1
  else
    result "lint $unit" 0
  fi
done

# Build and run one testbench
run_bench() {
  local bench=$1
  shift
  echo "build: $bench"
  rm -rf "$bench"
  if ! verilator --binary --timing --assert -Wno-fatal -j "$jobs" --timescale 1ns/1ps \
      --top-module "$bench" -Mdir "$bench" -o sim "$@" > "$bench.build.log" 2>&1; then
    tail -20 "$bench.build.log"
    result "$bench (build)" 1
    return
  fi
  echo "run: $bench, seed $seed"
  "./$bench/sim" "+verilator+seed+$seed" 2>&1 | tee "$bench.log"
  if tail -5 "$bench.log" | grep -qx "PASS"; then
    result "$bench" 0
  else
    result "$bench" 1
  fi
}

run_bench tb_kpse_satd "$root/rtl/kpse_pkg.sv" $gate_files "$root/rtl/kpse_satd.sv" \
  "$root/rtl/kpse_cost.sv" "$root/tests/unit/tb_kpse_satd.sv"

run_bench tb_kpse_decide_drain "$root/rtl/kpse_pkg.sv" $gate_files $record_files "$root/rtl/kpse_decide.sv" \
  "$root/rtl/kpse_drain.sv" "$root/tests/unit/tb_kpse_decide_drain.sv"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
