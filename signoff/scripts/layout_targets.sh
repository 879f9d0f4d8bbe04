#!/bin/sh
# ============================================================================
# layout_targets.sh : floorplan, bit-slice and layer targets, final layout
# ============================================================================

set -eu

repo=$(cd "$(dirname "$0")/../.." && pwd)
cd "$repo"

fail() {
  echo "layout_targets: FAIL: $*" >&2
  exit 1
}

command -v openroad >/dev/null || fail "openroad is not on PATH"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"

results=build/flow/results/asap7/iqeq
final=${LAYOUT_DB:-$results/${LAYOUT_VARIANT:-eco}/6_final.odb}
[ -f "$final" ] || fail "no final database $final"
[ -f "$results/base/2_1_floorplan.odb" ] || fail "no floorplan database $results/base/2_1_floorplan.odb"

status=0

# Utilization at the floorplan, outline, keep-out, pins, macros and chains
PLACED_DB=$final FLOORPLAN_DB=$results/base/2_1_floorplan.odb scripts/check_floorplan.sh || status=1

# Slice registers at their sites and in order, macro data nets
BITSLICE_DB=$final openroad -exit -no_init -threads 4 flow/bitslice_report.tcl || status=1

# Vt share, signal layers and routing in the keep-out
LAYOUT_DB=$final openroad -exit -no_init -threads 4 signoff/scripts/layout_targets.tcl || status=1

exit $status
