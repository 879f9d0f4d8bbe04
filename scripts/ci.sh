#!/usr/bin/env bash
# ============================================================================
# ci.sh : checks run on every landing
# ============================================================================
set -u
cd "$(dirname "$0")/.."

JOBS=${JOBS:-8}
placed=build/flow/results/asap7/iqeq/base/3_4_place_resized.odb
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "ci: ---- $name"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "ci: PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: FAIL $name ($((SECONDS - start)) s)"
  fi
}

# The signoff command prints SIGNOFF PARTIAL when --only or --early leaves
# checks out, and exits non-zero on SIGNOFF FAIL or ERROR.
signoff_step() {
  local log=$1
  shift
  signoff "$@" 2>&1 | tee "$log"
  local status=${PIPESTATUS[0]}
  [ "$status" -eq 0 ] && grep -q "^SIGNOFF PARTIAL" "$log"
}

mkdir -p build/ci

# Model and vectors
step model make --no-print-directory check-model

# Function: design, bench, mutants, coverage
step function signoff_step build/ci/function.log run signoff/iqeq.toml \
  --only lock,design,bench,mutants,coverage -j "$JOBS" --out build/signoff/function

# Flow through global placement, with its own constraint and macro checks
step flow make --no-print-directory flow FLOW_CORES="$JOBS"

# Constraints and taps on the placed database
step early signoff_step build/ci/early.log run signoff/iqeq.toml \
  --early "$placed" -j "$JOBS" --out build/signoff/early

# Floorplan and scan targets
step floorplan scripts/check_floorplan.sh

# Bit-slice registers at their scripted sites, in order
step bitslice env BITSLICE_DB="$placed" openroad -exit -no_init flow/bitslice_report.tcl

# Spare groups and revision pairs at their fixed sites, held from repair
step spares env SPARE_DB="$placed" sh signoff/scripts/spare_check.sh

echo "ci: failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
