.. ==========================================================================
.. spec.rst : iqeq block specification
.. ==========================================================================

###############################################
iqeq Widely-Linear IQ-Image Equalizer Datasheet
###############################################

1. Design
=========

iqeq corrects the I/Q imbalance of a zero-IF DOCSIS 3.1 OFDM receiver on
each subcarrier pair. The 4096-point FFT delivers bins -2048 to 2047 in
natural order on a valid-only stream of signed Q1.15 complex samples. The
negative half of each symbol is stored in a pairing buffer. When positive bin
k arrives, its image bin -k is read from the buffer, and the pair is equalized
by its own 2x2 complex widely-linear matrix W. The per-bin slicer then forms
decisions and errors, and decision-directed RLS engines refresh W and the
pair's 2x2 Hermitian inverse correlation P.

The block is one flat hard macro on ASAP7 at 1.0 GHz with seven single-port
SRAMs. The chip places two instances, one for each OFDM receive path.

Pair p (0 to 2047) couples bin p with bin -p. The buffer index of a negative
bin b is b + 2048, and the image of bin k is read at buffer index
(2048 - k) mod 2048. Pair 0 therefore couples bin 0 with bin -2048. The
profile normally marks bins 0 and -2048 excluded.

1.1 Units
---------

The units are listed in data-flow order. Each is one module.

=================== ==========================================================
Unit                Function
=================== ==========================================================
input stage         port registers, symbol and half tracking, spacing and
                    sequence checks, negative-half complete flag, UPDATE_EN
                    copy
pairing buffer      256x256 SRAM (8 bins a word), 256-bit write-assembly
                    register, 256-bit read data slice
pairing crossbar    8:1 lane select of bin -k, pair steering to filter and
                    engines
coefficient store   three 2048x39 SRAMs, one 117-bit word a pair
correlation store   two 2048x39 SRAMs, one 78-bit word a pair
port scheduler      one access a cycle on each SRAM: stream reads first,
                    write-back queue next, AHB last
filter              16 real multipliers, y = W u, round and saturate to Q1.15
profile store       256x64 SRAM, 4-bit code a bin
slicer              per-bin decision and error from the profile code
update engines      NUM_ENGINES (1 or 2, default 1) RLS datapaths, one pair
                    every 8 cycles each
reciprocal          table seed and one Newton step, inside each engine
register file       control, n, counters, ID and its revision field, indirect
                    memory access (core clock)
AHB-Lite slave      fabric-clock protocol engine with a four-phase handshake
=================== ==========================================================

1.2 RTL freeze
--------------

The RTL was frozen at commit 13ed279. Two changes followed, at commit
8b10c34 for the power-up handshake fault of review row R-17, which the
four-state reset simulation showed, and at commit 9b58ce3 for the two core
reset cases of section 14. A later change needs a reason from a report, a
review or a failing test, given in its commit message.

Release 1.1's change, the saturation counter SAT_COUNT and the ID 0x49510002,
is part of the RTL (section 12.2), as are the spare groups and the revision
field of section 13, which release 2.0 added. Release 2.1's change, made in
metal alone on release 2.0, is now written into the RTL as ordinary logic.
The UPDATE_EN copy is a register of the input stage, STATUS bit 3 reads it,
and ID reads 0x49510003 (sections 5.6 and 14). This document describes that
RTL, which is release 3.0's. Its function is release 2.1's at every port and
in every cycle, except in two cases of a core reset and in the wait states
of the first transfers after one (section 14).

1.3 Releases
------------

The table lists the releases of the block.

======= =========== =============== =========================================
Release ID          Built from      Content
======= =========== =============== =========================================
1.0     0x49510001  commit a7462f5  frozen RTL, no SAT_COUNT, signed off by
                                    run R15
1.1     0x49510002  commit a7462f5  release 1.0 with ECO 1 on its routed
                                    database (section 12.2), signed off by
                                    runs R15 and R19
2.0     0x49510002  commit 3876c2d  release 1.1's function in a new
                                    implementation from synthesis to GDS,
                                    with spare cells and a revision field
                                    set in metal (section 13), signed off
                                    by run R25 (the layout of run R24 at
                                    commit bdf86f6, repeated exactly)
2.1     0x49510003  release 2.0's   ECO 2 in metal alone on release 2.0,
                    final database, UPDATE_EN taken per symbol pair and
                    commit 3876c2d  STATUS bit 3, not signed off, one tool
                                    item open (section 14.2)
3.0     0x49510003  main line       release 2.1's function except in two
                                    core reset cases, in a new
                                    implementation from synthesis to GDS,
                                    the UPDATE_EN copy an ordinary register
                                    (section 14), run R31
======= =========== =============== =========================================

Release 1.0 lacks the saturation flags, the saturation event and SAT_COUNT of
section 6.1, and offset 0x28 gets ERROR there. Releases 2.1 and 3.0 have the
same ID, and differ from release 2.0 in the UPDATE_EN copy and STATUS bit 3
(section 5.6). Release 3.0 also differs from both in two core reset cases
and in the hold-off after a core reset (section 14), and keeps release 2.1's
ID for the reason given in the iqeq Interface Datasheet, section 9.

2. Number Formats
=================

All values are signed two's complement. Qm.f denotes m integer bits, sign
included, and f fraction bits, and UQm.f an unsigned value. Every product and sum inside a step keeps full
precision. Each named result below is rounded half to even once, at the
fraction width given, and then saturated once to its width. A value marked
exact needs neither.

The table gives the format of every named quantity.

