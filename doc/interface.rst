.. ==========================================================================
.. interface.rst : iqeq ports, registers and timing
.. ==========================================================================

###################################
iqeq Interface Datasheet
###################################

1. Design
=========

iqeq is the widely-linear IQ-image equalizer of one OFDM receive path. It
takes the FFT output as a stream of bins on the core clock and returns one
equalized pair for every positive bin, a fixed 12 cycles later. Software
configures and observes it through an AHB-Lite slave on the fabric clock.

The block has two clock domains. clk (1.0 GHz) runs the stream, the
memories, the update engines and every register of the register map. hclk
(250 MHz, asynchronous to clk) runs only the AHB-Lite slave. The slave
passes each transfer to the core through a four-phase handshake and waits
for the answer. Each domain has its own reset input.

This document covers what is visible at the ports and in the registers.
Number formats, the filter, the slicer, the update recursion and the memory
word layouts are given in the iqeq Widely-Linear IQ-Image Equalizer
Datasheet (the block specification).

The block has one parameter. NUM_ENGINES (1 or 2, default 1) sets the number
of update engines, and only changes which pairs are dispatched
(section 3.4).

The document describes revision 3.0. It has the ID of revision 2.1 and its
function, except in two cases of a core reset and in the wait states of the
first transfers after one. Section 9 lists the revisions and how they differ.

The figures that count edges of both clocks are given for clk at 1.0 GHz and
hclk at 250 MHz, where T(hclk) = 4 T(clk). Sections 5.1 and 7 give the clock
periods for which each of them holds.

2. Ports
========

Every output is driven from a register, except hreadyout and hresp, which
are a small decode of the slave's registers.

2.1 Clocks and resets
---------------------

The clock and reset ports are listed below.

=========== ===== ===== ========== ==========================================
Port        Dir   Width Clock      Description
=========== ===== ===== ========== ==========================================
clk         in    1     (clock)    core clock, 1.0 GHz
rst_n       in    1     async      core reset, active low
hclk        in    1     (clock)    fabric clock, 250 MHz, asynchronous to clk
hresetn     in    1     async      fabric reset, active low
=========== ===== ===== ========== ==========================================

Both reset inputs may be asserted and released at any time, and released in
either order. At power-up hresetn must fall no more than one hclk period
after rst_n (section 7.5). Each passes a two-stage synchronizer on its own
clock (section 7). The minimum reset lengths and the power-up rule hold for
T(hclk) from T(clk) to 4 T(clk) (section 7.2).

2.2 Stream
----------

The stream ports are sampled and driven on the rising edge of clk.

=========== ===== ===== ========== ==========================================
Port        Dir   Width Clock      Description
=========== ===== ===== ========== ==========================================
fft_valid   in    1     clk        a sample is present
fft_index   in    12    clk        bin b, two's complement, -2048 to 2047
fft_i       in    16    clk        in-phase part, Q1.15
fft_q       in    16    clk        quadrature part, Q1.15
eq_valid    out   1     clk        an equalized pair is present
eq_index    out   12    clk        positive bin k of the pair, 0 to 2047
eq_pos_i    out   16    clk        equalized bin k, in-phase, Q1.15
eq_pos_q    out   16    clk        equalized bin k, quadrature, Q1.15
eq_neg_i    out   16    clk        equalized bin -k, in-phase, Q1.15
eq_neg_q    out   16    clk        equalized bin -k, quadrature, Q1.15
=========== ===== ===== ========== ==========================================

2.3 AHB-Lite slave
------------------

The AHB-Lite ports are sampled and driven on the rising edge of hclk.

=========== ===== ===== ========== ==========================================
Port        Dir   Width Clock      Description
=========== ===== ===== ========== ==========================================
hsel        in    1     hclk       slave select
haddr       in    17    hclk       byte address
htrans      in    2     hclk       transfer type (IDLE, BUSY, NONSEQ, SEQ)
hwrite      in    1     hclk       1 for a write
hsize       in    3     hclk       transfer size, only 2 (word) is accepted
hburst      in    3     hclk       ignored
hprot       in    4     hclk       ignored
hmastlock   in    1     hclk       ignored
hwdata      in    32    hclk       write data
hready      in    1     hclk       previous transfer complete on the bus
hreadyout   out   1     hclk       this slave's data phase may complete
hresp       out   1     hclk       1 for ERROR, 0 for OKAY
hrdata      out   32    hclk       read data
=========== ===== ===== ========== ==========================================

