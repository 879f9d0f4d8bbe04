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
[ -z "${SPARE_TABLE:-}" ] || SPARE_TABLE=$(absolute "$SPARE_TABLE")
[ -z "${SPARE_BASE:-}" ]  || SPARE_BASE=$(absolute "$SPARE_BASE")
[ -z "${SPARE_WORK:-}" ]  || SPARE_WORK=$(absolute "$SPARE_WORK")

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

# ----------------------------------------------------------------------------
# Patch table of a metal change
# ----------------------------------------------------------------------------

# The table is resolved on the released database by the script that applies
# it, so that both read it alike. Its report is what the check reads, and the
# database that it writes goes to /dev/null.
if [ -n "${SPARE_TABLE:-}" ]; then
  SPARE_BASE=${SPARE_BASE:-$results/eco/6_final.odb}
  work=${SPARE_WORK:-build/spare_check}
  [ -f "$SPARE_TABLE" ] || fail "no patch table $SPARE_TABLE"
  [ -f "$SPARE_BASE" ] || fail "no released database $SPARE_BASE"
  [ -f "$(dirname "$SPARE_BASE")/scan_chains.txt" ] || fail "no chain file beside $SPARE_BASE"
  mkdir -p "$work"
  rm -f "$work/connections.rpt"
  ECO2_START_DB=$SPARE_BASE ECO2_TABLE=$SPARE_TABLE ECO2_OUTPUT_DB=/dev/null \
    ECO2_CHAINS_IN=$(dirname "$SPARE_BASE")/scan_chains.txt ECO2_CHAINS_OUT=$work/scan_chains.txt \
    ECO2_CHANGED_NETS=$work/changed_nets.txt ECO2_REPORT=$work/connections.rpt \
    openroad -exit -no_init -threads 4 flow/eco2_apply.tcl >"$work/connections.log" 2>&1 \
    || { tail -n 5 "$work/connections.log" >&2; fail "the table does not apply to $SPARE_BASE"; }
  [ -s "$work/connections.rpt" ] || fail "no report $work/connections.rpt"
  SPARE_CONNECTIONS=$work/connections.rpt
  export SPARE_TABLE SPARE_CONNECTIONS
  echo "spare_check: table $SPARE_TABLE on $SPARE_BASE, revision ${SPARE_REVISION:-0x02}"
else
  unset SPARE_TABLE SPARE_CONNECTIONS
fi

openroad -exit -no_init -threads 4 signoff/scripts/spare_check.tcl || fail "openroad ended with status $?"