============== ========= ====== ================================================
Quantity       Format    Width  Definition
============== ========= ====== ================================================
x(k), x(-k)    Q1.15     16+16  input sample (I, Q)
u              Q1.15     2x32   u1 = x(k), u2 = conj(x(-k)), never formed
W              Q2.12     8x14   W11, W12, W21, W22 (re, im)
eq_pos         Q1.15     16+16  y1 = W11 u1 + W12 u2
eq_neg         Q1.15     16+16  conj(y2), y2 = W21 u1 + W22 u2
d_pos, d_neg   Q1.15     16+16  slicer decisions, exact
e_pos, e_neg   Q2.15     17+17  d - eq for each bin, exact
e              Q2.15     2x34   e1 = e_pos, e2 = conj(e_neg), never formed
P              Q3.15     4x18   P11, P22, Re P12, Im P12; P21 = conj(P12)
pi             Q4.16     4x20   pi = P u
delta          Q5.19     24     lambda + Re(u^H pi), limited to [0.5, 16)
m, e_d         UQ1.22    23     delta = m * 2^e_d, 1 <= m < 2, -1 <= e_d <= 3
seed r0        Q1.10     11     table of 64 entries, exact by definition
rm             Q2.16     18     r0 (2 - m r0)
r              -         -      rm * 2^-e_d, never rounded on its own
g              Q5.15     4x20   r pi, rounded from rm pi 2^-e_d
W'             Q2.12     8x14   W + e g^H
Q              exact     4      P - g pi^H at 31 fraction bits
c_n            UQ1.20    21     1/lambda, rounded half to even
P'             Q3.15     4x18   c_n Q, or Q in the hold case, rounded once
lambda         exact     -      1 - 2^-n, n = 4 to 8
============== ========= ====== ================================================

Conjugation never negates a stored operand, because -(-32768) does not fit
Q1.15. The sign is folded into the product terms instead, and the second row
of the filter output is conjugated on the full-precision sum, before rounding.

3. Filter
=========

With u1 = a + jb = x(k) and x(-k) = c + jd, so that u2 = c - jd, the four
full-precision sums are:

==================== ===========================================================
Sum                  Terms (all products Q2.12 x Q1.15, 27 fraction bits)
==================== ===========================================================
Re y1                W11r a - W11i b + W12r c + W12i d
Im y1                W11r b + W11i a + W12i c - W12r d
Re y2                W21r a - W21i b + W22r c + W22i d
Im y2                W21r b + W21i a + W22i c - W22r d
==================== ===========================================================

The outputs are eq_pos = (Re y1, Im y1) and eq_neg = (Re y2, -Im y2), each
rounded half to even from 27 to 15 fraction bits and saturated to 16 bits. The
negation of Im y2 is applied to the full-precision sum.

4. Slicer
=========

The profile gives each bin a 4-bit code. The slicer works on the rounded and
saturated outputs eq_pos and eq_neg.

====== ==================== ====================================================
Code   Meaning              Decision
====== ==================== ====================================================
0      excluded             none, e = 0
1      pilot                BPSK on the I axis: d = (+16384, 0) when I >= 0,
                            else (-16384, 0)
2, 3   reserved             as excluded
4-12   2^m-QAM, m = code    grid below
13-15  reserved             as excluded
====== ==================== ====================================================

For 2^m-QAM let K = ceil(m / 2) and S = 2^(15 - K). Each axis is sliced
separately on L = 2^K levels: the level index is floor(v / S), limited to
[-2^(K-1), 2^(K-1) - 1], and the decision is index * S + S / 2. The levels
lie at odd multiples of S / 2, and the outermost at just under 0.5 of full
scale. An odd m is sliced on the grid of the square constellation of order
2^(m+1), of which the cross constellation is a subset. The pilot level is
0.5 of full scale (16384).

The error of a bin is e = d - eq, exact in Q2.15. An excluded or reserved
code gives d = 0 and e = 0.

5. Update
=========

5.1 Dispatch rule
-----------------

A pair is dispatched to an engine only when all of these hold:

* both bins' profile codes are QAM (4 to 12), so pilot and excluded pairs are
  never updated,
* the negative-half complete flag of the current symbol is set,
* the positive index is greater than every positive index accepted before in
  this symbol,
* the UPDATE_EN copy held for the symbol pair is 1 (section 5.6),
* the engine selected by the dispatch toggle is the one chosen (below).

A pair with both codes QAM, the index order holding, the UPDATE_EN copy set
and the engine chosen, but the flag clear, is counted in SKIP_COUNT. Every
positive sample whose index is not greater than the highest positive index
accepted in the symbol is counted in SEQ_COUNT, whatever its codes. Either
way the pair is still filtered and output.

The dispatch toggle flips on every accepted positive-half sample, and is set
at bin -2048 to the symbol parity. The symbol parity is 0 after a core reset
and flips at every accepted bin -2048, so the first symbol after a reset has
parity 1. A sample is steered by the toggle's value before its own flip. With NUM_ENGINES = 2 the toggle selects the
engine. With NUM_ENGINES = 1 only arrivals with the toggle at 0 are
dispatched, so each pair updates every second symbol. Either way one engine
sees a new pair at most every 8 cycles, because accepted samples are at least
4 cycles apart.

5.2 Negative-half complete flag
-------------------------------

Two bits track each symbol. Clean is set at bin -2048 and means that every
bin since then arrived in order with nothing dropped. The flag is set when
bin -1 is accepted while clean is set, and allows dispatch for the rest of the
symbol.

* A core reset clears both, and bin -2048 clears the flag and sets clean.
* A negative bin other than the next expected one clears both and is counted
  in SEQ_COUNT. While clean is clear, every negative bin other than -2048 is
  counted this way, up to the next bin -2048.
* A sample dropped for spacing while clean is set clears both, so a drop in
  the positive half also stops dispatch for the rest of that symbol.

A sample is dropped for spacing when another sample was accepted at any of
the three edges before its own accept edge, so accepted samples are at least
4 cycles apart. The first sample after a core reset is always accepted.

5.3 Recursion
-------------

For one pair, with lambda = 1 - 2^-n and n taken from the value that travels
with the pair:

=================== ============================================================
Step                Full-precision terms, then rounding
=================== ============================================================
pi1                 P11 u1 + P12 u2, to Q4.16
pi2                 conj(P12) u1 + P22 u2, to Q4.16
delta               lambda + Re(conj(u1) pi1 + conj(u2) pi2), to Q5.19, then
                    limited to [0.5, 16 - 2^-19]
