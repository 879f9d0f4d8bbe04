#!/bin/sh
# ============================================================================
# reset_xcheck.sh : four-state reset check of the RTL in Icarus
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

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

# The spare and revision cells are instances of the kit's cells.
. "$scripts/cell_models.include"
cell_models "$work"

# Icarus prints "sorry" for constructs that it only approximates. Those that
# widen an always_comb sensitivity list are harmless; any other stops the run.
iverilog -g2012 -o "$work/reset_xcheck.vvp" -s reset_xcheck_tb \
  "$scripts/reset_xcheck_tb.sv" "$rtl"/*.sv tb/iqeq_sram_models.sv "$scripts/icg_model.v" "$work/cells.v" "$work/sequential_cells.v" \
  >"$work/compile.log" 2>&1 \
  || { cat "$work/compile.log" >&2; fail "iverilog does not accept the RTL (messages above)"; }
if grep -v "sorry: constant selects in always_\* processes are not fully supported" "$work/compile.log" \
    | grep -qiE "sorry|error|warning"; then
  cat "$work/compile.log" >&2
  fail "iverilog reports constructs it does not support (messages above)"
fi

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

status=0
# Power-up with both resets falling together at their minimum lengths and
# released in each order (core first, together, fabric first), at three
# phases of hclk; core first with hresetn falling almost one hclk period
# after rst_n, the latest that the interface datasheet allows; and a fabric
# reset followed by a core reset.
for run in "order=core_first" "order=core_first hclk_phase=3.7" "order=core_first hclk_phase=1.45" \
           "order=core_first hresetn_late=3.8" "order=core_first hclk_phase=1.45 hresetn_late=3.8" \
           "order=together" "order=together hclk_phase=3.7" "order=together hclk_phase=1.45" \
           "order=fabric_first" "order=fabric_first hclk_phase=3.7" "order=fabric_first hclk_phase=1.45" \
           "order=fabric_then_core"; do
  plusargs=$(echo "$run" | sed 's/\([^ ]*\)/+\1/g')
  log=$work/$(echo "$run" | tr ' =.' '___').log
  # shellcheck disable=SC2086
  vvp -n "$work/reset_xcheck.vvp" $plusargs +id=${XCHECK_ID:-49510002} >"$log" 2>&1 || true
  if grep -q "^RESET XCHECK PASS$" "$log" && ! grep -q "FAIL" "$log"; then
    echo "reset_xcheck: $run: $(grep '^order' "$log")"
  else
    cat "$log"
    echo "reset_xcheck: $run: FAIL"
    status=1
  fi
done

[ "$status" -eq 0 ] || fail "an output was unknown, or a transfer failed, after reset"
echo "RESET XCHECK PASS"
