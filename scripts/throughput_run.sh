#!/usr/bin/env bash
# Workload throughput of the top-level testbench over several seeds, outside sign-off
# usage: throughput_run.sh [-r RTL_DIR] [-j THREADS] [-s WINDOW_START] [-w WINDOW_CYCLES] OUT_DIR SEED...
set -uo pipefail

fail() {
  echo "throughput: FAIL $*" >&2
  exit 1
}

root=$(cd "$(dirname "$0")/.." && pwd)
rtl_dir=$root/rtl
threads=2
window_start=3000
window_cycles=16000
while getopts "r:j:s:w:" option; do
  case $option in
    r) rtl_dir=$(cd "$OPTARG" && pwd) || fail "no RTL folder $OPTARG" ;;
    j) threads=$OPTARG ;;
    s) window_start=$OPTARG ;;
    w) window_cycles=$OPTARG ;;
    *) fail "unknown option" ;;
  esac
done
shift $((OPTIND - 1))
[ $# -ge 2 ] || fail "usage: throughput_run.sh [-r RTL_DIR] [-j THREADS] [-s WINDOW_START] [-w WINDOW_CYCLES] OUT_DIR SEED..."
for number in "$threads" "$window_start" "$window_cycles"; do
  [[ $number =~ ^[1-9][0-9]*$ ]] || fail "$number is not a positive whole number"
done
out=$1
shift
for seed in "$@"; do
  [[ $seed =~ ^[0-9]+$ ]] || fail "seed $seed is not a whole number"
done
for tool in verilator make timeout python3 awk; do
  command -v $tool > /dev/null || fail "$tool not found"
done
mkdir -p "$out" || fail "cannot write $out"

# the design's RTL, taken from RTL_DIR, and the bench as sign-off builds it
lists=$(python3 -c "import json, sys; d = json.load(open(sys.argv[1])); print(' '.join(d['files'])); print(' '.join(d['bench']['files']))" \
  "$root/designs/chalet_hbmc.json") || fail "cannot read the file lists"
sources=()
for file in $(echo "$lists" | sed -n 1p); do
  sources+=("$rtl_dir/${file#rtl/}")
done
for file in $(echo "$lists" | sed -n 2p); do
  sources+=("$root/$file")
done

timeout 1800 verilator --binary --timing -j "$threads" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
  --output-groups 2 --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
  --top-module chalet_hbmc_tb --Mdir "$out/obj" -o bench "${sources[@]}" > "$out/build.log" 2>&1 \
  || fail "the bench does not build, see $out/build.log"

# seeds run THREADS at a time, each leaving its exit code beside its log
runs=$out/window_${window_start}_${window_cycles}
rm -rf "$runs"
mkdir -p "$runs" || fail "cannot write $runs"
started=$(date +%s)
for seed in "$@"; do
  while [ "$(jobs -rp | wc -l)" -ge "$threads" ]; do
    wait -n
  done
  (
    cd "$root" && timeout 1200 "$out/obj/bench" +verilator+seed+$seed +seed=$seed +test=workload \
      +window_start=$window_start +window_cycles=$window_cycles +period_ns=1.25 > "$runs/seed_$seed.log" 2>&1
    echo $? > "$runs/seed_$seed.exit"
  ) &
done
wait
elapsed=$(($(date +%s) - started))

# A seed counts only when its run ends in BENCH PASS and prints exactly one figure.
summary=$runs/summary.txt
report() {
  echo "$*" | tee -a "$summary"
}

: > "$summary"
status=0
figures=()
for seed in "$@"; do
  log=$runs/seed_$seed.log
  code=$(cat "$runs/seed_$seed.exit" 2> /dev/null || echo none)
  last=$(grep -v -E "^- |^$" "$log" | tail -1)
  lines=$(grep -c "^FIGURE bytes_per_cycle" "$log")
  figure=$(sed -n 's/^FIGURE bytes_per_cycle \([0-9][0-9]*\.[0-9]\)$/\1/p' "$log")
  if [ "$code" != 0 ] || [ "$last" != "BENCH PASS" ] || grep -q "BENCH FAIL" "$log"; then
    grep -m 3 "BENCH FAIL" "$log" | while read -r line; do report "seed $seed: $line"; done
    report "throughput: seed $seed FAIL (exit $code), see $log"
    status=1
  elif [ "$lines" -ne 1 ]; then
    report "throughput: seed $seed FAIL, $lines FIGURE bytes_per_cycle lines, see $log"
    status=1
  elif [ -z "$figure" ]; then
    report "throughput: seed $seed FAIL, cannot read \"$(grep "^FIGURE bytes_per_cycle" "$log")\", see $log"
    status=1
  else
    report "seed $seed: $figure bytes per cycle ($(grep -o 'cpu [0-9.]* s' "$log"))"
    figures+=("$figure")
  fi
done

window="cycles $window_start to $((window_start + window_cycles - 1))"
if [ $status -ne 0 ]; then
  report "throughput: FAIL, $(($# - ${#figures[@]})) of $# seeds gave no figure ($window, ${elapsed} s)"
  exit 1
fi
report "throughput: $(printf '%s\n' "${figures[@]}" | awk '
  { sum += $1; if (NR == 1 || $1 < low) low = $1; if (NR == 1 || $1 > high) high = $1 }
  END { printf "mean %.2f, min %.1f, max %.1f bytes per cycle over %d seeds", sum / NR, low, high, NR }'), $window, ${elapsed} s"