m, e_d              delta = m 2^e_d, exact shift
r0                  T[i], i = bits 21 to 16 of m (the six fraction bits
                    below the leading one)
rm                  r0 (2 - m r0), to Q2.16
g1, g2              rm pi 2^-e_d, to Q5.15
W'                  W_ij + e_i conj(g_j), to Q2.12
Q11, Q22            P11 - Re(g1 conj(pi1)), P22 - Re(g2 conj(pi2))
Q12                 P12 - g1 conj(pi2)
P'                  c_n Q, to Q3.15, unless the hold case applies
=================== ============================================================

With P12 = p + jq, u1 = a + jb and u2 = c + jd (d = -Im x(-k)), the terms are:

* Re pi1 = P11 a + p c - q d, Im pi1 = P11 b + p d + q c
* Re pi2 = p a + q b + P22 c, Im pi2 = p b - q a + P22 d
* Re(u^H pi) = a Re pi1 + b Im pi1 + c Re pi2 + d Im pi2

The seed table holds T[i] = round(2^17 / (129 + 2i)) for i = 0 to 63, which
is 1 / (1 + (i + 0.5) / 64) at 10 fraction bits. The divisor is odd, so no
entry is a tie.

The constant c_n is round(2^20 2^n / (2^n - 1)) / 2^20. The table gives it.

=== ===================== ==========
n   c_n x 2^20            c_n
=== ===================== ==========
4   1118481               1.0666666
5   1082401               1.0322580
6   1065220               1.0158730
7   1056833               1.0078745
8   1052688               1.0039215
=== ===================== ==========

The hold case: when rounding c_n Q to Q3.15 would saturate any of the four P
terms, all four are stored as Q rounded to Q3.15 and saturated, without the
factor c_n. This keeps P positive definite through a signal dropout, in which
u is near zero and each update would otherwise grow P by 1/lambda until the
terms clip separately.

The error vector is e = (e_pos, conj(e_neg)). The second row of W produces
y2 = conj(eq_neg), so its error is conj(d_neg - eq_neg). The conjugation is
folded into the product signs.

5.4 Dynamic range
-----------------

The steady value of a diagonal P term is about (1 - lambda) / A, where A is
the mean power of a bin. With P at Q3.15 (at most 4), the recursion stays out
of saturation for A above 2^-n / 4, which is -18 dBFS at n = 4 and -30 dBFS at
n = 8. Below that the hold case keeps P bounded.

5.5 Engine schedule
-------------------

Each engine takes one pair per 8 cycles. Its schedule is three windows of 8
cycles, and every multiplier or adder belongs to one window, so starts of one
engine may be any 8 or more cycles apart. The table gives the schedule of one
pair. Edge k counts from the edge that samples start (k = 0), which is edge t+5
of the stream. The errors arrive with error_valid at k = 9, and the engine's
write-back leaves at k = 24.

====== ======== =================================================== ===========
Window Edges    Operations                                          Multipliers
====== ======== =================================================== ===========
0      0        capture u, W, P, n, pair; operands of 6 pi products 6 (20x16)
       1 to 3   6 more pi products; partial, then full pi sums
       4        pi to Q4.16; operands of Re(u^H pi)
       5 to 6   products; delta sum (lambda and 8 rows)
       7        delta to Q5.19, limited, normalized to m, e_d
1      8        seed T[i], T[i]^2; m T[i]^2 rows                    1 (21x24)
       9 to 10  2 r0 - m r0^2; rm to Q2.16, times 2^(3 - e_d)       4 (22x20)
       11 to 13 rm pi 2^-e_d; g to Q5.15
       13 to 15 products of Q; Q11, Re Q12 at 31 fraction bits
2      16       Im Q12, Q22; errors taken over; Q rounded (hold)    4 (20x17)
       16 to 22 c_n Q for the four terms, rounded, saturation flag  1 (42x18)
       17 to 22 W' products and sums, four terms
       20 to 23 W' to Q2.12 into the write-back word
       23       P' (c_n Q, or Q in the hold case), pair index
====== ======== =================================================== ===========

The Newton step r0 (2 - m r0) is formed as 2 r0 - m r0^2, which is the same
value at 42 fraction bits and saves one multiply in series; the seed table
holds T[i] and T[i]^2. Each engine has 16 multipliers, all radix-4 Booth with
carry-save outputs, and clock gates on each window's registers.

5.6 UPDATE_EN copy
------------------

CTRL.UPDATE_EN takes effect per pair of symbols. The input stage copies
UPDATE_EN into a register at each accepted bin -2048 that starts a symbol of
parity 1, where the symbol parity goes from 0 to 1, and holds the copy
through that symbol and the next, of parity 0. A pair is dispatched to an
update engine only if the copy is 1. The copy is the UPDATE_EN term of every
condition of section 5.1, so UPDATE_COUNT and SKIP_COUNT follow the copy and
not the register. CTRL still reads the written value at once.

The copy is 0 after a core reset. The first bin -2048 after a core reset
starts a symbol of parity 1 (section 5.1) and so loads the copy. Positive
bins that arrive between the reset and that bin are therefore neither
dispatched nor counted in SKIP_COUNT.

The copy is loaded at the accept edge t+1 of the bin -2048, together with
the parity (section 6.1). The dispatch-term register of each positive bin
samples the copy at that bin's accept edge, so the copy that counts for a
pair is the one at the pair's accept. STATUS bit 3 (UPDATE_ACTIVE) reads the
copy. The register, the timing of a CTRL write against the copy and the
procedure for a coefficient write are given in the iqeq Interface
Datasheet, sections 3.5, 4 and 8.

The rule follows from the single engine. With NUM_ENGINES = 1 a pair is
dispatched in one symbol of every two, the odd bins in symbols of parity 1
and the even bins in symbols of parity 0 (section 5.1). Only whole symbol
pairs therefore give every data pair the same number of updates. A copy
taken at every bin -2048 and set for an odd number of symbols would give the
odd pairs one update more than the even ones (DR-16).

