#!/bin/sh
# ============================================================================
# spare_check.sh : spare groups and revision bits of the final layout
# ============================================================================

set -eu

fail() {
  echo "spare_check: FAIL: $*" >&2
  exit 1
}

# Paths given by the caller are taken from its directory
absolute() {
  case $1 in
    /*) echo "$1" ;;
    *)  echo "$PWD/$1" ;;
  esac
}
[ -z "${SPARE_DB:-}" ]    || SPARE_DB=$(absolute "$SPARE_DB")
[ -z "${SPARE_SITES:-}" ] || SPARE_SITES=$(absolute "$SPARE_SITES")
[ -z "${SPARE_SYNTH:-}" ] || SPARE_SYNTH=$(absolute "$SPARE_SYNTH")

repo=$(cd "$(dirname "$0")/../.." && pwd)
cd "$repo"

command -v openroad >/dev/null || fail "openroad is not on PATH"

results=build/flow/results/asap7/iqeq
SPARE_DB=${SPARE_DB:-$results/eco/6_final.odb}
SPARE_SITES=${SPARE_SITES:-$results/base/spare_sites.tsv}
SPARE_SYNTH=${SPARE_SYNTH:-$results/base/1_synth.odb}
[ -f "$SPARE_DB" ]    || fail "no layout database $SPARE_DB"
[ -f "$SPARE_SITES" ] || fail "no site file $SPARE_SITES"
[ -f "$SPARE_SYNTH" ] || fail "no synthesized database $SPARE_SYNTH"
export SPARE_DB SPARE_SITES SPARE_SYNTH

echo "spare_check: layout $SPARE_DB, sites $SPARE_SITES, netlist $SPARE_SYNTH"
openroad -exit -no_init -threads 4 signoff/scripts/spare_check.tcl || fail "openroad ended with status $?"
