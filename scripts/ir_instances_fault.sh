#!/usr/bin/env bash
# Negative run of the per-instance IR check: the M9 VDD straps under the bump at x = 1225 um are taken
# out, so stop7's VDD must fail. It reuses the activity of a finished run of scripts/ir_instances.sh.
set -uo pipefail
cd "$(dirname "$0")/.."

out=${IR_OUT:-build/ir_instances}
activity=${IR_ACTIVITY:-$out/activity.saif}
[ -r "$activity" ] || { echo "IR FAULT NOT RUN: no activity at $activity"; exit 1; }
mkdir -p ${out}_fault
IR_OUT=${out}_fault IR_ACTIVITY=$activity IR_REMOVE_STRAP="M9 VDD 1225" scripts/ir_instances.sh \
  >${out}_fault/run.log 2>&1
status=$?
grep -E "^(Fault|stop7 |row cells|IR INSTANCES)" ${out}_fault/run.log ${out}_fault/logs/ir_row.log -h
if [ $status -ne 0 ] && grep -qE "^stop7 +VDD .* FAIL$" ${out}_fault/run.log; then
  echo "IR FAULT SEEN"
else
  echo "IR FAULT MISSED"
  exit 1
fi
