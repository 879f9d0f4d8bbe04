#!/bin/sh
# ============================================================================
# scan_enable.sh : scan_en timing rule on the final layout
# ============================================================================

set -eu

fail() {
  echo "scan_enable: FAIL: $*" >&2
  exit 1
}

usage() {
  echo "usage: scan_enable.sh [--placed] [BUILD]" >&2
  exit 2
}

# Paths given by the caller are taken from its directory
absolute() {
  case $1 in
    /*) echo "$1" ;;
    *)  echo "$PWD/$1" ;;
  esac
}

# The placed database is timed on estimated wires with ideal clocks, which
# serves only while the layout is under way.
placed=0
build=""
for argument in "$@"; do
  case $argument in
    --placed) placed=1 ;;
    -*)       usage ;;
    *)        [ -z "$build" ] || usage; build=$(absolute "$argument") ;;
  esac
done

repo=$(cd "$(dirname "$0")/../.." && pwd)
cd "$repo"
build=${build:-$repo/build}

command -v openroad >/dev/null || fail "openroad is not on PATH"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"

results=$build/flow/results/asap7/iqeq
if [ $placed -eq 1 ]; then
  database=$results/base/3_4_place_resized.odb
  spef=""
else
  database=$results/eco/6_final.odb
  spef=$results/eco/6_final.spef
  [ -f "$spef" ] || fail "no parasitics $spef"
fi
[ -f "$database" ] || fail "no database $database"

log=$(mktemp)
trap 'rm -f "$log"' EXIT

# One corner a session, as sign-off times them
status=0
for corner in slow fast; do
  if SCAN_ENABLE_DB=$database SCAN_ENABLE_SPEF=$spef SCAN_ENABLE_CORNER=$corner \
      openroad -exit -no_init -threads 3 signoff/scripts/scan_enable.tcl >"$log" 2>&1; then
    result=0
  else
    result=$?
  fi
  grep '^scan_enable:' "$log" || true

  # A session that stops early gives no verdict of its own
  if ! grep -q '^scan_enable: [SF][SF] \(PASS\|FAIL\)' "$log"; then
    grep -i 'error' "$log" | tail -n 5 >&2 || true
    echo "scan_enable: FAIL: the $corner session stopped with status $result" >&2
    status=1
  elif [ $result -ne 0 ] || ! grep -q '^scan_enable: [SF][SF] PASS$' "$log"; then
    status=1
  fi
done

if [ $status -ne 0 ]; then
  echo "scan_enable: FAIL"
  exit 1
fi
echo "scan_enable: PASS"
