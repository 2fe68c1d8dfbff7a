#!/usr/bin/env bash
# Second half of make signoff: the partition's sign-off beside the top's flow,
# the top's sign-off, then the project's own checks. It stands in a script of
# its own because make runs any recipe line that names $(MAKE) even under -n,
# and those lines started sign-off runs from a dry run.
set -u
cd "$(dirname "$0")/.."
SIGNOFF=${SIGNOFF:-signoff}
MAKE=${MAKE:-make}

status=0
mkdir -p build/signoff
$SIGNOFF run signoff/hbmc_channel.toml -j 6 > build/signoff/hbmc_channel.log 2>&1 &
channel_signoff=$!
top=0
$MAKE top-place top-finish NUM_CORES=8 || top=1
wait $channel_signoff || status=1
tail -1 build/signoff/hbmc_channel.log
{ test $top = 0 && $SIGNOFF run signoff/chalet_hbmc.toml; } || status=1
for check in four-state four-state-cases drift-long drift-cases scan-shift scan-shift-cases flat-timing \
    gray-report vt-share flat-cases port-buffers port-buffers-cases floorplan-cases handoff handoff-cases; do
  $MAKE $check || { echo "FAIL $check"; status=1; }
done
exit $status