6. Pipeline and Latency
=======================

The stream path from bin k at the input pins to its equalized pair at the
output pins takes the same number of cycles for every pair. The latency is
counted in rising edges of clk, from the edge that samples the bin at the ``fft_``
ports to the edge at which the equalized pair is first sampled at the ``eq_``
ports. It is at most 13.

The latency is 12 cycles: edge t samples the bin and edge t+12 is the first
edge that samples the equalized pair. One stage of the plan's three-stage
reserve is left unused.

6.1 Stage table
---------------

The table gives the registers loaded at each edge of the stream path, counted
from the edge t that captures a bin at the ``fft_`` ports.

===== ===================================== ==================================================
Edge  Registers                             Content
===== ===================================== ==================================================
t     input port registers                  fft_valid (cleared by the core reset), fft_index,
                                            fft_i, fft_q
t+1   accept history and symbol state       accept or drop, flag, clean, parity, toggle, n copy,
                                            UPDATE_EN copy at a bin -2048 of parity 1
t+1   stage 1 registers                     x(k), k, image lane, dispatch terms
t+1   SRAM inputs, sampled by the SRAMs     coefficient and correlation word k, buffer word
                                            ((2048 - k) mod 2048) >> 3, profile word of bin k
t+1   write-assembly lane (negative bin b)  x(b) in lane (b + 2048) mod 8
t+2   read data slices                      W, P, buffer word, profile word of bin k
t+2   crossbar stage registers              x(k), image lane
t+2   SRAM inputs, sampled by the SRAMs     profile word of bin -k, or the buffer word write
                                            after lane 7
t+3   filter operand registers              x(k), x(-k) from the 8:1 lane select, W
t+3   engine operand registers              x(k), x(-k), W, P
t+3   profile code register                 code of bin k; the read slice takes the word of -k
t+4   filter products                       five carry-save rows per output
t+4   dispatch registers                    engine start, SKIP and UPDATE events, codes, k
t+5   filter carry-save pair                two rows per output
t+6   filter sums                           full-precision sums, Q5.27
t+7   filter rounding                       rounded and saturated to Q1.15
t+7   saturation flags                      one for each output, set when its rounding
                                            saturated
t+8   filter output register                eq_pos, eq_neg
t+8   pair saturation flag                  OR of the four flags
t+9   output pipeline 1                     eq_pos, eq_neg, pair saturation flag
t+10  output pipeline 2                     eq_pos, eq_neg, pair saturation flag
t+11  output registers                      eq_valid, eq_index, eq_pos_i, eq_pos_q, eq_neg_i,
                                            eq_neg_q
t+11  saturation event                      set for a valid pair whose flag is set
t+12  SAT_COUNT                             one more for the event, as the clearing rule allows
t+12  slicer decision registers             d_pos, d_neg
t+13  slicer error registers                e_pos, e_neg, error_valid
===== ===================================== ==================================================

A dispatched pair starts its engine at edge t+5 with u, W, P, n and the pair
index, and the engine takes the errors at edge t+14. The engine's write-back
reaches the coefficient and correlation SRAMs at edge t+30, or at t+31 when a
stream read holds the port at t+30.

7. Memories
===========

7.1 Word layouts
----------------

Each table gives the bit fields of one memory word. Unused bits are written
as 0 and ignored on read.

The coefficient word of pair p is at address p. Bits 38 to 0 are in u_coef0,
77 to 39 in u_coef1, and 116 to 78 in u_coef2.

========= ==========
Bits      Field
========= ==========
13:0      W11 re
27:14     W11 im
41:28     W12 re
55:42     W12 im
69:56     W21 re
83:70     W21 im
97:84     W22 re
111:98    W22 im
116:112   unused
========= ==========

The correlation word of pair p is at address p. Bits 38 to 0 are in u_corr0
and 77 to 39 in u_corr1.

========= ==========
Bits      Field
========= ==========
17:0      P11
35:18     P22
53:36     Re P12
71:54     Im P12
77:72     unused
========= ==========

The profile word w holds the codes of profile indices 16w to 16w + 15, where
the profile index of bin b is b + 2048. Bits 4j + 3 to 4j hold index 16w + j.

The buffer word w holds buffer indices 8w to 8w + 7. Bits 32j + 15 to 32j hold
I and bits 32j + 31 to 32j + 16 hold Q of index 8w + j.

7.2 Port schedule
-----------------

Every SRAM is single-port with one access a cycle. The table gives the
accesses in each 4-cycle pair slot.

============== ================================ =============== ===========
Array          Stream reads                     Write-backs     Free cycles
============== ================================ =============== ===========
coefficients   1 (filter, at arrival)           1 (engine)      2
correlation    1 (engine, at arrival)           1 (engine)      2
profile        2 (codes of k and -k)            0               2
pairing buffer 1 word read per positive bin     1 word per 8    at least 3
                                                negative bins
============== ================================ =============== ===========

Stream accesses take fixed cycles after arrival. A write-back waits at most
one cycle behind a stream access, in a queue of two entries per array. AHB
accesses take only cycles that no stream access or write-back claims.

8. Clocks, Resets and Modes
===========================

8.1 Clocks
----------

The block has two clocks, which are asynchronous to each other in functional
mode.

====== ====== =========== =====================================================
Clock  Port   Frequency   Domain
====== ====== =========== =====================================================
clk    clk    1.0 GHz     stream path, SRAMs, filter, engines, register file
hclk   hclk   250 MHz     AHB-Lite slave and the fabric half of the handshake
====== ====== =========== =====================================================

Only the four-phase handshake crosses between the domains. Its request and
acknowledge levels pass two-stage synchronizers, and its payload registers
are copied by the receiving side once the synchronized level rises, when the
payload has been stable for at least two cycles of the receiving clock. The
core's reset state reaches the fabric through a synchronizer of its own.
Figures that count edges of both clocks depend on the ratio of their
periods, and the AHB wait states are stated for T(hclk) = 4 T(clk) (iqeq
Interface Datasheet, section 5.1).

