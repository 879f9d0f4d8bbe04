.. ==========================================================================
.. r8_eco.rst : ECO on the routed database of run R7
.. ==========================================================================

###################################
R8 ECO on the Routed Database
###################################

``make flow-eco`` (8 threads, commit a2da848) ran flow/eco.tcl on a copy of
run R7's final database in the flow variant eco, then the variant's final
report and GDS. It took 51 minutes, most of it in routing. The whole
sign-off run on its result was stopped once the structure check and the
project's scan flush had failed (below), and the ECO was changed and run
again as run R9.

The ECO did the following, in order, on parasitics extracted from R7's wires
and read once for each corner:

* set the lockup latch back from DLLx3 to DLLx1, which the scan flush of R7's
  netlist had failed on, and held it out of the repair,
* put a BUFx4 on scan_out[0], scan_out[4] and scan_out[7], whose nets reached
  logic beside the port,
* repaired slew (17 nets, 16 buffers and 2 resized cells, among them the INVx1
  nets of R7's 939 slew misses), setup, and hold with a 10 ps margin (276
  hold buffers), then slew again (2 nets),
* legalized, removed every signal wire, and routed again from a new global
  route (720,165 um, no overflow); detailed routing went from 27,591 markers
  to 0 in eight passes.

Two earlier tries failed and were fixed in the script. On run R6's database,
rerouting only the changed nets over the old wires left the detailed router
with 2,507,942 markers after its first pass, so the ECO now routes the whole
design again. On R7's database a second extraction at the end of the script,
read back from the SPEF it had just written, stopped with STA-0341, so the
variant's final report now gives the figures after the ECO.

================= ========= ========= ======== ======== ============ ===========
Database          Setup WNS Setup TNS Hold WNS Hold TNS Hold buffers Std area
                  (ps)      (ps)      (ps)     (ps)                  (um2)
================= ========= ========= ======== ======== ============ ===========
R7 final          +14.2     0         -9.0     -30.7    4,672        12,504
R8 final          -7.4      -17.3     -4.1     -4.1     4,948        12,534
================= ========= ========= ======== ======== ============ ===========

The figures are the flow's own, from the SPEF of each final report. The new
routing moved wire delays by more than the 10 ps setup margin of the repair:
four engine endpoints that met in R7 now miss setup (u_gain q12_re[34] by
7.4 ps, a carry register of the u_gain multiplier 2 by 6.8 ps, q12_re[41] by
2.7 ps, u_update q22[41] by 0.4 ps), and one hold endpoint misses at FF
(u_recip mantissa[13], scan input, 4.1 ps). The largest move was 21.6 ps of
setup on q12_re[34].

Sign-off's structure check failed with a combinational loop through the new
buffer on scan_out[0] and two drivers on the net scan_out[0], and the scan
flush stopped because scan_out[0] reached no flop. The ECO had moved the port
to a new net and left the old net, which still bore the port's name, with the
driver and a load. The netlist writes a net of that name as the port itself,
so the old and new nets joined in the netlist. The other checks that had run
by then (lock, size, bench) passed.

Changes for run R9: the port keeps its own net, and the cell pins move to the
new net behind the buffer; the ECO repairs setup to a 30 ps margin and hold
to 15 ps. A better fix for the slack would be an ECO that keeps the existing
wires and routes only the changed nets, which needs the cause of the two
million markers found first.
