.. ==========================================================================
.. reset_order.rst : power-up reset order, review row R-17
.. ==========================================================================

#################################
Power-Up Reset Order (Row R-17)
#################################

1. Failure
==========

The four-state reset simulation (``signoff/scripts/reset_xcheck.sh``, Icarus,
every flop and SRAM word unknown at the start) applies both resets together
at their minimum lengths and releases them in a chosen order. On the RTL of
commit 13ed279 it failed whenever rst_n was released first. The core left
reset about 10 ns in, before the fabric reset had passed its synchronizer and
cleared the handshake's request register, and took the unknown request:

.. code-block:: text

   X at 14.5 ns: core_req x before any bus transfer
   X at 67.3 ns: hreadyout x, hresp x
   RESET XCHECK FAIL: 3499 unknown or failed outputs (order core_first)
   reset_xcheck: order=core_first: FAIL
   reset_xcheck: order=core_first hclk_phase=3.7: FAIL

The same bench under Verilator from random two-state starts failed 2 of 40
core-first runs (``core_req 1 before any bus transfer``). The interface
datasheet had worked round the fault by requiring rst_n to be released no
earlier than hresetn.

2. Diagnosis
============

A flag from the fabric that says it has left reset does not close the gap.
It would be cleared by the same synchronized fabric reset, at the same hclk
edge, as the request register, so before that edge it is as unknown as the
request. Only a bounded wait in the core does. At power-up both resets fall
with both clocks running, and the core's synchronizer shows the cleared
request from clk edge a+16+D on, where a is the first edge that samples
rst_n low and D is the delay of the hresetn fall in clk periods (iqeq
Interface Datasheet, section 7.2).

3. Fix
======

Commit 8b10c34 adds a hold-off counter to ``iqeq_cdc_core``. It is loaded by
the core reset, and the core treats the request as idle until the counter
has run 12 clk cycles, so it takes a request from edge b+14, at least a+21.
The minimum reset lengths are unchanged (rst_n 8 clk periods, hresetn 5 hclk
periods). The release order is free, and the power-up rule is now that
hresetn falls no more than one hclk period after rst_n. A core reset alone
delays only a request that the fabric kept raised across it, which already
ends with ERROR.

4. Results
==========

The table gives the reset runs before and after the fix.

================================================ ============ ============
Run                                              13ed279      8b10c34
================================================ ============ ============
reset_xcheck.sh, core first (5 phase variants)   fail         pass
reset_xcheck.sh, together and fabric first       pass         pass
reset_xcheck.sh, fabric reset then core reset    not run      pass
Verilator random start, core first, 40 seeds     2 fail       40 pass
bench ``power_core`` (random start)              pass         pass
bench ``power_fabric``, ``power_together``       pass         pass
signoff lock, design and bench (16 items)        pass         pass
================================================ ============ ============

The bench's power-up runs start from random values at the minimum lengths
and check stream and AHB traffic against the model in each release order.
They pass on the old RTL too, because in twenty seeds each early request
carried a random address outside the register map and ended with ERROR,
which the ports do not show. They stand in the sign-off configuration as
``[[extra_bench]]``, which the mutants and coverage checks run and the
bench check does not, because the bench's list of runs is full.