2.4 Test
--------

The scan ports are used only in scan shift mode, in which the tester drives
both clock ports in phase at 100 MHz. scan_en must stay at 0 in functional
mode. In test it must be steady at its port from 3 ns before until 1 ns after
every rising edge of the clock ports, so it can change only in the 6 ns
between. The iqeq Integration Notes, section 8, give the timing behind these
figures.

=========== ===== ===== ========== ==========================================
Port        Dir   Width Clock      Description
=========== ===== ===== ========== ==========================================
scan_en     in    1     clk, hclk  scan shift enable and test enable of every
                                   clock gate, 0 in functional mode
scan_in     in    8     (scan)     scan chain inputs
scan_out    out   8     (scan)     scan chain outputs
=========== ===== ===== ========== ==========================================

3. Stream Interface
===================

3.1 Input
---------

A sample is presented on fft_index, fft_i and fft_q with fft_valid high and
is sampled at a rising clk edge, called edge t below. The FFT delivers at
most one sample every 4 clk cycles.

A sample sampled at edge t is accepted when all of the following hold:

* fft_valid is 1 at edge t,
* the core is out of reset at edges t and t+1 (section 7.1),
* no sample sampled at edge t-3, t-2 or t-1 was accepted.

The first sample after a core reset is always accepted. A valid sample that
fails only the spacing rule is dropped and counted in DROP_COUNT. A sample
that meets a reset edge is ignored and is not counted.

3.2 Output
----------

Every accepted positive bin k (0 to 2047) produces exactly one pair. The
output registers load the pair at edge t+11, so eq_valid is high in the
cycle that ends at edge t+12, and the receiver samples the pair there. The
latency from the edge that samples the bin to the edge that samples its pair
is 12 clk cycles for every pair. Negative bins produce no output.

The table gives the port events of one positive bin.

======= ==================================================================
Edge    At the ports
======= ==================================================================
t       fft_valid, fft_index, fft_i and fft_q sampled
t+1     sample accepted, or dropped and counted
t+11    eq_valid rises, eq_index, eq_pos_* and eq_neg_* take the pair
t+12    pair sampled by the receiver, eq_valid falls
======= ==================================================================

eq_index, eq_pos_* and eq_neg_* are valid only while eq_valid is 1. Pairs
leave in the order in which their bins were accepted.

A pair in which the output rounding saturated at least one of its four
components (the I and Q parts of eq_pos and eq_neg) is counted in SAT_COUNT.
A component saturates when its sum, rounded half to even to 15 fraction bits,
lies outside -1 to 1 - 2^-15, so that it leaves as 0x8000 or 0x7FFF. A pair
that leaves as exactly 0x7FFF or 0x8000 without rounding past that value is
not counted. The count takes effect in the cycle in which eq_valid is high
for the pair, the cycle that ends at edge t+12.

3.3 Image sample
----------------

Bin k is paired with the stored sample of bin -k, and pair 0 couples bin 0
with bin -2048. Negative bins are stored in groups of eight, group w holding
the bins with b + 2048 from 8w to 8w + 7. A group is written to the store
when its last bin (b + 2048 = 8w + 7) is accepted. The write takes place at
edge t+2 of that bin, also when t+2 is the first core reset edge (edge a+2
of section 7.1), so every accepted group is stored. Each of the eight
positions of the written group holds the last accepted negative bin at that
position modulo 8, which is the group's own bin whenever the whole group
was accepted. A positive bin uses its image group as stored when the bin is
accepted. The store is not cleared by either reset.

3.4 Symbol tracking and dispatch
--------------------------------

The block follows the symbol structure at the accept edge t+1 of every
sample. Its state is visible in STATUS as the negative-half complete flag,
the symbol parity and the clean bit. The table gives the effect of each
event.

======================================= =====================================
Event                                   Effect
======================================= =====================================
bin -2048 accepted                      a symbol starts with flag 0, clean 1,
                                        parity toggled and n copied from
                                        LAMBDA
negative bin accepted, clean is 1 and   the next expected bin advances, and
it is the next expected bin (-2047      bin -1 sets the flag
upward)
any other negative bin accepted         clean 0, flag 0, SEQ_COUNT + 1
valid sample dropped for spacing        DROP_COUNT + 1, and clean 0 and flag
                                        0 if clean was 1