8.2 Resets
----------

Each raw reset reaches only its own two-stage synchronizer, and every flop has
a synchronous reset or none. A core reset alone clears the stream pipeline,
the input stage, the engines and the register file, and keeps the SRAM
contents, so the block keeps its W and P across it. The pairing buffer's
word write of a group whose last bin was accepted still takes place when it
falls on the first reset edge, so every accepted group is stored. A fabric
reset alone clears the AHB slave, and the core keeps filtering with its
current settings.

The fabric half of the handshake withdraws its request as soon as it sees
the core in reset, in the edge in which the slave ends the waiting transfer
with ERROR, and raises none while it sees the reset. After every core reset
the core half treats the request as idle for 14 more clk cycles, which
outlasts that withdrawal, so a transfer cut by a core reset never runs after
it and no transfer runs twice. At power-up the same hold-off lets the fabric
reset clear the request, and the core's synchronizer show it, before the
core can take it. The two resets may therefore be released in either order
at their minimum lengths (8 clk periods for rst_n, 5 hclk periods for
hresetn), as long as hresetn falls no more than one hclk period after rst_n
at power-up. The lengths and the hold-off hold for T(hclk) from T(clk) to
4 T(clk). The minimum
lengths, their derivation and the behaviour at the ports are given in the
iqeq Interface Datasheet, section 7.

8.3 Modes
---------

In mode func, clk and hclk are asynchronous and scan_en is held at 0. In mode
shift, both clock ports take the tester's 100 MHz clock in phase and scan_en is
held at 1. The flow itself times the design with scan_en free, so that the
registers behind the clock gates stay timed and shift paths get hold repair.

Two constraints apply to the flow only, and sign-off never reads them.

* scan_en is timed with ten core periods for setup into clk registers, and
  with 10 ns into hclk registers. The multicycle rests on the interface
  rule that scan_en is 0 throughout func, and that in test it is steady
  from 3 ns before until 1 ns after every rising clock edge, which the
  project's scan_en check measures on the final layout (iqeq Integration
  Notes, section 8). Timed at one core period instead, the
  7,932 scan enables missed by up to 154 ps (run R6) and took repair time for
  a net that never switches at that rate.
* The hold checks between clk and hclk stay in. Both clocks rise at time zero
  in the flow's constraints, so these are the same-edge checks of mode shift,
  and hold repair covers the handshake payload for that mode.

9. Clock Gating and Test
========================

Clock gates (ICGx1_ASAP7_75t_L) cover each engine's datapath registers, by
window, and the pairing buffer's write-assembly register. Their test enable is
scan_en. The synchronized core reset is ORed into every gate's enable, so that
a gated register with a reset is cleared in the first reset cycle.

Every flop is replaced by its scan equivalent after synthesis, and the flops
are stitched by placement into 8 chains whose lengths differ by at most 5%.
The stitch takes the hclk registers first, then the registers behind each
clock gate as a group of their own, then the free clk registers, each group
in a serpentine over 10 um stripes. A shift hop between a gated and a free
branch shares little of the tree, and in run R7 such hops carried 1,668 of
the 2,334 hold buffers on scan paths.
A chain that passes from hclk to clk registers does so through a lockup latch
(DLLx1), and no chain ends on the first stage of a synchronizer. The scan ports
scan_in[7:0], scan_out[7:0] and scan_en stand in the RTL; scan_out is tied to 0
there and connected by the flow.

The spare flops are scan flops in the RTL already. The swap and the stitch pass
them over, so they stand on no chain and leave the chains and their balance
as they would be without spares (section 13.3).

10. Size and Floorplan
======================

10.1 Cell count and engines
---------------------------

The first synthesis of the whole RTL gave 150,621 cells with two engines
(run R1). After the engine's multipliers were split into two stages, the same
RTL gave 164,611 cells with two engines (run R2) and 91,017 with one (run R3).
Each engine holds about 73,600 cells, most of them in its fifteen multipliers.
NUM_ENGINES is set to 1, so each pair is updated every second symbol. The
requirements estimate about 50,000 cells. The planned size is corrected at
this first synthesis to about 91,000 cells with one engine, since a single
engine holds about 73,600, and the design is neither padded nor cut to reach
the estimate. Since run R12 synthesis propagates constants across the module
boundaries, which folds the multipliers' tied operands and constant product
bits, and the same RTL gives 88,473 cells.

Release 2.0 adds the spare groups, 1,200 cells (50 groups of 24), and the
revision field, 16 tie cells (section 13). An area recovery of the engine was
considered for release 2.0 and not taken up. The SRAMs hold 63% of the placed
content (20,430.1 um2 against 11,934.4 um2 of standard cells in run R15), so
the gain was estimated at about 2% of the die.

10.2 Outline
------------

The floorplan script computes the core outline from the synthesized netlist.
The core area is the standard-cell area plus the macro area, divided by the
starting utilization of 0.54, with a width to height ratio of 1.2. The height
is rounded to 2.16 um (8 rows) and the width to 0.432 um (8 sites), so that a
macro flush with the north edge has its M4 pins on track. The die adds a margin
of 2.16 um on every side.

The table gives the figures of run R12, whose outline releases 1.0 and 1.1
share.

======================== ======================================
Quantity                 Value
======================== ======================================
Standard-cell area       11,169.9 um2
Macro area               20,430.1 um2
Core area target         58,518.5 um2
Core width x height      264.816 x 220.320 um
Core area, utilization   58,344.3 um2, 0.540
Core box                 (2.160, 2.160) to (266.976, 222.480)
Die                      269.136 x 224.640 um (60,458.7 um2)
Keep-out                 (226.962, 182.250) to (266.976, 222.480)
======================== ======================================

The die stays within the outline goal that the specification fixed at RTL
freeze (at most 61,500 um2, the die of run R9).

Release 2.0's outline is computed by the same rule from its own netlist, in
which the spare groups and the revision field count as standard cells. The
table gives the floorplan figures of run R20, a development build of
release 2.0. Release 2.0's own figures will be those of its sign-off run.

