==========================================
First full pass: routing and sign-off runs
==========================================

Both levels were taken from synthesis to a merged GDS with the flow at full size, and the sign-off command was
run on each. Every figure below names the run it comes from. Runs lane-r1 to lane-r3 and top-r1 to top-r5 were
built from a clean build folder on this checkout's commits.

Lane
====

lane-r1 (commit 30d9e47) was the first routed lane. Global routing started with an overflow of 6,566 tracks on
4,473 gcell edges against the capacity less the flow's 25% adjustment, and ended with 13 edges over that
adjusted capacity and none short of real tracks. Detailed routing then finished with no violation. The flow's
final report read setup +10.8 ps at SS, hold +23.6 ps at SS and +8.8 ps at FF.

The first whole sign-off run on it failed three checks, each of them on configuration rather than on the
layout::

   FAIL  structure    fail latch: 2 latches not listed under [[allow]] what = "latch": scan_lockup_3_0, scan_lockup_3_1
   FAIL  crossings    1 of 2 items passed
   ERROR record       runs/signoff.csv has no row for tpf_lane
   PASS  slack        48 of 48 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed

The lockup latches went under ``[[allow]]`` and each crossing got its scheme and reason (commit 9ddb9cb). A run
of those two groups then passed. The second whole run failed bench, coverage, gatesim and mutants on one new
test, ``overrun``, which writes WINDOW three times while ``core_clk`` is stopped::

   fail run/test=overrun: BENCH FAIL at 991.700 ns: register STATUS of node 5 expected 0x14 got 0x4

The two overruns toggled the crossing twice and cancelled out, so ``ring_overrun`` stayed clear, against the
interface's rule. The ring node now toggles only once the core has acknowledged the last toggle (commit
abf3589). The same test on the top found the top's overrun bit surviving a core reset, fixed in commit 47f87ed.

Flat timing of the routed top with its lanes then showed that chain 3 of every lane started on a falling-edge
capture flop of the link, which left ``scan_in`` half a scan_clk period against its 4.5 ns budget (slack
-164.4 ps at SS in shift). Falling-edge flops now close their root's segment of a chain, where each is a half
stage between rising ones (lane-r3). lane-r3's own final report then read -141.5 ps on the new overrun
acknowledge, which the constraints did not yet bound as a crossing; lane-r4 (commit 01e6dcd) bounds it like the
other acknowledges.

The third whole run, on lane-r4, failed only slack, in shift::

   fail hold/shift/SS: -0.001803 ns, u_registers.snapshot[154]$_DFFE_PP_/QN to u_ring_node.shadow[154]$_DFFE_PP_/D
   fail hold/shift/FF: -0.021335 ns, ring_in_frame to u_ring_node.aligned$_DFFE_PP_/D; 184 of 21980 endpoints miss

Shift joins the core and ring roots under scan_clk, while the layout constraints time them as a bounded
crossing, so no repair had seen these paths. The lane's ECO now repairs hold in the shift constraints first
(1,121 hold buffers, margin 5 ps), then in the layout constraints (lane-r5). The fourth whole run, on lane-r5,
gave SIGNOFF PASS with 28 checks (``signoff_tpf_lane.txt``)::

   slack setup/func/SS: 0 ns (at least 0), u_capture.low_data[3]$_DFF_N_/QN to scan_lockup_3_0/D
   slack hold/func/FF: 0.009758 ns (at least 0)
   ir drop/VDD: 0.63871 % (at most 1)     ir drop/VSS: 0.76529 % (at most 1)
   coverage lines: 99.783 %   branches: 99.721 %   mutants all: 96.667 %   control: 95 %

Top
===