positive bin accepted, index above      the pair may be dispatched
every positive bin accepted before in
the symbol
any other positive bin accepted         SEQ_COUNT + 1, not dispatched
core reset                              flag 0, clean 0, parity 0 and the
                                        UPDATE_EN copy 0
======================================= =====================================

The first bin -2048 after a core reset therefore starts a symbol with parity
1. Positive bins that arrive before any bin -2048 since the reset are
filtered and output but never dispatched.

A pair is dispatched to an update engine when all of these hold at its
accept edge:

* both bins' profile codes are QAM (4 to 12),
* the flag is set,
* the positive bin passes the index order rule above,
* the UPDATE_EN copy of section 3.5 is 1,
* with NUM_ENGINES = 1, the dispatch toggle is 0.

The dispatch toggle is set to the new parity at bin -2048 and flips at every
accepted positive bin. With NUM_ENGINES = 2 it only selects the engine.
UPDATE_COUNT counts dispatched pairs, and SKIP_COUNT counts pairs that meet
every condition except the flag. A pair that is not dispatched is still
filtered and output. A dispatched pair's W and P are written back to its
coefficient and correlation words at the fixed delay given in the block
specification, computed with the n copied at the symbol's bin -2048.

3.5 UPDATE_EN copy
------------------

UPDATE_EN takes effect for whole pairs of symbols, a symbol of parity 1 and
the symbol of parity 0 after it. At the accept edge of each bin -2048 that
sets the parity from 0 to 1, the block copies CTRL.UPDATE_EN into a register
of its input stage, and it holds the copy through that symbol and the next.
A bin -2048 that sets the parity to 0 leaves the copy as it is. The copy is
the UPDATE_EN term of the dispatch conditions of section 3.4, so
UPDATE_COUNT and SKIP_COUNT follow the copy and not CTRL. A pair is judged
on the copy at its accept edge.

A write to CTRL therefore reaches the dispatch of pairs only at the next bin
-2048 that sets parity 1, and CTRL reads the written value at once. STATUS
bit 3 reads the copy (section 4).

A core reset clears the copy, and the first bin -2048 after it sets parity 1
and loads it. Positive bins that arrive between the reset and that bin are
neither dispatched nor counted in SKIP_COUNT.

With one engine, each pair is dispatched in one symbol of every two, the odd
bins in symbols of parity 1 and the even bins in symbols of parity 0.
Because UPDATE_EN acts on whole symbol pairs, every data pair gets the same
number of updates.

4. Register Map
===============

All registers are 32 bits wide and belong to the core clock domain. Offsets
are byte addresses on haddr[16:0], and the map is fully decoded. Bits that
are not listed read 0 and are ignored on write.

The table lists every register with its reset value.

====== ============= ========== =========== =====================================
Offset Name          Access     Reset       Fields
====== ============= ========== =========== =====================================
0x00   ID            RO         0x49510003  bits 31:8 block identifier, bits
                                            7:0 revision field
0x04   CTRL          RW         0x00000000  bit 0 UPDATE_EN, pairs may be
                                            dispatched
0x08   LAMBDA        RW         0x00000006  bits 3:0 n, 4 to 8, forgetting
                                            factor 1 - 2^-n
0x0C   STATUS        RO         0x00000000  bit 0 negative-half complete flag,
                                            bit 1 symbol parity, bit 2 clean,
                                            bit 3 UPDATE_ACTIVE
0x10   DROP_COUNT    RO, WC     0x00000000  bits 15:0 samples dropped for
                                            spacing
0x14   SEQ_COUNT     RO, WC     0x00000000  bits 15:0 sequence errors
0x18   SKIP_COUNT    RO, WC     0x00000000  bits 15:0 pairs not dispatched for
                                            the flag alone
0x1C   UPDATE_COUNT  RO, WC     0x00000000  bits 15:0 dispatched pairs
0x20   MEM_ADDR      RW         0x00000000  bits 10:0 word address, bits 17:16
                                            memory
0x24   MEM_CMD       WO         (reads 0)   bit 0 operation, 1 write, 0 read
0x28   SAT_COUNT     RO, WC     0x00000000  bits 15:0 pairs with a saturated
                                            output component
0x30   MEM_DATA0     RW         0x00000000  memory word bits 31:0
0x34   MEM_DATA1     RW         0x00000000  memory word bits 63:32
0x38   MEM_DATA2     RW         0x00000000  memory word bits 95:64
0x3C   MEM_DATA3     RW         0x00000000  memory word bits 127:96
====== ============= ========== =========== =====================================

