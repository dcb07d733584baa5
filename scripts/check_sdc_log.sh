#!/usr/bin/env bash
# Fails when an OpenROAD log shows a constraint that matched nothing, or lacks the end of the SDC read.
set -euo pipefail
log=$1
[ -s "$log" ] || { echo "check_sdc_log: no log $log"; exit 1; }
grep -q '^check: SDC read' "$log" || { echo "check_sdc_log: $log does not reach the end of the SDC read"; exit 1; }
if grep -E '\[WARNING STA-0(36[0-9]|37[0-9]|471)\]|\[ERROR ' "$log"; then
  echo "check_sdc_log: $log shows constraints that match nothing"
  exit 1
fi
echo "check_sdc_log: every constraint in $log matched"