top-r1 (commit 4893091) routed with no router violation, but the sign-off command could not read its netlist,
because the SRAM clock buffers had the names of their nets::

   ERROR: Cannot add cell `\clk_sram_0' because a signal with the same name was already created

The buffers were renamed. The flow's final report of top-r1 read setup -5.4 ps at SS, from ``res_ready``
through three full adders into the band buffer's outstanding-read count, and hold -3.0 ps at FF on
``band_index`` inputs.

================================= ======== ======== ======== ======== ========
Figure, flow's final report       top-r1   top-r2   top-r3   top-r4   top-r5
================================= ======== ======== ======== ======== ========
Setup WNS at SS (ps)              -5.4     -23.8    -3.5     +5.2     +1.9
Hold WNS at FF (ps)               -3.0     -16.3    +4.3     +4.3     +9.6
Router DRC violations             0        0        0        0        0
================================= ======== ======== ======== ======== ========

top-r2 took the band buffer's next counts ahead of ``res_ready`` and 15 ps of hold margin, and missed by more:
the range multiplier's partial products (-23.8 ps, three full adders in a row) and the ``res_data`` outputs,
whose registers sat far from the pins behind five repeaters (-18.6 ps). top-r3 barred the kit's full adder at
the top and put the result and band registers in a fence above their pins at the south edge. top-r4 is top-r3
after the scripted ECO on the routed database, which repaired with extracted parasitics at both corners and
routed only the changed nets again: 15 cells resized and 611 hold buffers added, with no router violation.
top-r5 is the same flow on the lane and top with both overrun fixes, before and after its ECO::

   eco: before repair   worst slack max -0.4   worst slack min 9.7
   eco: after repair    worst slack max 3.4    worst slack min 9.7

The top's channels came to 12.37 um, because the lane pitch is rounded up to the 0.432 um grid on which the
lanes' pin tracks meet the top's. top-r7 rounded it down (11.93 um), with lane-r5. Its clock subtrees then
balanced at 653 to 668 ps, flat insertion reached 678.1 ps against the 650 ps limit, and the ECO left -26.1 ps on
``res_ready`` into the result registers. top-r8 gave the port fence a clock tap of its own to shorten that
subtree, and failed placement checks at global routing, since the tree's buffers under the tap fell inside the
fence. top-r9 is top-r7 with the pitch rounded up again: its subtrees balance at 590 to 612 ps and the ECO leaves
0.0 ps in its own timing, -0.6 ps in the flow's final report. The 12.37 um channels stay open.

========================================= ======== ======== ========
Figure                                    top-r6   top-r7   top-r9
========================================= ======== ======== ========
Channels (um)                             12.37    11.93    12.37
Clock subtrees after balancing (ps, SS)   n/r      653-668  590-612
Flat core_clk insertion, flops (ps, SS)   643.7    678.1    646.2
Setup WNS after the ECO, flow report (ps) +0.2     -26.1    -0.6
========================================= ======== ======== ========

Flat timing
===========

Flat timing of top-r10 with lane-r5 (``make -f scripts/flat_timing.mk flat-timing``, summary in
``flat_timing_top-r10.txt``) met every clock figure of the specification and passed func at SS and FF. Figures
on the abstract SRAM views are estimates.

============================================== ========= ========= =========
Figure                                         SS        FF        Limit
============================================== ========= ========= =========
core_clk insertion to the latest flop (ps)     646.2     465.5     650
core_clk insertion to SRAM pins (ps, estimate) 579.6     439.3     650
core_clk skew across the block's flops (ps)    91.0      58.4      120
Spread between the lanes' core_clk pins (ps)   7.4       7.3       40
rx_clk insertion, worst lane (ps)              137.7     84.1      380
Data-to-clock skew, worst lane (ps)            9.7       6.9       40
Capture setup slack, worst lane (ps)           +116.8    +167.3    0
Capture hold slack, worst lane (ps)            +187.7    +190.8    0
Setup WNS, func (ps)                           0.0       0.0       0
Hold WNS, func (ps)                            +23.8     +4.4      0
============================================== ========= ========= =========

Shift mode failed at both corners: 760 hold checks at SS (worst -223.6 ps) and 805 at FF fall on the D pins
of scan flops inside the lanes between ring registers, clocked from the lane's ``scan_clk`` pin, and core
registers, clocked through the ``core_clk`` trunk. The top's own such paths carry a shift-mode exception with
that reason; the lanes' do not, since the lane's own timing, where both roots start at its pins, passes. The kit's scan flop carries a hold check on D with no condition on SE, so the timer checks D
while ``scan_en`` holds SE at 1 and D is not sampled. These stay listed as a miss of the flat timing check.

Top sign-off
============

The first whole run on the top (top-r9, before the shift exceptions) failed slack in shift only: 287
hold checks, worst -249.9 ps at SS, from the ring root's staged calibration words and write registers into the
core side's commit registers, all on D pins. In shift ``scan_en`` holds every scan flop's SE at 1, so D is not
sampled, but the kit's scan flop carries a hold check on D with no condition on SE. The top's shift constraints
now name those sources and D pins, and three synchronizer first stages, in false paths for hold with that reason
(commit 640f79c). The ECO's hold pass in shift, tried first, added 5,664 hold buffers and left func setup at
-546 ps, so it was dropped at the top.

The next whole run left one endpoint, ``scan_in[32]`` to the head of chain 32, at -60.1 ps at SS. Four held
buffers on each of ``scan_in[35:32]`` went in first after the clock tree (an attempt that left -16.2 ps after
the ECO, so not kept) and then in the ECO (top-r10). The first sign-off run on top-r10 read::

   FAIL  slack   40 of 42 items passed
         fail hold/shift/TT: -0.003883 ns, scan_in[32] to g_lane[0].u_relay.g_stage[0].u_stage.skid_data[26]$_DFFE_PP_/SI
         fail hold/shift/FF: -0.016855 ns, same path

That run was stopped by the kernel for memory while a CI run went beside it. The run after it, on the same
database and alone on the machine, took 104 minutes, most of it the DRC deck over 645 windows of the merged GDS,
and ended ``SIGNOFF FAIL`` with 27 checks passed (``signoff_tpf_top.txt``)::

   FAIL  routing      5 of 9 items passed
         fail rules/Short/M5: 656, _04249_ and inst:u_lane7 at 1151.436 110.148 um and 653 more
         fail rules/Metal_Spacing/M6: 9, inst:u_lane0 and ring_clk_line_079 at 83.025 245.215 um and 8 more
   PASS  drc  lvs  ir (1.205% VDD, 1.2564% VSS, at most 2)  levels  power (492.2 mW)  mutants (28 of 30)
   SIGNOFF FAIL tpf_top (not signed off): 27 passed; failed: routing; open: slack

Every routing mark lies within 55 nm of a lane's south or north edge. The lane's abstract, as the views step
writes it, carries each obstruction 23 nm past those edges (``RECT 0 -0.023 140.13 135.023``), and sign-off reads
that abstract, while the top is routed against a copy held to the outline. The top's wires that end on the
lanes' edge pins, and the ``ring_clk`` line along their north edge, then meet the overhang. The merged GDS passes
LVS and the DRC deck on the 645 of its 3,224 windows that the deck drew, which points to the abstract rather than
the layout. Sign-off now reads the same abstract as the router. A run of the macros and
routing groups alone on the same layout (``--only macros,routing``) then passed every rule item of routing, with
15 of 15 macro items; its only failure was the pending row that no longer had anything under it, which was
removed. The whole run has not been repeated with that configuration. The shift hold on ``scan_in[32]``
needs more held buffers, sized for FF.

Not run here: the scan shift simulation and the floorplan checks on top-r10 (they ran on top-r6 and earlier).