======================== ======================================
Quantity                 Run R20
======================== ======================================
Standard-cell area       11,293.8 um2
Macro area               20,430.1 um2
Core area target         58,747.9 um2
Core width x height      265.680 x 220.320 um
Core area                58,534.6 um2
Core box                 (2.160, 2.160) to (267.840, 222.480)
Die                      270.000 x 224.640 um (60,652.8 um2)
======================== ======================================

Of the 123.9 um2 by which the standard-cell area of run R20 exceeds that of
run R12, the spare groups and the revision field take 98.4 um2. The core grows
by two steps of 0.432 um in width and keeps its height, and the die stays
847 um2 below the outline goal.

The keep-out covers at least 40 x 40 um at the northeast corner of the core.
It is a hard placement blockage, and M1 to M4 are obstructed from it out to the
die edge. Rows stop 2.16 um short of it, so no rail, tap or cell touches it.
The scan flops, swapped in after the outline is set, raise the utilization at
the floorplan to 0.549 (run R3).

10.3 Macro row
--------------

All seven SRAMs stand upright in one row along the north core edge. The
profile SRAM abuts the buffer SRAM from below. The strips between macros hold
the bit-slice columns that face the macro pins. A column is 50 sites (2.7 um)
wide, for one scan flop with its hold buffers.

A read or write bus needs one column for each register that shares a row
within its pin span. The 256x256 needs two columns a bus, and the 256x64 and
the 2048x39 one. Pipeline and operand slices add one column for every 617
registers, the row count along a 2048x39 array. The minimum strip width is two
row halos (2.16 um each) plus its columns. S_x is at least 46 um wide, so that
P1's pin edge stays 6 um west of the keep-out (DR-4). The core width left over
is shared among the strips in proportion to their columns.

The table gives the strips of run R12, west to east.

====== ======= ====================================== ============ ==========
Strip  Columns Contents                               Minimum (um) Width (um)
====== ======= ====================================== ============ ==========
S_in   4       buffer and profile slices              15.120       21.816
S_f    6       C0 and C1 slices, filter operands,     20.520       30.618
               coefficient pipelines
S_e    5       C2 and P0 slices, write-back pipelines 17.820       26.190
S_x    3       P1 slices, output pipeline             46.008       51.138
====== ======= ====================================== ============ ==========

The table gives the macro positions of run R12 (lower-left corner).

======== ================ ====== ========= ========= ===============
Macro    Master           Orient x (um)    y (um)    Pin edge x (um)
======== ================ ====== ========= ========= ===============
u_buf    fakeram7_256x256 MY     2.160     138.480   35.410 (east)
u_prof   fakeram_256x64   MY     2.160     96.480    18.880 (east)
u_coef0  fakeram7_2048x39 MY     57.240    55.872    77.570 (east)
u_coef1  fakeram7_2048x39 R0     108.216   55.872    108.216 (west)
u_coef2  fakeram7_2048x39 MY     128.574   55.872    148.904 (east)
u_corr0  fakeram7_2048x39 R0     175.122   55.872    175.122 (west)
u_corr1  fakeram7_2048x39 MY     195.480   55.872    215.810 (east)
======== ================ ====== ========= ========= ===============

P1's pin edge lies 11.152 um west of the keep-out. Release 2.0 sets its
strips and macros by the same rule on its own outline.

10.4 Pins
---------

The FFT inputs are on the west edge below the profile SRAM, and the demapper
outputs on the east edge from 6 um below the keep-out, both on M4. The clocks,
resets, AHB-Lite and scan ports are on the south edge on M5. clk sits at the
middle with rst_n beside it, scan to the west and AHB-Lite to the east.

10.5 Power grid
---------------

The grid uses M1 and M2 rails, M5 and M6 straps, and an M7, M8 and M9 mesh,
with the block's supply pins on M9. Each SRAM's M4 supply pins are reached by
M5 straps in a macro grid. No rows and no rails enter the keep-out. Signals use
M2 to M7.

10.6 Clock trees
----------------

The clk tree is rooted at the clk pin on the south edge and built with
BUFx12_ASAP7_75t_L at a clock wire model of M5. Gated branches are levelled
with the free tree by the tree builder. The SRAM clock pins are taken off clk
while the tree is built. Each is then fed by a buffer of its own beside the
pin, from the tap of the free tree that brings the pin 45 to 55 ps ahead of the
mean arrival at the SRAM's slice registers at FF, and the buffer size trims
the rest. The window is set at FF because the SRAM input hold that it serves
is checked there. At SS the same lead is about 75 to 92 ps, and the SRAM
input setup is checked at that lead. Every SRAM input needs 50 ps of hold,
and the early clock gives the read path that time while the write side has
over 700 ps to spare (DR-12). Release 2.0's flow set the window at SS, to
40 to 50 ps.