In the table, WC marks a counter that any write clears, whatever the write
data. The other rules are these:

* A write to ID or STATUS gets OKAY and changes nothing.
* ID bits 31:8 (0x495100) are fixed. Bits 7:0 are the revision field, which
  a change made in metal alone can set. ID reads 0x49510003, as in revision
  2.1 (section 9).
* CTRL reads the written value at once. UPDATE_EN acts on pairs only through
  the copy of section 3.5.
* A write to LAMBDA whose bits 3:0 lie outside 4 to 8 gets ERROR and leaves
  LAMBDA unchanged. LAMBDA reads the new value at once, and the engines take
  it at the next accepted bin -2048.
* STATUS is read live from the symbol tracking of section 3.4.
* STATUS bit 3 (UPDATE_ACTIVE) reads the UPDATE_EN copy of section 3.5,
  which is 0 after a core reset.
* The counters are 16 bits wide and stop at 0xFFFF. An event in the core
  clock cycle in which a clearing write takes effect is counted after the
  clear, so the counter then reads 1 and no event is lost.
* MEM_ADDR, MEM_CMD and MEM_DATA0 to MEM_DATA3 are described in section 6.

5. AHB-Lite Transfers
=====================

5.1 Normal transfers
--------------------

The slave takes an address phase when hsel, hready and htrans[1] are all 1
at an hclk edge. IDLE and BUSY transfers get a zero-wait OKAY. Every NONSEQ
or SEQ transfer is passed to the core on its own, and its data phase has
wait states (hreadyout low, hresp low) until the core answers. A MEM_CMD
transfer also waits for its memory access (section 6). hburst, hprot and
hmastlock are ignored, so a burst is served as a string of single
transfers.

With T(hclk) = 4 T(clk), a register transfer ends at the eighth or ninth
hclk edge after its address phase (7 or 8 wait states). A transfer that gets
ERROR has the same wait states and ends one edge later, with the second
cycle of its response. A MEM_CMD transfer has 8 to 11 wait states at
T(hclk) = 4 T(clk). The counts are stated for that ratio only, because they
add edges of both clocks, and the testbench checks the register transfer's
count there.

The slave raises its request at the third hclk edge after the address
phase, the core raises its acknowledge 4 to 5 clk periods after the request
rises, and the transfer ends at the fourth hclk edge after the one that
first samples the acknowledge. A register transfer therefore has 6 + k wait
states, where the k-th hclk edge after the request rises is the first that
samples the acknowledge. At T(hclk) = 4 T(clk), k is 2, which gives 8, and k
is 1 only for a slower hclk.

For a MEM_CMD transfer the core raises its acknowledge 3 + g clk periods
later, 7 + g to 8 + g clk periods after the request rises, where g is the
number of clk cycles that the access waits for its memory. The register file
starts the access at the clk edge after the core takes the transfer, and the
acknowledge rises at the third clk edge after the memory cycle. A read takes
the first cycle with no stream access and no write-back waiting (section 6).
A write first loads its word into the memory's write slice, in a cycle with
no write-back waiting or arriving, and a write-back that arrives before the
memory cycle takes the slice over, so the word is loaded again. With the
memory otherwise idle, g is 0 for a read and 1 for a write. In the worst
case of the port schedule, with the stream at the full input rate, both
write-back entries queued when the access starts and further write-backs
arriving as often as the engines can deliver them, g is at most 5 for a read
and 8 for a write. At T(hclk) = 4 T(clk) a read with g = 0 gives k = 2, or 3
when the acknowledge meets the second hclk edge, and a write with g = 8
gives k = 4 or 5. A MEM_CMD transfer therefore has at least 8 wait states,
and 11 is a bound from the worst case above. The profile memory has no
write-backs and stays within the same counts.

hrdata holds the read data in the last cycle of an OKAY read. It is
undefined in every other cycle.

5.2 Error responses
-------------------

An error uses the two-cycle response, hresp high with hreadyout low, then
hresp high with hreadyout high. A transfer that gets ERROR has no effect,
except that one ended by a core reset may have run once in the core before
the reset (section 7.6). The table lists the transfers that get ERROR.

