==============================================================
The top with named ring/core exceptions, and its SRAM clocks
==============================================================

The top's constraints now bound each crossing between ``ring_clk`` and ``core_clk`` from its named source
registers to its synchronizer or held-data destinations (commit 607402c), in place of release 1.4's exceptions
from clock to clock, and the ring root has a reset synchronizer of its own in ``ring_clk`` (commit bed0a41).
The first tops laid out with them missed timing by far.

Lockup latches
==============

In top-r46 the worst setup at SS was -78.9 ps and hold at FF -124.9 ps, both on a scan lockup latch clocked by
``ring_clk`` that feeds the scan input of a relay flop in ``core_clk``. In ``func`` scan_en holds that input dead,
and release 1.4's clock-to-clock exceptions had covered the path. The tree builder and the repairs spent the
rest of the run on it: the lane pins saw the clock at 444 ps in the tree's estimate. ``lockups.sdc`` gives the
top's latches the lane's treatment, and the stages from the tree on source it (top-r47).

SRAM clocks
===========

top-r47 still ended at -10.6 ps at SS, on the calibration read path from ``data_pick`` to ``out_offset``, which
ran through eight slew buffers. Sign-off's timing of the routed design put the calibration SRAM nearest lane 2
at 629 ps, 30 ps after the registers of its tap and 75 ps after the other four, and 1,969 hold buffers stood on
the calibration SRAMs' inputs, 585 of them on that one. The SRAMs hang on the nearest lane tap, and that tap had
103 registers, a shallow tree whose balance pads stood ahead of the tap, so an SRAM on it saw the clock late.

Two scratch runs showed that neither change alone decides the outcome, as placement moves with any change:
top-s10 (the new RTL and lane with release 1.4's constraints) closed at +2.9 ps, and top-s11 (release 1.4's top
RTL and constraints with the new lane) ended at -24.1 ps. ``post_cts.tcl`` now hangs each SRAM on the nearest
lane tap whose tree is at least 90 ps deep, and every SRAM took a tap of 117 to 120 ps (top-r48).

Last ECO pass
=============

top-r48 ended at -1.0 ps in the flow's report and -0.9 ps in flat timing, on ``res_ready`` to the band buffer's
``res_data[0]``, with sign-off's slack group passing at +1.5 ps. A third ECO pass in the layout constraints was
tried twice on top-r48's database (top-r49): at the repair's default price it took its own fix back as not worth
the area, and at a price of 20 for a percent of the period it changed no cell. The flow keeps its two passes, and
flat timing's miss is open in ``signoff/pending``.

.. csv-table::
   :header: "Run", "Change", "Setup at SS (ps)", "Hold at FF (ps)", "Lane pins at SS (ps)"
   :widths: 12, 48, 14, 14, 12

   "top-r46", "named exceptions, lockup latches left timed", "-78.9", "-124.9", "not checked"
   "top-r47", "lockup exceptions at every stage", "-10.6", "not recorded", "not checked"
   "top-s10", "scratch: release 1.4's constraints", "+2.9", "+7.1", "not checked"
   "top-s11", "scratch: release 1.4's top beside the new lane", "-24.1", "+6.6", "not checked"
   "top-r48", "SRAMs on taps with deep trees", "-1.0", "+7.0", "412.8 to 419.9"
