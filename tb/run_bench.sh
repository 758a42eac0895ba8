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
names=()
for args in "${runs[@]}"; do
  names+=("$(echo "$args" | sed "s/+test=//; s/ +seed=/_seed/; s/ +verilator+quiet//")")
done

# Packages compile ahead of the modules that import them.
if [ -n "${BENCH_RTL:-}" ]; then
  rtl=($BENCH_RTL)
else
  rtl=($(ls rtl/*pkg*.sv 2>/dev/null) $(ls rtl/*.sv rtl/*.v 2>/dev/null | grep -v pkg))
fi

# BUILDS
# The second build starts every flop, SRAM word and bench variable from a random value,
# as the gate-level runs do, so a reset hole shows on the RTL too. Both builds carry the
# SRAM read probe, which the sign-off builds of the bench leave out.
threads=${BENCH_THREADS:-4}

build_bench() {
  local dir=$1
  shift
  verilator --binary --timing --timescale 1ns/1ps -j $(( (threads + 1) / 2 )) -Wno-fatal -Wno-lint -Wno-style "$@" \
    --top-module ec_engine_tb -Mdir "$dir" -o ec_engine_tb \
    tb/models/fakeram_256x128.v tb/models/ICGx1_ASAP7_75t_L.v "${rtl[@]}" tb/ec_engine_tb.sv tb/read_probe.sv \
    > "$dir.log" 2>&1
}

build_bench "$build/obj" &
zero_build=$!
build_bench "$build/obj_random" --x-assign unique --x-initial unique &
random_build=$!
status=0
for pair in "obj:$zero_build" "obj_random:$random_build"; do
  if ! wait "${pair#*:}"; then
    tail -n 30 "$build/${pair%:*}.log"
    echo "bench build ${pair%:*} failed"
    status=1
  fi
done
[ $status -eq 0 ] || exit 1

# RUNS
# Each job is a log and a command line, and up to $threads of them run at once.
# Besides the start from zeros, every run starts once from all ones and once from random
# values for each seed.
starts=(ones ${BENCH_SEEDS:-$(seq 1 32)})
mkdir -p "$build/random"
jobs=()
for i in "${!runs[@]}"; do
  jobs+=("$build/${names[$i]}.log|$build/obj/ec_engine_tb ${runs[$i]}")
done
for start in "${starts[@]}"; do
  if [ "$start" = ones ]; then
    start_args="+verilator+rand+reset+1"
  else
    start_args="+verilator+rand+reset+2 +verilator+seed+$start"
  fi
  for i in "${!runs[@]}"; do
    jobs+=("$build/random/${names[$i]}_start_$start.log|$build/obj_random/ec_engine_tb ${runs[$i]} $start_args")
  done
done
rm -f "${jobs[@]%%|*}"

printf '%s\n' "${jobs[@]}" | xargs -d '\n' -P "$threads" -I{} bash -c \
  'log=${1%%|*}; timeout 120 ${1#*|} ${BENCH_ARGS:-} +read_probe +period_ns=0.941 > "$log" 2>&1' _ {}

# VERDICTS
passed=0
failed=0
verdict() {
  local label=$1 log=$2 last first
  last=$(tail -n 1 "$log")
  if [ "$last" = "BENCH PASS" ] && ! grep -q -e "BENCH FAIL" -e "%Error" -e "Assertion failed" "$log"; then
    echo "$label: $last"
    passed=$((passed + 1))
  else
    first=$(grep -m 1 -e "BENCH FAIL: .*(t=" -e "%Error" -e "Assertion failed" "$log")
    echo "$label: ${last:-no verdict}${first:+ | $first}"
    failed=$((failed + 1))
  fi
}

for name in "${names[@]}"; do
  verdict "$name" "$build/$name.log"
done
for start in "${starts[@]}"; do
  for name in "${names[@]}"; do
    if [ "$start" = ones ]; then
      label="$name, all-ones start"
    else
      label="$name, random start $start"
    fi
    verdict "$label" "$build/random/${name}_start_$start.log"
  done
done

echo "bench: $passed passed, $failed failed"
[ $failed -eq 0 ]
