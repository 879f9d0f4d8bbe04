#!/bin/sh
# ============================================================================
# check_floorplan.sh : floorplan and scan check with the flow's settings
# ============================================================================

set -eu

repo=$(cd "$(dirname "$0")/.." && pwd)
work=${FLOW_WORK:-$repo/build/flow}
results=$work/results/asap7/iqeq/base

# Settings as the flow's make sees them
flow_setting() {
  make --no-print-directory -s -C "$FLOW_HOME" DESIGN_CONFIG="$repo/flow/config.mk" \
    WORK_HOME="$work" "print-$1" | sed -n "s/^$1: //p"
}

MIN_ROUTING_LAYER=$(flow_setting MIN_ROUTING_LAYER)
MAX_ROUTING_LAYER=$(flow_setting MAX_ROUTING_LAYER)
PLACED_DB=${PLACED_DB:-$results/3_4_place_resized.odb}
FLOORPLAN_DB=${FLOORPLAN_DB:-$results/2_1_floorplan.odb}
export MIN_ROUTING_LAYER MAX_ROUTING_LAYER PLACED_DB FLOORPLAN_DB

exec openroad -exit -no_init -threads 4 "$repo/scripts/check_floorplan.tcl"