=============================================== ==============================
Transfer                                        Response
=============================================== ==============================
hsize other than 2                              ERROR
haddr[1:0] other than 0                         ERROR
address not in the register map (0x2C, 0x40     ERROR
and above)
write to LAMBDA with bits 3:0 outside 4 to 8    ERROR, LAMBDA unchanged
write to MEM_CMD while MEM_ADDR selects memory  ERROR, no memory access
3, or memory 2 with a word address above 255
transfer that meets a core reset (section 7.6)  ERROR
any other transfer                              OKAY
=============================================== ==============================

6. Memory Access
================

Software reaches the coefficient, correlation and profile memories through
MEM_ADDR, MEM_DATA0 to MEM_DATA3 and MEM_CMD. MEM_ADDR bits 17:16 select the
memory and bits 10:0 the word. The memory words are laid out as in the block
specification (section 7.1, Word layouts).

The table gives the memories that can be selected.

====== ============= ===== ====== ============================================
Memory Content       Words Width  Word in MEM_DATA
====== ============= ===== ====== ============================================
0      coefficients  2048  117    bits 116:0, W of pair p at word p
1      correlation   2048  78     bits 77:0, P of pair p at word p
2      profile       256   64     bits 63:0, 16 bin codes a word
3      (none)                     MEM_CMD gets ERROR
====== ============= ===== ====== ============================================

A write to MEM_CMD starts one access to the selected word. With bit 0 set it
writes MEM_DATA bits below the memory's width to the word, as they are,
including the unused fields, which should be written as 0. With bit 0 clear
it reads the word into MEM_DATA and sets the bits above the memory's width
to 0. MEM_DATA bits above the width keep any value written to them until the
next read.

The MEM_CMD transfer ends only after the memory access is done, so the word
has been written, or MEM_DATA holds the word, when the transfer ends. The
memories serve the stream first, the engines' write-backs next and MEM_CMD
last, in cycles that neither of the others claims. A memory access never
delays the stream or an update, and only adds wait states to its own
transfer (section 5.1). At the full input rate every memory has at least two
free cycles in four.

A typical word write sets MEM_ADDR, writes MEM_DATA0 to MEM_DATA3 and writes
1 to MEM_CMD. A read sets MEM_ADDR, writes 0 to MEM_CMD and reads MEM_DATA0
to MEM_DATA3.

7. Resets
=========

7.1 Reset timing
----------------

Each reset input passes a two-stage synchronizer. For rst_n, let a be the
first clk edge that samples it low and b the first clk edge that samples it
high again. The core is in reset at clk edges a+2 to b+1, where every
control register is cleared, and works normally from edge b+2, except that
it takes a transfer from the slave only from edge b+16 (section 7.2). For
hresetn, let a' and b' be the corresponding hclk edges. The AHB slave is in
reset at hclk edges a'+2 to b'+1. A level change that meets an edge within
the synchronizer's resolution window may be taken at that edge or at the
next. Both clocks must run during either reset.

7.2 Minimum lengths
-------------------

Below, r is the clock ratio T(hclk) / T(clk), 4 at the nominal
frequencies. The table gives the shortest low time of each reset input, the
number of edges that it guarantees to sample low and the ratios for which
that length holds.

=========== ======================== ================= ==================
Input       Minimum low time         Edges sampled low Holds for
=========== ======================== ================= ==================
rst_n       8 clk periods (8 ns)     7                 r from 1 to 4   
hresetn     5 hclk periods (20 ns)   4                 r of 1 or more
=========== ======================== ================= ==================

A low time of N + 1 periods at any phase gives at least N clean low samples.
The lowest ratio stated is r = 1, with hclk at the clk frequency.

The core reset length is set by the handshake, because the datapath clears
in one edge (the reset also opens every clock gate). The core's reset state
is set from clk edge a+2 to edge b+2 and reaches the fabric side through a
synchronizer, which samples it at the first hclk edge after clk edge a+2,
or within the resolution window at the next, and shows it one hclk period
later, by clk edge a+2+3r. At the next hclk edge, no later than clk edge
a+2+4r, the fabric side withdraws its request, and the slave ends a
transfer that still waits for the core's answer with ERROR. The core's
request synchronizer samples the withdrawal at the next clk edge or, within
the resolution window, the one after, and shows it one edge later, by clk
edge a+5+4r (a+21 at r = 4).

