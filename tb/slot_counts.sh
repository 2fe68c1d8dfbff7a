#!/bin/bash
# Bench with the slot counters bound in, for the throughput runs
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=${1:-$root/build/slot_counts}
threads=${THREADS:-2}
tests=${TESTS:-workload readonly}
mkdir -p "$out"
cd "$root"

# The counters read signals inside the design, which the sign-off bench must never do, so they are
# compiled here on top of the bench's own file list and stay out of designs/chalet_hbmc.json.
files=$(python3 -c 'import json; d = json.load(open("designs/chalet_hbmc.json")); print(" ".join(d["files"] + d["bench"]["files"]))')
counters="tb/hbmc_counts_pkg.sv tb/hbmc_channel_counts.sv tb/hbmc_class_counts.sv tb/hbmc_counts_report.sv tb/hbmc_counts_bind.sv"

# The C++ is compiled without optimization. A run takes seconds, and the optimized build about
# nine minutes on two threads.
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique --top-module chalet_hbmc_tb \
  -j "$threads" -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --Mdir "$out/obj" -o bench \
  -Itb -Irtl -Imodel $files $counters > "$out/build.log" 2>&1 || { echo "FAIL build ($out/build.log)"; exit 1; }

status=0
for test in $tests; do
  "$out/obj/bench" +verilator+seed+1 +test="$test" +period_ns=1.25 > "$out/$test.log" 2>&1 || true
  if grep -q "BENCH FAIL" "$out/$test.log" || ! grep -q "^BENCH PASS" "$out/$test.log"; then
    echo "FAIL $test: no BENCH PASS ($out/$test.log)"
    status=1
  elif [ "$test" = workload ] || [ "$test" = readonly ]; then
    if ! grep -q "^LAT   cl3" "$out/$test.log"; then
      echo "FAIL $test: the count table is missing ($out/$test.log)"
      status=1
    fi
  fi
  grep -E "^(SLOTS|PORT|TAGS|LAT|QUEUE|CHECK|FIGURE|read-only)" "$out/$test.log" || true
done
exit $status
