.. ==========================================================================
.. integration.rst : placing iqeq in the chip
.. ==========================================================================

###################################
iqeq Integration Notes
###################################

1. Design
=========

iqeq is delivered as one flat hard macro on ASAP7. The chip holds two
instances, one for each OFDM receive path, and both are placed from the same
views. The block has no analog content and one supply pair, VDD and VSS.

2. Hand-off Views
=================

``make views`` builds every view from a clean checkout into ``build/views``.
The table lists them.

==================== ======================================================
File                 Content
==================== ======================================================
iqeq.gds             layout, with the SRAMs as references to their own cells
iqeq.lef             abstract: outline, pins, obstructions by layer
iqeq_ss.lib          timing model at SS 0.63 V 100 C, mode func
iqeq_ff.lib          timing model at FF, mode func
iqeq.v               final netlist, physical-only cells removed
iqeq.spef            parasitics extracted from the final layout
iqeq_func.sdc        functional constraints as signed off, tree built
iqeq_shift.sdc       scan shift constraints as signed off, tree built
==================== ======================================================

Each timing model is written in a session with only its own corner loaded.
The models are written without a driving cell on the inputs, so the chip's
own drivers and wires give the input transitions. The SRAMs have typical
timing views only, so arcs through them are estimates in both models.

3. Placement
============

The macro may be placed at R0 or MY. The 40 x 40 um keep-out at its northeast
corner must face the chip's process and temperature monitor, so an instance
mirrored about the vertical axis moves the keep-out to the northwest. The LEF
obstructs M1 to M4 over the keep-out and every layer over the rest of the
block up to M7, so chip routing may cross the block only on M8 and M9 away
from the supply pins.

The pins lie on three edges: the FFT input on the west, the demapper output
on the east, and clocks, resets, AHB-Lite and scan on the south. The supply
pins are on M9, and the chip's grid must reach them with its own M9 straps.

4. Clocks and Timing
====================

clk and hclk each enter at one pin on the south edge and have their own trees
inside the block. The port budgets of the specification count from the mean
arrival at the block's registers, so the chip must launch and capture the
block's port signals with its own clock trees balanced to the insertion delay
that the timing models give. In scan shift both clock pins must be driven from
one tester clock, because the block's trees are levelled for that mode.

scan_en must be held at 0 in functional mode. In test it may change only at
least 10 ns from any clock edge.

5. Power
========

The static IR drop limit of the specification is 2% per rail, shared between
the chip's grid and the block's. The figure that the block's sign-off gives
is its own drop, fed at its M9 pins, and the chip adds its own drop on top.
The SRAM power used in the analysis is 3 mW for each 2048x39, 4 mW for the
256x256 and 1 mW for the 256x64, as the requirements give.
