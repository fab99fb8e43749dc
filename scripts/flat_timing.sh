#!/bin/bash
# usage: scripts/flat_timing.sh MODE CORNER
set -u -o pipefail

mode=$1
corner=$2
root=$(cd "$(dirname "$0")/.." && pwd)
export FLAT_MODE=$mode FLAT_CORNER=$corner
export FLAT_OUT=${FLAT_OUT:-$root/build/flat/${mode}_$corner}
export FLAT_TOP_RESULTS=${FLAT_TOP_RESULTS:-$root/build/src_top/flow/results/asap7/src_top/base}
export FLAT_SLICE_RESULTS=${FLAT_SLICE_RESULTS:-$root/build/src_slice/flow/results/asap7/src_slice/base}
mkdir -p "$FLAT_OUT"
log=$FLAT_OUT/flat.log

timeout "${FLAT_TIMEOUT:-3600}" "${STA_EXE:-sta}" -no_init -exit -threads "${FLAT_THREADS:-4}" \
  "$root/scripts/flat_timing.tcl" 2>&1 | tee "$log"
status=${PIPESTATUS[0]}

# a crash, a time-out or a Tcl error ends the session before its result line
if ! grep -q "^flat $mode $corner result pass$" "$log"; then
  grep -q "^flat $mode $corner result " "$log" || echo "flat $mode $corner result fail" | tee -a "$log"
  [ "$status" -ne 0 ] || status=1
fi
exit "$status"