After every core reset the core treats the request as idle for 14 more clk
edges and takes a request only from edge b+16, on its synchronized level
after edge b+15. A request raised before the fabric side saw the reset is
then gone, whether the core had not yet taken it, had abandoned it in the
reset or had answered it just before, as long as b+15 is at least a+5+4r.
rst_n must therefore be sampled low at 4r - 10 edges, rounded up. The 7
edges of the table meet that for every r up to 4, with one edge to spare
at r = 4, and keep the core's reset state set for 7 clk periods, more than one
hclk period for r below 7, so the fabric side always sees a core reset. A
transfer cut by a core reset therefore never runs after it, and no transfer
runs twice.

The fabric reset length is set by the master. Let m be the hclk edge at
which the master first samples hresetn low. The slave's synchronizer samples
it low at edge m or m+1, so the slave drops a transfer in progress at edge
m+2 or m+3. A master that leaves reset at edge m+L must find the slave idle
with hreadyout high, so L is at least 4, whatever the ratio. The handshake
needs less, because the first new request after the reset starts at edge
b'+4 at the earliest, when any answer to the dropped request has already
passed. The core can raise such an answer until about 2 clk periods after
the drop, and the slave samples it by edge b'+2, at least 4 hclk periods
after the drop, for any r above 0.5.

Power-up adds a third bound, which the same hold-off meets, so neither
length above grows. Both resets fall at power-up with both clocks running,
hresetn at most one hclk period after rst_n (it may fall earlier), and
until the fabric reset has passed its synchronizer the slave's request
register and payload hold unknown values. Let hresetn fall D clk periods
after rst_n. The slave samples hresetn low at edge a' no more than one hclk
period after it falls, and clears its request at edge a'+2, within 3 hclk
periods of the fall. The core's request synchronizer samples the cleared
level at the next clk edge or, within the resolution window, the one after,
and shows it two edges later. With a no earlier than the fall of rst_n, the
core's view of the request is known from clk edge a + 3r + 4 + D on
(a+16+D at r = 4). A core reset at its minimum length
ends at edge b+2 = a+9, before that. The core takes the request from edge
b+16, at least a+23, whatever the order in which the two resets are
released. That covers D up to 19 - 3r clk periods, 7 at r = 4, which is one
hclk period with 3 edges to spare. The power-up rule lets D reach one hclk
period (r clk periods), so the hold-off covers it for r up to 4.75. For a
larger r this bound asks for 4r - 12 edges of rst_n low, fewer than the
4r - 10 above.

After a core reset alone, a new request reaches the core only after the
hold-off when r is 11/3 or more. The slave raises it only after it has seen
the core out of reset, more than three hclk periods after edge b+2
(section 7.6), so the core takes it at edge b+5+3r at the earliest (b+17 at
r = 4). For a smaller r the hold-off can hold a new request for a few clk
cycles, which only adds wait states.

7.3 Core reset alone
--------------------

A core reset clears the input stage with its UPDATE_EN copy, the pairs in
flight, the update engines with their pending write-backs, and the register
file (CTRL 0, LAMBDA 6, counters 0, MEM_ADDR and MEM_DATA 0, a memory
access in progress abandoned). It keeps the contents of the coefficient,
correlation and profile memories and of the stored negative half. At the
ports this means:

* samples that meet a reset edge are ignored (section 3.1),
* a pair whose output load edge t+11 is at or after edge a+2 is lost,
* an update whose write-back falls at or after edge a+2 is lost, so every
  pair word holds either its old value or a complete update,
* a negative-half group whose last bin was accepted is written, also when
  its write edge t+2 is edge a+2 (section 3.3),
* STATUS reads 0, and no pair is dispatched until a complete negative half
  has arrived after the reset,
* the AHB slave keeps running, and transfers get ERROR as in section 7.6,
* a transfer that waits for the core when the reset starts never runs after
  it (section 7.6).

7.4 Fabric reset alone
----------------------

A fabric reset clears only the AHB slave. The core keeps filtering and
updating with its current register values. hreadyout is high from the
slave's first reset edge on, except while the slave holds a transfer as
described below.

A transfer in its data phase at edge a'+2 gets no response, since the master
is in reset. It may still complete in the core, where a write that the
slave had already passed on takes effect and a MEM_CMD access is done. A
write whose address phase ends at the edge at which the master first samples
hresetn low never reaches the core, because its write data is undefined.

An address phase that ends at hclk edge b' or b'+1, the last edges of the
slave's reset, is taken even though the slave is still in reset. The slave
holds the transfer with hreadyout low and serves it from edge b'+2, so a
master that leaves reset one edge ahead of the slave loses no transfer. A
master drives IDLE while it samples hresetn low, so its first address phase
ends at edge b' or later.