The tree builder leaves gated branches early against the free tree (the
engine's window 1 by 41 ps at SS in run R7). BUFx2 delay buffers ahead of
the gate's clock input bring each gated branch's mean arrival within 10 ps
of the free tree's at SS, and one buffer each went ahead of windows 0 and 1
in run R12.

Tree nets that drive no register are the trunk, and their M5 to M7 wires take
twice the minimum spacing. The port registers are to stay within 30 ps of the
mean arrival of their clock.

Neither plan figure holds in the signed-off layout of run R15 (release 1.0),
and neither is what holds its paths. The SRAM clocks lead their slices by
39.5 to 73.8 ps at SS and 23.8 to 38.8 ps at FF, and every SRAM input meets
hold at FF (with hold buffers) and setup at SS with at least 85 ps. The clk
output registers on the east edge lie 35.0 to 47.5 ps after the mean at SS,
because the tree reaches that edge last, and keep at least 271 ps of output
setup. The input registers lie within 7.7 ps. The sign-off's own bound on
port skew is 50 ps.

In release 2.0's signed-off layout (runs R24 and R25), 2 of the 7 SRAM
clocks lead their slices by 40 to 50 ps at SS, four by 28.1 to 39.9 ps and
u_coef1's by 55.2 ps, against that release's window of 40 to 50 ps at SS.
Every SRAM input meets hold at FF and setup at SS there.
The 76 clk output registers on the east edge lie 10.6 to 24.9 ps after the
mean at SS and the 45 input registers 2.6 to 23.8 ps before it, so the port
registers meet their 30 ps there.

hclk has a tree of its own. In run R6 it reached its registers at 116 ps
against 412 ps for clk at SS, and in mode shift, where one tester clock drives
both, that skew failed hold on the handshake payload by 208 ps. BUFx2 delay
buffers at the hclk root therefore bring its mean arrival to within 10 ps of
that of clk at SS. In func the clocks are asynchronous and the AHB budgets
count from the mean arrival, so the delay has no cost there.

11. Registers and Ports
=======================

The ports, the register map and the outcome of colliding requests are given in
the iqeq Interface Datasheet.

12. Engineering Change Orders
=============================

A change to a released block is made on its routed, signed-off database, so
that every cell and wire that the change does not need is kept. The same change
is made in the RTL, model and testbench of the main line, which build the next
implementation from synthesis.

12.1 Changes in metal alone
---------------------------

A change after a release from RTL can be made in metal alone on that
release's database. It may alter V1 and every layer above it (V1, M2 and
up). Every layer up to and including M1 is kept: wells, diffusion, poly,
contacts and M1, and with them the placement of every cell and its M1
pins. New logic is built from the spare cells and the revision field is set
in V1 and M2, both as given in section 13. The steps for the chip are given
in the iqeq Integration Notes, section 14.

A metal-only change can neither resize a cell nor add a buffer, so its new
paths must meet the specification's timing with the spares where they stand.
Section 13.2 spaces the groups for that. Release 2.1 was the first such
change, made on release 2.0 (section 14.2).

12.2 Release 1.1
----------------

ECO 1 added SAT_COUNT at offset 0x28 and set ID to 0x49510002 (iqeq Interface
Datasheet, sections 3.2 and 4). The change was kept as patches to release
1.0's RTL, model and testbench, which the build applied to a copy of the
sources. An ECO stage took the new cells into release 1.0's routed database
with every other cell held, stitched the 24 new flops into the scan chains and
routed only the nets whose connections changed. The ECO had a sign-off
configuration of its own with the same limits, and release 1.1 was signed off
by runs R15 and R19.

The patches are now applied to the RTL, model, testbench and tests of the main
line. The 30 case files, sat_stop included, were generated again and are equal
to release 1.1's frozen cases. The patches, ECO 1's sign-off configuration,
its stage scripts and its make targets are removed from the main line.
Releases 1.0 and 1.1 are built from commit a7462f5, for example in a worktree
of it (``git worktree add ../iqeq-1.1 a7462f5``), where ``make views-release``
builds release 1.0's views and ``make signoff`` builds release 1.1's and signs
off both.

13. Spare Cells and Revision Field
==================================

The RTL contains 50 spare groups spread over the standard-cell area and a
revision field of eight bits settable in metal, as it has since release 2.0,
for a change made in metal alone (section 12.1). Both are instances of the
kit's cells in the RTL (iqeq_spare_group and iqeq_revision_bit), so the
synthesized netlist, equivalence, gate-level simulation, the rtl check and
the structure check see the same cells as the layout.

13.1 Group content
------------------

A group holds the cells that typical metal fixes take. The table gives each
kind of fix and what it needs.

================================= ======================================
Fix                               Cells
================================= ======================================
inverting a polarity              an inverter
gating or qualifying a condition  NAND2 or NOR2, with an inverter
2:1 select or and-or term         AOI22 or OAI22, with an inverter
compare or parity bit             XOR2
long or slow net                  BUFx4
missing pipeline or state bit     one flop
================================= ======================================

Gating is the commonest fix, so a group holds two gates of each polarity for
it and one of every other cell. Three inverters then let one fix of each kind,
or two gating fixes with a select, be made within one group. One of the
inverters is an INVx2, for a load heavier than an x1 cell drives well. The
table gives the group, all LVT cells (_ASAP7_75t_L).

========= ===== ========== ==========
Cell      Count Width (um) Total (um)
========= ===== ========== ==========
NAND2x1   2     0.324      0.648
NOR2x1    2     0.324      0.648
INVx1     2     0.162      0.324
INVx2     1     0.216      0.216
AOI22x1   1     0.540      0.540
OAI22x1   1     0.540      0.540
XOR2x1    1     0.648      0.648
BUFx4     1     0.378      0.378
SDFHx1    1     1.350      1.350
TIELOx1   12    0.162      1.944
========= ===== ========== ==========

The 24 cells are 7.236 um wide in all at the row height of 0.27 um, which is
1.954 um2 a group. A group stands on two rows, 3.672 um wide, with each tie
beside its cell.

Each of the 12 spare cells has a TIELOx1 of its own, which holds all of its
inputs, and its output is left open. A change that frees one cell's inputs
therefore leaves every other spare on its tie. An input left on its tie stays
low. That leaves a NOR2 or an XOR2 working on its other input and removes one
term of an AOI22, but it forces the output of a NAND2 high, and that of an
OAI22 whose two inputs of one pair stay tied. A NAND2 in use must therefore
have both inputs connected.

13.2 Placement and spacing
--------------------------

The groups stand on a grid of 9 x 7 points over the core, one point at the
middle of each grid cell, at a pitch of about 30 um (29.4 x 31.5 um on release
1.1's core of 264.8 x 220.3 um, 29.5 x 31.5 um on run R20's). A point that
falls on a macro or the keep-out moves to the nearest room for a group within
15 um, half the pitch, or is dropped. A point that then lies within 12 um of a
group already kept is dropped as well. Each point left in the standard-cell
area takes one group, and run R20's outline leaves 50, g_spare[0].u_group to
g_spare[49].u_group, numbered from south to north and from west to east within
a grid row. The count is a constant of the RTL, and the flow stops when the
grid gives another number of points, so a change of outline can call for a
change of the count.

