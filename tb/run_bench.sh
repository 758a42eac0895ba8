#!/usr/bin/env bash
# Usage: tb/run_bench.sh [build dir]
set -u
cd "$(dirname "$0")/.."
build=${1:-build/tb}
mkdir -p "$build"

# +verilator+quiet drops the simulation report, so the verdict is the last line.
runs=(
  "+test=workload +verilator+quiet"
  "+test=latency +verilator+quiet"
  "+test=rates +verilator+quiet"
  "+test=rebuild +verilator+quiet"
  "+test=errors +verilator+quiet"
  "+test=backpressure +seed=1 +verilator+quiet"
  "+test=backpressure +seed=3 +verilator+quiet"
  "+test=backpressure_errors +seed=2 +verilator+quiet"
  "+test=core_reset +verilator+quiet"
  "+test=ring_reset +verilator+quiet"
  "+test=ring_access +verilator+quiet"
  "+test=profiles +verilator+quiet"
)

# Packages compile ahead of the modules that import them.
if [ -n "${BENCH_RTL:-}" ]; then
  rtl=($BENCH_RTL)
else
  rtl=($(ls rtl/*pkg*.sv 2>/dev/null) $(ls rtl/*.sv rtl/*.v 2>/dev/null | grep -v pkg))
fi

verilator --binary --timing --timescale 1ns/1ps -j 3 -Wno-fatal -Wno-lint -Wno-style \
  --top-module ec_engine_tb -Mdir "$build/obj" -o ec_engine_tb \
  tb/models/fakeram_256x128.v tb/models/ICGx1_ASAP7_75t_L.v "${rtl[@]}" tb/ec_engine_tb.sv \
  > "$build/verilator.log" 2>&1
if [ $? -ne 0 ]; then
  tail -n 30 "$build/verilator.log"
  echo "bench build failed"
  exit 1
fi

status=0
for args in "${runs[@]}"; do
  name=$(echo "$args" | sed "s/+test=//; s/ +seed=/_seed/; s/ +verilator+quiet//")
  log="$build/$name.log"
  timeout 120 "$build/obj/ec_engine_tb" $args ${BENCH_ARGS:-} +period_ns=0.941 > "$log" 2>&1
  last=$(tail -n 1 "$log")
  echo "$name: $last"
  if [ "$last" != "BENCH PASS" ] || grep -q -e "BENCH FAIL" -e "%Error" -e "Assertion failed" "$log"; then
    status=1
  fi
done
exit $status
