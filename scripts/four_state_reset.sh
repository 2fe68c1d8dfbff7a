#!/usr/bin/env bash
# Four-state reset simulation of one level in Icarus Verilog
# usage: four_state_reset.sh [-r RTL_DIR] [-p PLUSARG] TOP OUT_DIR
set -uo pipefail

fail() {
  echo "four-state $top: FAIL $*" >&2
  exit 1
}

root=$(cd "$(dirname "$0")/.." && pwd)
rtl_dir=$root/rtl
plusargs=()
top=?
while getopts "r:p:" option; do
  case $option in
    r) rtl_dir=$(cd "$OPTARG" && pwd) || fail "no RTL folder $OPTARG" ;;
    p) plusargs+=("+$OPTARG") ;;
    *) fail "unknown option" ;;
  esac
done
shift $((OPTIND - 1))
[ $# -eq 2 ] || fail "usage: four_state_reset.sh [-r RTL_DIR] [-p PLUSARG] TOP OUT_DIR"
top=$1
out=$2
bench=$root/tests/four_state/${top}_reset_tb.sv
[ -f "$bench" ] || fail "no bench $bench"
for tool in yosys iverilog vvp timeout python3; do
  command -v $tool > /dev/null || fail "$tool not found"
done
mkdir -p "$out" || fail "cannot write $out"

# RTL as synthesis reads it
files=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" \
  "$root/designs/chalet_hbmc.json") || fail "cannot read the file list"
sources=()
for file in $files; do
  sources+=("$rtl_dir/${file#rtl/}")
done
sources+=("$root/model/fakeram7_64x256.sv")

# Each step fails the check when it stops or times out.
step() {
  local what=$1 log=$2 limit=$3
  shift 3
  timeout $limit "$@" > "$log" 2>&1
  local status=$?
  [ $status -eq 124 ] && fail "$what timed out after $limit s, see $log"
  [ $status -eq 0 ] || fail "$what stopped with status $status, see $log"
}

# Icarus 13 cannot elaborate our RTL itself (it aborts on members of unpacked struct arrays), so
# Yosys elaborates it first. Its muxes turn an unknown select into X where the RTL's if would pick
# the else branch, so this check is the more pessimistic of the two. The hierarchy is kept,
# because Icarus took 25 minutes to compile the flattened top.
step "Yosys" "$out/elaborate.log" 600 \
  yosys -p "read_slang -j 2 --keep-hierarchy ${sources[*]} --top $top; proc; bwmuxmap; write_verilog -noattr $out/${top}_rtl.v"

step "Icarus compile" "$out/compile.log" 1200 \
  iverilog -g2012 -I "$root/tests/four_state" -s ${top}_reset_tb -o "$out/reset.vvp" \
  "$root/rtl/hbmc_pkg.sv" "$out/${top}_rtl.v" "$bench"

step "the simulation" "$out/simulation.log" 1800 vvp -n "$out/reset.vvp" "${plusargs[@]}"

grep -E "^(FAIL|NOTE|checked)" "$out/simulation.log"
result=$(grep "^RESULT " "$out/simulation.log") || fail "no result in $out/simulation.log"
[ "$result" = "RESULT PASS" ] || fail "${result#RESULT FAIL }"
echo "four-state $top: PASS"
