.. ==========================================================================
.. mutants.rst : surviving mutants and the wait-state check
.. ==========================================================================

#################
Surviving Mutants
#################

1. Result
=========

``signoff run signoff/iqeq.toml --only mutants`` on the RTL of commit
8b10c34 with the bench of commit 40b697f caught 29 of 30 mutants overall and
19 of 20 in control logic, against the specification's 85% and 70%. Two
mutants survive, the same two as in run R9.

====== ============================ ===========================================
Id     Place                        Mutation
====== ============================ ===========================================
9      rtl/iqeq_icg.sv, line 12     clock inverted at the CLK pin of
                                    u_pairbuf.u_icg.u_cell
108    rtl/iqeq_port_sched.sv,      ``host_staged && !wb_arrive &&
       line 121                     !host_grant`` held at 0 (u_corr_store)
====== ============================ ===========================================

2. Wait States
==============

Mutant 108 drops a held AHB memory write and stages it again one cycle later
with the same data, which changes only the wait states of the transfer. The
bench now counts the wait states of every transfer (hreadyout low with hresp
low) and fails a register transfer outside the interface datasheet's 7 or 8.
Every register transfer of every run took 8. A scratch copy of the RTL with
one more register on the fabric's acknowledge failed the runs ``random``
and ``power_core`` with 9 wait states, so the check is seen to work.

The interface datasheet gives no count or bound for a memory command, whose
wait states depend on the port scheduler, and with mutant 108 in place the
memory commands took exactly the same wait states as without it (8 or 9),
so even a bound at the present maximum would not catch it. Catching it
would need a stated bound and a run that sweeps a memory write against an
engine write-back across the four clk phases of an hclk period. Mutant 108
stays listed.

3. Clock Gate Polarity
======================

Mutant 9 inverts the clock of the pairing buffer's write-path clock gate,
which moves the write-assembly capture by half a cycle while its data is
stable, so no cycle-based simulation can see it. Gate-level timing would,
and it stays listed.
