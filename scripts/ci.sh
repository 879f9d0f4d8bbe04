#!/usr/bin/env bash
# ============================================================================
# ci.sh : checks run on every landing
# ============================================================================
#
# Steps that do not need each other's results run side by side: the model
# and function checks beside the flow to placement, then the checks of the
# placed database together. Each step writes its own log under build/ci,
# which is printed when the step ends.

set -u
cd "$(dirname "$0")/.."

JOBS=${JOBS:-8}
placed=build/flow/results/asap7/iqeq/base/3_4_place_resized.odb
passed=0
failed=0
failures=()
declare -A pids

mkdir -p build/ci

# The signoff command prints SIGNOFF PARTIAL when --only or --early leaves
# checks out, and exits non-zero on SIGNOFF FAIL or ERROR.
signoff_step() {
  local log=$1
  shift
  signoff "$@" >"$log" 2>&1
  local status=$?
  cat "$log"
  [ "$status" -eq 0 ] && grep -q "^SIGNOFF PARTIAL" "$log"
}

# Starts a step in the background. Its status and seconds go to a file of
# their own, so that a step that dies without writing one fails.
start() {
  local name=$1
  shift
  rm -f "build/ci/$name.status"
  (
    begin=$SECONDS
    "$@" >"build/ci/$name.log" 2>&1
    echo "$? $((SECONDS - begin))" >"build/ci/$name.status"
  ) &
  pids[$name]=$!
}

# Waits for a step, prints its log and counts it.
finish() {
  local name=$1 status seconds
  wait "${pids[$name]}"
  echo "ci: ---- $name"
  cat "build/ci/$name.log"
  if ! read -r status seconds <"build/ci/$name.status" 2>/dev/null; then
    status=missing
    seconds=?
  fi
  if [ "$status" = 0 ]; then
    passed=$((passed + 1))
    echo "ci: PASS $name ($seconds s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: FAIL $name ($seconds s, status $status)"
  fi
}

# Model and vectors, release 3.0's RTL against release 2.1's, function
# (design, bench, mutants, coverage), and the flow through global placement.
# The flow's metric reports only write report files, which no check here
# reads, so they are skipped; the placed database is the same without them.
start model make --no-print-directory check-model
start lockstep scripts/rtl_lockstep.sh
start function signoff_step build/ci/function.signoff.log run signoff/iqeq.toml \
  --only lock,design,bench,mutants,coverage -j "$JOBS" --out build/signoff/function
start flow env SKIP_REPORT_METRICS=1 make --no-print-directory flow-place FLOW_CORES="$JOBS"
finish model
finish lockstep
finish function

finish flow

# Checks of the placed database: the flow's own constraint, macro and supply
# check, constraints and taps by signoff, floorplan and scan targets,
# bit-slice registers at their scripted sites, spare groups and revision
# pairs at their fixed sites and held from repair
# After a failed flow, flow-check would run the flow again, so it fails
# at once.
if [[ " ${failures[*]:-} " == *" flow "* ]]; then
  start check false
else
  start check make --no-print-directory flow-check FLOW_CORES="$JOBS"
fi
start early signoff_step build/ci/early.signoff.log run signoff/iqeq.toml --early "$placed" -j "$JOBS" --out build/signoff/early
start floorplan scripts/check_floorplan.sh
start bitslice env BITSLICE_DB="$placed" openroad -exit -no_init flow/bitslice_report.tcl
start spares env SPARE_DB="$placed" sh signoff/scripts/spare_check.sh
finish check
finish early
finish floorplan
finish bitslice
finish spares

echo "ci: failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