7.5 Both resets
---------------

With both resets asserted, each side clears as in sections 7.3 and 7.4, and
both sides are in their reset state once both resets have ended. A transfer
cut by the fabric reset may still complete in the core if the core takes it
before its own reset starts. A transfer that waits for the core when the
core reset starts never runs after that reset (section 7.6).

At power-up both resets must fall together, hresetn no more than one hclk
period after rst_n (or earlier), and be held for their minimum lengths with
both clocks running. They may then be released in either order. The core
ignores the slave's request until 14 clk edges after its own reset ends
(section 7.2), by which time the fabric reset has cleared the request and
the core's synchronizer shows it, so the core never starts a transfer from
the unknown request and payload of power-up. These rules hold for r from 1
to 4 (section 7.2). The table gives what happens in each order at the
minimum lengths.

=============== ========================================= =====================================
Release order   While only one side is in reset           First transfer
=============== ========================================= =====================================
rst_n first     The core runs the stream with its reset   An address phase that ends at hclk
(the minimum    values and takes no transfer: the request edge b' or later is held until the
lengths give    is idle during the hold-off, and then     slave leaves reset and is served with
this order for  held low by the slave in reset.           OKAY (section 7.4).
r above 1.6)
together        Neither side runs.                        An address phase that ends at hclk
                                                          edge b' or b'+1 counts as ending at
                                                          b'+1 (section 7.6), more than one hclk
                                                          period after the release. For r above
                                                          3 that is after clk edge b+2, so every
                                                          transfer gets OKAY. For a smaller r
                                                          the first transfers may get ERROR.
hresetn first   The slave runs and answers every          ERROR until the slave sees the core
                transfer with ERROR, since it sees the    out of reset, then OKAY
                core in reset (section 7.6). No request   (section 7.6).
                reaches the core.
=============== ========================================= =====================================

7.6 Transfers and the core reset
--------------------------------

The fabric side sees the core's reset state through a synchronizer, two hclk
periods late. With a and b as in section 7.1, a transfer whose address phase
ends at hclk edge E and which ends at edge F obeys these rules:

* If E falls between clk edges a+2 and b+2, the transfer gets ERROR at edge
  E+4 and has no effect.
* If clk edge a+2 falls after E, the transfer ends by the sixth hclk edge
  after clk edge a+2, and with ERROR unless the core answered it before the
  reset.
* A transfer that gets OKAY has no core reset between edge E and edge F-3,
  so it ran once in the core, before the reset.
* If E falls after clk edge b+2, the transfer is served normally, with more
  wait states for r below 11/3 (section 7.2).

For a transfer that the slave holds at the end of its own reset (section
7.4), E in these rules is edge b'+1.

The rules count hclk edges from clk edges, so they hold at any clock ratio.
Clk edge b+2 comes 2 to 3 clk periods (2 to 3 ns) after rst_n rises. For r
above 3, an address phase that ends at the first hclk edge after rst_n
rises therefore gets ERROR or OKAY, and one that ends at any later edge gets
OKAY. For a smaller r, every address phase that ends within 3 clk periods
of the rise may get ERROR.

A transfer that gets ERROR because of a core reset never takes effect after
that reset. It may have run once before it, and then its effect on the
registers is cleared by the reset while a memory write stays, so the word
of a MEM_CMD write holds either its old or its written value. The fabric
side withdraws the request of such a transfer when it sees the core in
reset, and the core takes no request until the withdrawal has reached it
(section 7.2), so no transfer runs twice.

8. Concurrent Requests
======================

Requests from the stream, the engines and the AHB slave can meet on one
register or memory word. The table gives the outcome in each case.

=============================== ================================================
Requests                        Outcome
=============================== ================================================
AHB write and engine write-back The later write wins. An update is computed
on one pair word                from the word read at its pair's arrival, so an
                                AHB write between that arrival and the
                                write-back is overwritten by the update.
                                To avoid the race, UPDATE_EN is cleared,
                                STATUS bit 3 is read until it reads 0, and
                                the write follows at least 100 clk cycles
                                later.
AHB read and engine write-back  The read returns the word from before or after
on one pair word                the write-back, by the order of their memory
                                cycles.
AHB access and the stream on    The stream goes first, the write-back next and
one memory                      the AHB access last. The AHB transfer only gets
                                more wait states.