The groups are placed after the bit-slice columns and before global placement,
and are fixed. From the floorplan on, the spare cells and their nets are held
(dont_touch), so tie fanout repair, repair, sizing and hold buffering leave
them as they are.

A site lies at most half a diagonal of its grid cell, 21.6 um, from the cell's
point, and a point that moved went toward the standard cells it serves. Every
standard-cell site is therefore within about 25 um of a group, and a fix stays
within one or two groups. In the platform's RC table, 25 um of M2 adds 4.6 fF
(0.185 fF and 46 ohm a micron), which an INVx1 of a group drives with its load
pin in about 35 ps at SS (the SS library at 20 ps input slew). A fix of two or
three such stages takes about a tenth of the 1.0 ns period, and a longer net
takes the group's BUFx4.

The 50 groups take 97.7 um2, which is 0.87% of the synthesized standard-cell
area of run R12 (11,169.9 um2) and 0.86% of that of run R20 (11,293.8 um2,
spares included). The budget is about 1% of the cell area. That is 112 um2 of
cells, or about 207 um2 of core at the utilization of 0.54, a fifth of the
1,041 um2 by which run R12's die lay below the outline goal (section 10.2).
Half the pitch would need about four times the groups, 3.5% of the cell area
and more than half of that margin, for a reach that the timing above does not
need.

13.3 Spare flop
---------------

The spare flop (SDFHx1) stands on no scan chain, and its CLK, D, SE and SI are
on its tie. It then holds no state and draws no clock power until it is used,
and the 8 chains and their balance within 5% are those of the design without
spares. A change that uses it connects CLK to the nearest clk leaf net and its
D and QN in metal. Its SE and SI can then join a chain or stay tied, and with
SE low the flop takes D. The flop has only the inverted output QN, so a bit
that needs its true value takes an inverter of the group.

13.4 Revision field
-------------------

ID bits 7:0 are the revision field. Each bit K comes from the pair
u_regfile/g_revision[K].u_bit, a TIEHIx1 (u_high) and a TIELOx1 (u_low). The
bit's net is on the output of one of the two, by the value in the RTL, and the
other's output is open. After global placement each pair is placed at the free
site nearest the mean position of its bit's loads, within 20 um, with the high
cell to the west and the low cell abutting it, and is fixed and held like the
spares. ID bits 31:8 (0x495100) are constants of the RTL. The field is 0x03
in the RTL, so ID reads 0x49510003 as in release 2.1. Release 2.0's field was
0x02, and release 2.1 set bit 0 in metal.

A bit is changed in V1 and M2 alone. The M2 wire of the bit's net and its V1
via move from the output pin of one tie to that of the other in the abutting
cell, and the M1 pins of both cells stay as they are.

13.5 Checks and spare map
-------------------------

The flow writes the fixed site of every spare and revision cell to a site list.
The spare check (``signoff/scripts/spare_check.sh``) reads it with the final
database, and in CI with the placed one, and fails unless:

* every group stands at its site and is fixed,
* every spare input is on a tie net and every spare output is open,
* no spare is resized or buffered,
* each revision pair stands side by side,
* the revision field read from the layout is 0x03.

Release 2.1's check also took the spares in use and their connections from
that release's patch table (DR-20). It is kept with release 2.1 at commit
3876c2d.

The hand-off views carry a spare map, which gives each spare cell's instance,
cell, location and free neighbours (iqeq Integration Notes, section 2).

14. Release 3.0
===============

Release 3.0 writes release 2.1's change into the RTL as ordinary logic and is
implemented afresh from synthesis to GDS. Its function is release 2.1's at
every port and in every cycle, which includes the latency of 12 cycles, the
rate of 250 M pairs/s, SAT_COUNT, every register and the outcome of every
race, except in the reset cases that the table gives. The iqeq Interface
Datasheet, section 9, gives their outcome at the ports.

=========================== ==================================================
Case                        Release 3.0 against release 2.1
=========================== ==================================================
last bin of a negative-half the pairing buffer writes the group at edge t+2
group accepted at edge t,   also when that is the first reset edge (section
with a core reset from      8.2), where release 2.1 dropped the write
edge t+2
transfer that waits for the the fabric half withdraws its request when it sees
core when a core reset      the core in reset, so the transfer never runs
starts                      after the reset and none runs twice, where release
                            2.1 kept the request raised and could run it
                            after the reset
hold-off after a core reset 14 clk cycles, the first request taken at edge
                            b+16, against 12 cycles and edge b+14
=========================== ==================================================

Its layout was made and signed off by run R31, one ``make signoff`` from a
clean checkout that gave SIGNOFF PASS (the record of run R31). The layout figures of sections
10 and 13 are those of earlier runs, each named with its run.

14.1 UPDATE_EN copy in the RTL
------------------------------

The copy of section 5.6 is the register update_copy of the input stage
(iqeq_input). The core reset clears it, and it loads UPDATE_EN at the accept
edge of a bin -2048 that finds the parity at 0, the one that starts a symbol
of parity 1. It drives the enable term of the dispatch-term register in place
of UPDATE_EN. The register file reads it as STATUS bit 3, while its read path
of CTRL keeps UPDATE_EN, so CTRL reads the written value. The RTL's
BLOCK_ID is 0x49510003, and ID bits 7:0 come from the revision pairs of
section 13.4 set to 0x03.

The 50 spare groups are all unconnected, as in release 2.0, and are placed on
the same grid under the same rules (section 13).

14.2 Release 2.1
----------------

Release 2.1 made the same change by ECO 2, in V1 and above on release 2.0's
final database, with 12 spare cells of groups 27 and 28 and revision bit 0.
Its abstract equals release 2.0's. It is not signed off, with one tool item
of the sign-off open, and its patches, patch table, flow stages, sign-off
configuration and make targets are not in the main line. Commit 3876c2d
builds it (the record of run R27).
