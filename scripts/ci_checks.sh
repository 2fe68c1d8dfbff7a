#!/usr/bin/env bash
# Landing checks, three jobs side by side; any failure fails the whole
set -uo pipefail
cd "$(dirname "$0")/.."
log=build/ci
mkdir -p $log

# bench rules, the bench, the throughput goal, coverage and mutants, most of
# its time in the mutants check
(set -e
 signoff run signoff/chalet_hbmc.toml -j 10 --only lock,design,bench,goals,coverage,mutants --out build/signoff/ci_bench > $log/bench.log 2>&1
) &
bench=$!

# The partition through global placement, then two jobs side by side: its views, the top's
# synthesis on them and the top's early sign-off; and the partition's floorplan check, the bad
# inputs of that check and of the scan shift check, its early sign-off, the four-state reset
# check's bad case, and the window proof with its bad case.
channel_dir=build/flow/hbmc_channel/results/asap7/hbmc_channel/base
top_dir=build/flow/chalet_hbmc/results/asap7/chalet_hbmc/base
make channel NUM_CORES=4 > $log/channel.log 2>&1 &
channel=$!
if wait $channel; then
  (set -e
   make channel-views NUM_CORES=4 > $log/channel_views.log 2>&1
   make top-synth NUM_CORES=4 > $log/top_synth.log 2>&1
   # Nearly all of this run is its two audit sessions at SS, the functional
   # one about 7 minutes on one thread. With -j 4 they run side by side, with
   # -j 2 one after the other.
   signoff run signoff/chalet_hbmc.toml --early $top_dir/1_2_yosys.v -j 4 --out build/signoff/ci_top_early \
     > $log/top_early.log 2>&1
  ) &
  top=$!
  (set -e
   make floorplan-cases > $log/floorplan_cases.log 2>&1
   make scan-shift-cases > $log/scan_shift_cases.log 2>&1
   signoff run signoff/hbmc_channel.toml --only lock,design --out build/signoff/ci_channel_design > $log/channel_design.log 2>&1
   signoff run signoff/hbmc_channel.toml --early $channel_dir/3_place.odb --out build/signoff/ci_channel_early > $log/channel_early.log 2>&1
   make four-state-cases > $log/four_state_cases.log 2>&1
   make formal > $log/formal.log 2>&1
   make formal-cases > $log/formal_cases.log 2>&1
  ) &
  checks=$!
else
  echo "channel: FAILED"
  top=$channel
  checks=$channel
fi

status=0
passed=0
failed=0
for job in bench:$bench top:$top checks:$checks; do
  if wait "${job#*:}"; then
    echo "${job%%:*}: ok"
    passed=$((passed + 1))
  else
    echo "${job%%:*}: FAILED"
    status=1
    failed=$((failed + 1))
  fi
done

for file in $log/*.log; do
  echo "== $file"
  grep -E "^(PASS|FAIL|OPEN|N/A|ERROR|SKIP)|^ +(fail|error|open)|SIGNOFF|FIGURE|refused as expected|^(ok|FAIL) |Error [0-9]|ERROR" "$file" | cut -c1-300 | tail -40
done
echo "$passed passed, $failed failed"
exit $status