Profile write and the stream's  A sample sampled after the MEM_CMD transfer
read of that word               ends uses the new codes. A sample sampled
                                before the end of that transfer's address phase
                                uses the old codes. Samples in between may use
                                either.
LAMBDA written in mid-symbol    LAMBDA reads the new value at once. The engines
                                use it from the next accepted bin -2048. A bin
                                -2048 sampled after the transfer ends copies the
                                new n, and one sampled before the end of its
                                address phase copies the old n.
UPDATE_EN written while pairs   Pairs see the copy, which takes the new value
stream                          at the next bin -2048 that sets parity 1, at
                                most two symbols later. Such a bin sampled
                                after the transfer ends copies the new value,
                                and one sampled before the end of its address
                                phase copies the old value.
UPDATE_EN cleared while the     STATUS bit 3 stays 1, since no bin -2048
stream stops with the copy at 1 arrives to load the copy again. Pairs that
                                arrive before the next bin -2048 of parity 1
                                are still dispatched, so the stopped symbol's
                                pairs are dispatched when it resumes. The
                                firmware waits for the stream, or resets the
                                core, which clears the copy.
Counter clear and a counted     The event is counted after the clear.
event in the same cycle
Transfers during either reset   A transfer runs in the core at most once. One
                                that waits for the core when a core reset
                                starts never runs after that reset, and one
                                cut by a fabric reset may still complete in
                                the core (sections 7.4 to 7.6).
=============================== ================================================

9. Revisions
============

The ID register names the block in bits 31:8, and bits 7:0 hold the
revision field. The field is set by a change made in metal alone, and a new
implementation keeps the field of the revision whose function it takes
over. Revision 3.0 is a new implementation, so ID reads 0x49510003 as in
revision 2.1, although the two differ in the reset cases below. The table
lists the revisions.

======== =========== =========================================================
Revision ID          Change
======== =========== =========================================================
1.0      0x49510001  first release
1.1      0x49510002  SAT_COUNT at offset 0x28, which no longer gets ERROR,
                     by ECO 1 on the layout of revision 1.0
2.0      0x49510002  function and ID of revision 1.1 in a new implementation,
                     with spare cells and a revision field settable in metal
2.1      0x49510003  UPDATE_EN taken per symbol pair through a copy, STATUS
                     bit 3 UPDATE_ACTIVE, by ECO 2 in metal alone on the
                     layout of revision 2.0
3.0      0x49510003  ID of revision 2.1 and its function except in the reset
                     cases below, in a new implementation with the UPDATE_EN
                     copy an ordinary register of the input stage
======== =========== =========================================================

Revisions 1.1 and 2.0 have the same function at every port and in every
cycle, and the same ID, so no register tells them apart. Revisions 2.1 and
3.0 have the same ID as well, and the same function at every port and in
every cycle except in the cases that the table below gives.

=========================== ============================== =============================
Case                        Revision 2.1                   Revision 3.0
=========================== ============================== =============================
last bin of a negative-half the group is not written, and  the group is written
group accepted at edge t,   its pairs use the group stored (section 3.3)
with edge t+2 the first     before
core reset edge a+2
transfer that waits for the it may run after the reset     it never runs after the reset
core when a core reset      from clk edge b+14, a second   (section 7.6)
starts                      time if the core had answered
                            it, and a MEM_CMD access then
                            uses the reset MEM_ADDR and
                            MEM_DATA. The next transfer
                            waits for it.
transfer cut by a fabric    may complete in the core after never runs (section 7.5)
reset while it waits for    the core reset ends
the core, with a core reset
that starts before the core
takes it
first transfer that the     from clk edge b+14             from clk edge b+16, which adds
core takes after a core                                    wait states for r below 11/3
reset                                                      only (section 7.2)
=========================== ============================== =============================

Revisions 2.1 and 3.0 differ from revision 2.0 in the dispatch of pairs
(sections 3.4 and 3.5), STATUS bit 3 and ID (section 4), and the race rules
on UPDATE_EN (section 8). Revision 2.0 has no copy. There UPDATE_EN acts on
each pair at its accept edge, STATUS bit 3 reads 0, and positive bins after
a core reset that meet every other condition are counted in SKIP_COUNT. The
procedure of section 8 for a coefficient write also serves revision 2.0,
since bit 3 reads 0. Everything else of revision 2.1 is revision 2.0's at
every port and in every cycle, including the latency of 12 cycles, SAT_COUNT
and the outcome of every reset, so revision 3.0 also differs from revision
2.0 in the reset cases above.
