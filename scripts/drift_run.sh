#!/usr/bin/env bash
# Drift run of the top-level testbench over several seeds, outside sign-off
# usage: drift_run.sh [-r RTL_DIR] [-c DRIFT_CYCLES] OUT_DIR SEED...
set -uo pipefail

fail() {
  echo "drift: FAIL $*" >&2
  exit 1
}

root=$(cd "$(dirname "$0")/.." && pwd)
rtl_dir=$root/rtl
drift_cycles=
while getopts "r:c:" option; do
  case $option in
    r) rtl_dir=$(cd "$OPTARG" && pwd) || fail "no RTL folder $OPTARG" ;;
    c) drift_cycles=$OPTARG ;;
    *) fail "unknown option" ;;
  esac
done
shift $((OPTIND - 1))
[ $# -ge 2 ] || fail "usage: drift_run.sh [-r RTL_DIR] [-c DRIFT_CYCLES] OUT_DIR SEED..."
out=$1
shift
for tool in verilator make timeout python3; do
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

timeout 1800 verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
  --output-groups 2 --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
  --top-module chalet_hbmc_tb --Mdir "$out/obj" -o bench "${sources[@]}" > "$out/build.log" 2>&1 \
  || fail "the bench does not build, see $out/build.log"

plusargs=(+test=drift +period_ns=1.25)
[ -n "$drift_cycles" ] && plusargs+=("+drift_cycles=$drift_cycles")

# a run passes when its last line before the simulator's report is BENCH PASS
status=0
for seed in "$@"; do
  log=$out/seed_$seed.log
  (cd "$root" && timeout 600 "$out/obj/bench" +verilator+seed+$seed +seed=$seed "${plusargs[@]}") > "$log" 2>&1
  code=$?
  grep -E "^drift|^BENCH FAIL" "$log" | head -8 | sed "s/^/seed $seed: /"
  last=$(grep -v -E "^- |^$" "$log" | tail -1)
  if [ $code -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q "BENCH FAIL" "$log"; then
    echo "drift: seed $seed FAIL (exit $code), see $log"
    status=1
  else
    echo "drift: seed $seed PASS ($(grep -o 'cpu [0-9.]* s' "$log"))"
  fi
done
exit $status
