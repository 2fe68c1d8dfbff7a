#!/usr/bin/env bash
# Second half of make signoff. It stands in a script of its own because make
# runs any recipe line that names $(MAKE) even under -n, and those lines
# started sign-off runs from a dry run.
set -u
cd "$(dirname "$0")/.."
SIGNOFF=${SIGNOFF:-signoff}
MAKE=${MAKE:-make}
export SIGNOFF

status=0
mkdir -p build/signoff
$SIGNOFF run signoff/hbmc_channel.toml -j 6 > build/signoff/hbmc_channel.log 2>&1 &
channel_signoff=$!

# Each top stage reads the database that the one before it wrote, so the
# chain stops at the first failure.
top=0
stage() {
  test $top = 0 || return 0
  echo "== make $*"
  $MAKE "$@" NUM_CORES=8 || { echo "FAIL make $*"; top=1; }
}

# first route, beside the partition's sign-off
stage top-place
stage top-cts
stage top-grt
stage top-route

# The ECO's route and sign-off's layout checks each take about 27 GB, so
# nothing runs beside them.
wait $channel_signoff || status=1
tail -1 build/signoff/hbmc_channel.log

# ECO on the first route's parasitics
stage top-route-parasitics
stage top-eco

# The mend runs only when the ECO's route ends with violations in the
# router's report, which the ECO writes afresh.
drc_report=build/flow/chalet_hbmc/reports/asap7/chalet_hbmc/base/5_4_eco_drc.rpt
if test $top = 0 && ! test -f $drc_report; then
  echo "FAIL no route report $drc_report"
  top=1
elif test $top = 0 && grep -q "violation type:" $drc_report; then
  echo "$(grep -c "violation type:" $drc_report) violations in $drc_report"
  stage top-eco-mend
fi

# swaps on the ECO route's own parasitics
stage top-eco-parasitics
stage top-eco-swap
stage top-final

{ test $top = 0 && $SIGNOFF run signoff/chalet_hbmc.toml; } || status=1
for check in top-check top-floorplan-cases four-state four-state-cases drift-long drift-cases scan-shift \
    scan-shift-cases flat-timing gray-report vt-share flat-cases port-buffers port-buffers-cases floorplan-cases \
    handoff handoff-cases; do
  $MAKE $check || { echo "FAIL $check"; status=1; }
done
exit $status
