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

id=${XCHECK_ID:-49510003}
case $id in
  *[!0-9A-Fa-f]* | "") fail "XCHECK_ID $id is not a hex ID" ;;
esac
echo "reset_xcheck: ID 0x$id"

# The UPDATE_EN copy is a register of the RTL from ID 0x49510003 on
copy_define=""
[ $((0x$id)) -lt $((0x49510003)) ] || copy_define=-DXCHECK_COPY

# Clock periods in ns as clk:hclk. The minimum resets and the hold-off hold
# from T(hclk) = T(clk) to T(hclk) = 4 T(clk) (iqeq Integration Notes,
# section 7.1), and each end of that range is run.
clocks=${XCHECK_CLOCKS:-1.0:4.0 1.0:1.0}
[ -n "$clocks" ] || fail "XCHECK_CLOCKS is empty"
for pair in $clocks; do
  case $pair in
    *[!0-9.:]* | *:*:*) fail "clock pair $pair is not clk:hclk in ns" ;;
    [0-9]*:[0-9]*) ;;
    *) fail "clock pair $pair is not clk:hclk in ns" ;;
  esac
done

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

# shellcheck disable=SC2086
compile reset_xcheck "$work/compile.log" $copy_define "$scripts/reset_xcheck_tb.sv" "$rtl"/*.sv
[ -z "$netlist" ] || compile reset_xcheck_netlist "$work/compile_netlist.log" -DXCHECK_NETLIST \
  "$scripts/reset_xcheck_tb.sv" "$netlist"

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

status=0
cut_failed=0
runs=0
# Power-up with both resets falling together at their minimum lengths and
# released in each order (core first, together, fabric first), at three
# phases of hclk; core first with hresetn falling 0.95 and 0.99 hclk periods
# after rst_n, the latter just after an hclk edge, so that the slave clears
# its request as late as the interface datasheet allows; and a fabric reset
# followed by a core reset. Phases and delays are in hclk periods, and the
# bench holds hresetn longer where a short hclk period would change the order.
# The mem_cmd_cut run then repeats a MEM_CMD write with rst_n falling a
# quarter clk period later each time (a whole period on a netlist), from
# before the slave raises its request to after the core's acknowledge, and
# reads back coefficient word 0 and the written word after each reset.
runs() {
  design=$1
  prefix=$2
  for pair in $clocks; do
    clk_period=${pair%:*}
    hclk_period=${pair#*:}
    for run in "order=core_first" "order=core_first hclk_phase=0.925" "order=core_first hclk_phase=0.3625" \
               "order=core_first hresetn_late=0.95" "order=core_first hclk_phase=0.3625 hresetn_late=0.95" \
               "order=core_first hresetn_late=0.99" "order=core_first hclk_phase=0.925 hresetn_late=0.99" \
               "order=together" "order=together hclk_phase=0.925" "order=together hclk_phase=0.3625" \
               "order=fabric_first" "order=fabric_first hclk_phase=0.925" "order=fabric_first hclk_phase=0.3625" \
               "order=fabric_then_core" "order=together mem_cmd_cut"; do
      name="${prefix}clk $clk_period hclk $hclk_period $run"
      plusargs=$(echo "$run" | sed 's/\([^ ]*\)/+\1/g')
      log=$work/$(echo "$name" | tr ' =.' '___').log
      runs=$((runs + 1))
      # shellcheck disable=SC2086
      vvp -n "$work/$design.vvp" $plusargs +clk_period="$clk_period" +hclk_period="$hclk_period" \
        +id="$id" >"$log" 2>&1 || true
      swept=yes
      case $run in
        *mem_cmd_cut*) grep -q "MEM_CMD cuts" "$log" || swept=no ;;
      esac
      if grep -q "^RESET XCHECK PASS$" "$log" && ! grep -q "FAIL" "$log" && [ "$swept" = yes ]; then
        echo "reset_xcheck: $name: $(grep '^order' "$log")"
      else
        cat "$log"
        [ "$swept" = yes ] || echo "reset_xcheck: $name: no MEM_CMD cut was made"
        echo "reset_xcheck: $name: FAIL"
        grep -q "^MEM_CMD CUT FAIL" "$log" && cut_failed=1
        status=1
      fi
    done
  done
}

runs reset_xcheck ""
[ -z "$netlist" ] || runs reset_xcheck_netlist "netlist "
[ "$runs" -gt 0 ] || fail "no run"

[ "$cut_failed" -eq 0 ] || fail "a MEM_CMD write cut by a core reset changed a word or ran again (MEM_CMD CUT FAIL lines above)"
[ "$status" -eq 0 ] || fail "an output was unknown, or a transfer failed, after reset"
echo "RESET XCHECK PASS"
