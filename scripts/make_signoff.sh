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
# SIGNOFF_RECORD=1 writes the run's figures of both parts to runs/signoff.csv (signoff --record), for a run that is to be
# the record.
# They run beside release 1.2's layout, which only reads the release's final database. Sign-off averaged about six
# cores in R14, so the two together stay within the machine's 15.
record=()
[ -n "${SIGNOFF_RECORD:-}" ] && record=(--record)
(
  status=0
  run_stage signoff signoff run signoff/lowick_chip.toml -D work=$work --out $work/signoff_full "${record[@]}" || status=1
  for check in check-floorplan-final reset-xcheck scan-shift check-keepout check-tm2-space check-current clock-report check-pinmap; do
    run_stage $check make --no-print-directory $MAKE_ARGS SIGNOFF_OUT=$work/signoff_full $check || status=1
  done
  exit $status
) &
release_checks=$!

# RELEASE 1.2
# The ECO of the floor rule and the pair rule on the release's final database, its own sign-off (mutants and coverage of the patched copy
# among its checks) and the same project checks on its layout.
eco_work=${ECO_WORK:-build/eco1}
eco_results=$eco_work/flow/results/ihp-sg13g2/lowick_chip/eco1
eco_reports=$eco_work/flow/reports/ihp-sg13g2/lowick_chip/eco1
eco_out=$eco_work/signoff_full
eco1_status=0
run_stage eco1 make --no-print-directory $MAKE_ARGS ECO_WORK=$eco_work eco1 || eco1_status=1

# The release's checks share their work folders with the ECO's checks below.
wait $release_checks || failed=1
if [ $eco1_status -ne 0 ]; then
  echo "make_signoff: stopped at eco1, see $work/make_eco1.log"
  cat "$times"
  exit 1
fi
run_stage eco1-signoff signoff run signoff/lowick_chip-eco1.toml -D work=$work -D eco=$eco_work --out $eco_out "${record[@]}" || failed=1
# The checks read the ECO's results and write their reports beside the ECO's, never over the release's.
mkdir -p "$eco_reports"
export CLOCK_REPORT=$eco_reports/lowick_clock.rpt
ECO_MAKE_ARGS="$MAKE_ARGS FLOW_RESULTS=$eco_results FLOW_REPORTS=$eco_reports SIGNOFF_OUT=$eco_out"
run_stage eco1-check-floorplan-final make --no-print-directory $ECO_MAKE_ARGS check-floorplan-final || failed=1
run_stage eco1-reset-xcheck scripts/reset_xcheck.sh $eco_work/synth/results/ihp-sg13g2/lowick_chip/base/1_2_yosys.v || failed=1
for check in scan-shift check-keepout check-tm2-space check-current clock-report; do
  run_stage eco1-$check make --no-print-directory $ECO_MAKE_ARGS $check || failed=1
done
run_stage eco1-pinmap-timing python3 scripts/pinmap_timing.py $eco_out --work $eco_work/pinmap_timing --threads 2 || failed=1

echo "stage times in $times"
cat "$times"
exit $failed
