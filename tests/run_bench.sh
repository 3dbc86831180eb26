#!/usr/bin/env bash
# Top-level testbench runs

set -u
cd "$(dirname "$0")/.."

BUILD=${BUILD:-build}
OUT=$BUILD/tb
TB_FILES="tb/kpse_tb_pkg.sv tb/kpse_tb_src.sv tb/kpse_tb.sv"
RUNS=(
  "+test=workload +seed=1"
  "+test=abandon +seed=2"
  "+test=lambda +seed=3"
  "+test=reset_main +seed=4"
  "+test=reset_reg +seed=5"
  "+test=budget +seed=6"
  "+test=partial +seed=7"
  "+test=regs +seed=8"
  "+test=stalls +seed=9"
  "+test=tlast +seed=10"
  "+test=model +seed=11"
  "+test=sched +seed=12 +cuts"
)
PERIOD="+period_ns=1.0"

if [ $# -gt 0 ]; then RUNS=("$*"); fi

if [ -z "${DUT_FILES:-}" ]; then
  DUT_FILES="rtl/kpse_pkg.sv $(ls rtl/*.sv | grep -v '^rtl/kpse_pkg.sv$' | tr '\n' ' ') $(ls sim/*.v 2>/dev/null | tr '\n' ' ')"
fi

mkdir -p "$OUT"
if [ -z "${NOBUILD:-}" ]; then
  echo "building the bench in $OUT"
  # shellcheck disable=SC2086
  if ! verilator --binary --timing -Wno-fatal --top-module kpse_tb -j 2 \
        --Mdir "$OUT/obj" -o kpse_tb $DUT_FILES $TB_FILES > "$OUT/build.log" 2>&1; then
    tail -40 "$OUT/build.log"
    echo "bench build failed"
    exit 2
  fi
fi

fail=0
total_start=$(date +%s.%N)
for r in "${RUNS[@]}"; do
  name=$(echo "$r" | sed 's/^+//; s/ +/,/g')
  log="$OUT/$(echo "$name" | tr '=,' '_-').log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$OUT/obj/kpse_tb" $r $PERIOD > "$log" 2>&1
  rc=$?
  end=$(date +%s.%N)
  # the last line of the bench (Verilator's own closing lines start with "- ")
  last=$(grep -v '^- ' "$log" | tail -1)
  secs=$(echo "$end - $start" | bc)
  printf '%-28s %-12s %6.2f s\n' "$name" "$last" "$secs"
  if [ "$last" != "BENCH PASS" ] || [ $rc -ne 0 ] || grep -q 'BENCH FAIL' "$log"; then
    fail=1
    grep -m1 -A6 '^ERROR' "$log" | head -12 | sed 's/^/    /'
  fi
  grep '^FIGURE' "$log" | sed 's/^/    /'
done
total_end=$(date +%s.%N)
printf 'total %.2f s\n' "$(echo "$total_end - $total_start" | bc)"
exit $fail
