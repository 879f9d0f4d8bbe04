#!/bin/sh
# ============================================================================
# reset_xcheck.sh : four-state reset check of RTL and netlist
# ============================================================================

set -eu

repo=$(cd "$(dirname "$0")/../.." && pwd)
scripts=$repo/signoff/scripts
cd "$repo"

fail() {
  echo "reset_xcheck: FAIL: $*" >&2
  exit 1
}

for tool in yosys iverilog vvp python3; do
  command -v "$tool" >/dev/null || fail "$tool is not on PATH"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
# The RTL, or another copy of it
rtl=${XCHECK_RTL:-rtl}
[ -f tb/iqeq_sram_models.sv ] || fail "no tb/iqeq_sram_models.sv"
ls "$rtl"/*.sv >/dev/null 2>&1 || fail "no RTL in $rtl/"
echo "reset_xcheck: RTL in $rtl"

work=${XCHECK_WORK:-build/reset_xcheck}
mkdir -p "$work"

# The final netlist as well, when given
netlist=${XCHECK_NETLIST:-}
if [ -n "$netlist" ]; then
  [ -f "$netlist" ] || fail "no netlist $netlist"
  echo "reset_xcheck: netlist $netlist"
fi

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

# The spare and revision cells are instances of the kit's cells.
. "$scripts/cell_models.include"
cell_models "$work"

# Icarus prints "sorry" for constructs that it only approximates. Those that
# widen an always_comb sensitivity list are harmless; any other stops the run.
compile() {
  design=$1
  log=$2
  shift 2
  iverilog -g2012 -o "$work/$design.vvp" -s reset_xcheck_tb "$@" \
    tb/iqeq_sram_models.sv "$scripts/icg_model.v" "$work/cells.v" "$work/sequential_cells.v" \
    >"$log" 2>&1 \
    || { cat "$log" >&2; fail "iverilog does not accept the design (messages above)"; }
  if grep -v "sorry: constant selects in always_\* processes are not fully supported" "$log" \
      | grep -qiE "sorry|error|warning"; then
    cat "$log" >&2
    fail "iverilog reports constructs it does not support (messages above)"
  fi
}

compile reset_xcheck "$work/compile.log" "$scripts/reset_xcheck_tb.sv" "$rtl"/*.sv
[ -z "$netlist" ] || compile reset_xcheck_netlist "$work/compile_netlist.log" -DXCHECK_NETLIST \
  "$scripts/reset_xcheck_tb.sv" "$netlist"

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

status=0
# Power-up with both resets falling together at their minimum lengths and
# released in each order (core first, together, fabric first), at three
# phases of hclk; core first with hresetn falling almost one hclk period
# after rst_n, the latest that the interface datasheet allows; and a fabric
# reset followed by a core reset.
runs() {
  design=$1
  prefix=$2
  for run in "order=core_first" "order=core_first hclk_phase=3.7" "order=core_first hclk_phase=1.45" \
             "order=core_first hresetn_late=3.8" "order=core_first hclk_phase=1.45 hresetn_late=3.8" \
             "order=together" "order=together hclk_phase=3.7" "order=together hclk_phase=1.45" \
             "order=fabric_first" "order=fabric_first hclk_phase=3.7" "order=fabric_first hclk_phase=1.45" \
             "order=fabric_then_core"; do
    plusargs=$(echo "$run" | sed 's/\([^ ]*\)/+\1/g')
    log=$work/$(echo "$prefix$run" | tr ' =.' '___').log
    # shellcheck disable=SC2086
    vvp -n "$work/$design.vvp" $plusargs +id=${XCHECK_ID:-49510002} >"$log" 2>&1 || true
    if grep -q "^RESET XCHECK PASS$" "$log" && ! grep -q "FAIL" "$log"; then
      echo "reset_xcheck: $prefix$run: $(grep '^order' "$log")"
    else
      cat "$log"
      echo "reset_xcheck: $prefix$run: FAIL"
      status=1
    fi
  done
}

runs reset_xcheck ""
[ -z "$netlist" ] || runs reset_xcheck_netlist "netlist "

[ "$status" -eq 0 ] || fail "an output was unknown, or a transfer failed, after reset"
echo "RESET XCHECK PASS"
