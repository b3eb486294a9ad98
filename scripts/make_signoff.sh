#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."
work=${FLOW_WORK:-build/flow}
threads=${THREADS:-8}
mkdir -p "$work"
times=$work/stage_times.txt
: > "$times"
failed=0

run_stage() {
  local name=$1
  shift
  local start=$(date +%s)
  echo "== $name: $*"
  "$@" > "$work/make_$name.log" 2>&1
  local status=$?
  local seconds=$(( $(date +%s) - start ))
  printf "%-16s %6d s  %s\n" "$name" "$seconds" "$([ $status -eq 0 ] && echo pass || echo FAIL)" | tee -a "$times"
  return $status
}

MAKE_ARGS="FLOW_WORK=$work THREADS=$threads"

# LAYOUT
for stage in synth floorplan place cts route eco gds; do
  if ! run_stage $stage make --no-print-directory $MAKE_ARGS $stage; then
    echo "make_signoff: stopped at $stage, see $work/make_$stage.log"
    exit 1
  fi
done

# SIGN-OFF AND OWN CHECKS
# Each check runs even when an earlier one fails, so that the record shows all of them.
# SIGNOFF_RECORD=1 writes the run's figures to runs/signoff.csv (signoff --record), for a run that is to be the record.
record=()
[ -n "${SIGNOFF_RECORD:-}" ] && record=(--record)
run_stage signoff signoff run signoff/lowick_chip.toml -D work=$work --out $work/signoff_full "${record[@]}" || failed=1
for check in check-floorplan-final reset-xcheck scan-shift check-keepout check-current clock-report check-pinmap; do
  run_stage $check make --no-print-directory $MAKE_ARGS SIGNOFF_OUT=$work/signoff_full $check || failed=1
done

echo "stage times in $times"
cat "$times"
exit $failed
