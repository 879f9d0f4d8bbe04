#!/bin/sh
# ============================================================================
# scan_flush.sh : shift patterns through every scan chain
# ============================================================================

set -eu

repo=$(cd "$(dirname "$0")/../.." && pwd)
scripts=$repo/signoff/scripts
cd "$repo"

fail() {
  echo "scan_flush: FAIL: $*" >&2
  exit 1
}

for tool in yosys iverilog vvp python3; do
  command -v "$tool" >/dev/null || fail "$tool is not on PATH"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"

# ----------------------------------------------------------------------------
# Netlist and chain file
# ----------------------------------------------------------------------------

results=build/flow/results/asap7/iqeq/${SCAN_VARIANT:-eco}
netlist=${SCAN_NETLIST:-$results/6_final.v}
work=${SCAN_WORK:-build/scan_flush}

if [ -z "${SCAN_NETLIST:-}" ] && [ ! -f "$netlist" ] && [ -f "$results/6_final.odb" ]; then
  netlist=$results/6_final.odb
fi
[ -f "$netlist" ] || fail "no netlist $netlist"
mkdir -p "$work"

# A database is written out as Verilog first
case $netlist in
  *.odb)
    command -v openroad >/dev/null || fail "openroad is not on PATH"
    source_dir=$(dirname "$netlist")
    rm -f "$work/netlist.v"
    NETLIST_DB=$netlist NETLIST_VERILOG=$work/netlist.v \
      openroad -exit -no_init -threads 2 "$scripts/write_netlist.tcl" >"$work/write_netlist.log" 2>&1 \
      || fail "openroad could not write $work/netlist.v (see $work/write_netlist.log)"
    [ -s "$work/netlist.v" ] || fail "openroad wrote no $work/netlist.v (see $work/write_netlist.log)"
    echo "scan_flush: database $netlist"
    netlist=$work/netlist.v
    ;;
  *)
    source_dir=$(dirname "$netlist")
    ;;
esac

chains=${SCAN_CHAINS:-$source_dir/scan_chains.txt}
[ -f "$chains" ] || fail "no chain file $chains"
echo "scan_flush: netlist $netlist"
echo "scan_flush: chains  $chains"

# ----------------------------------------------------------------------------
# Cell models from the slow-corner Liberty views
# ----------------------------------------------------------------------------

. "$scripts/cell_models.include"
cell_models "$work"

# Clock gates carry no Liberty function and come from icg_model.v
python3 "$scripts/scan_chains.py" "$chains" "$netlist" "$work" \
  "$work/cells.v" "$work/sequential_cells.v" "$scripts/icg_model.v" tb/iqeq_sram_models.sv || exit 1

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

iverilog -g2012 -o "$work/scan_flush.vvp" -s scan_flush_tb -I "$work" \
  "$scripts/scan_flush_tb.sv" "$work/shift_netlist.v" "$work/cells.v" \
  "$work/sequential_cells.v" "$scripts/icg_model.v" tb/iqeq_sram_models.sv >"$work/compile.log" 2>&1 \
  || { cat "$work/compile.log" >&2; fail "iverilog could not build the testbench"; }

vvp -n "$work/scan_flush.vvp" >"$work/scan_flush.log" 2>&1 \
  || { cat "$work/scan_flush.log"; fail "simulation stopped with an error"; }
cat "$work/scan_flush.log"

grep -q "^SCAN FLUSH PASS$" "$work/scan_flush.log" || fail "a chain did not flush (see above)"
[ "$(grep -c '^chain .* pass$' "$work/scan_flush.log")" -eq 8 ] || fail "fewer than 8 chains reported a pass"
