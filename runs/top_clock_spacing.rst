==================================================
Top clock trunk on a legal rule (top-s1 to top-s6)
==================================================

The trunk and H-tree of ``core_clk`` now route on a rule of double spacing at the least width of M6 and M7 (32 nm).
The kit allows no 64 nm on those layers, so the double-width rule of top-r22 was laid at 32 nm without its spacing
while the tree step priced it at 64 nm. The router keeps the new rule: 21 um of the tree's wire is written as
taper. The side branch of top-r17 to top-r21 had tried the same rule, but its scripts were lost. These runs start
again from the commit of top-r22, each against the views of lane-r6, and restart from the tree step on the same
placement.

The flow's setup and hold, the lane pins, the insertion and the skew of these runs were read with the router's
own extraction, before the flow moved to OpenROAD's extractor (``top_port_timing.rst``). The router's
extraction reads the top's clock about 6% early, so with sign-off's parasitics the lane pins of such a tree come
out about 30 ps later than below. Sign-off slack is sign-off's own figure in every row. The gate tap's move of
top-s4 was taken into the main flow for top-r30 and top-r31 and taken out again for top-r32, because there the
commit gate's registers became the latest of the block (674.5 ps in top-r31).

Estimates of the tree
=====================

Global-route estimates follow the width of a net's rule, so in top-r22 they priced the H-tree at half its routed
resistance. On top-r22's tree database, rebuilt from its commit, with derates, the lane pins read 414 to 426 ps
under the 64 nm rule, 498 to 512 ps under the spacing rule and 570 to 591 ps with no rule. With the extraction
rules read first, the spacing rule gives 432 to 443 ps without derates, 13 ps over the routed figure, where the
plain estimate is about 40 ps over. Placement estimates leave the rule out. The tree builder prices clock nets by
the layers they will be routed on, so ``set_wire_rc -clock`` on M6 and M7 changed nothing here: the tree database
came out the same with and without it. The line stays, because another tree builder would read it.

Three spacings and a wider wire were priced on the tree of top-s1 with the extraction rules: three times the
spacing gave the same pins as double spacing, four times sent the wires round and cost 40 ps, and a rule of 160 nm
gave 395 to 441 ps, no better on the latest pin. The router's own note on top-r12 says that wide wires on M6 and M7
lose their width because the cuts under them would have to be as wide as the metal, so 160 nm was not routed.
BUFx24 in place of BUFx16f on the trunk and H-tree made the pins 45 ps later in the same estimate.

Runs
====

All figures are at SS for setup and the lane pins and at FF for hold. Setup and hold come from the flow's final
report after the ECO, the lane pins, insertion and skew from flat timing (``make -f scripts/flat_timing.mk
flat-timing``), and sign-off from ``signoff run --only slack``.

=========== ===================================================================================================
Run         Change against top-r22's scripts
=========== ===================================================================================================
top-s1      spacing rule, trunk steps of at most 170 um
top-s2      top-s1, each lane's tap balanced to that lane's registers, extraction rules in the balance, port
            budgets read again before the repair after the tree
top-s3      top-s1, the wide gate's tap beside the west arm's repeater, port budgets read again
top-s4      top-s1, the wide gate's tap beside the west arm's repeater
top-s5      top-s4, four trunk steps of at most 180 um, BUFx4f for the gate taps
top-s6      top-s4, four trunk steps, the inner pairs' gate taps on their arm's net
=========== ===================================================================================================

=========== ======== ======== ============== ========= ======== ======== ===============
Run         Setup    Hold     Lane pins      Insertion Skew SS  Skew FF  Sign-off slack
=========== ======== ======== ============== ========= ======== ======== ===============
top-r22     +4.3     +5.4     434.5 to 445.6 640.2     42.7     64.7     +3.6 / -2.8
top-s1      +1.5     +4.3     419.2 to 428.5 633.4     51.3     45.4     -0.3 / +1.7
top-s2      +2.0     -2.9     418.2 to 428.5 639.6     58.5     65.8     n/r
top-s3      +7.0     -18.8    413.6 to 423.6 607.3     30.7     53.5     n/r
top-s4      -0.1     +3.2     417.1 to 427.0 611.5     31.6     53.9     +3.1 / +1.0
top-s5      -8.4     +4.0     413.8 to 420.0 627.1     50.5     46.2     n/r
top-s6      -11.7    +2.7     415.6 to 423.4 605.4     59.3     71.0     n/r
=========== ======== ======== ============== ========= ======== ======== ===============

Sign-off slack is setup at SS and hold at FF in ps, n/r where it was not run. Sign-off of top-s4 passes every item
of the slack group; only the open row for hold at FF in ``signoff/pending`` fails, because nothing fails under it
any more.

Paths read
==========

In top-s1 no path across a lane boundary comes within 15 ps of failing. The 72 setup ends under 15 ps at SS are 59
from the ports into their registers and 13 between the top's own registers:

::

   slack  launch clock  capture clock  path (flow's parasitics, SS, derated)
     1.5  port          548.3          band_index[0] > u_band_control.take_band[0]
     4.3  port          551.7          res_ready > u_band_buffer.res_data[33]
     6.8  632.5         550.4          u_range.distance[2] > u_range.u_multiplier.low_low[14]
     8.2  633.2         550.4          u_ring_bridge.scale[3] > u_range.u_multiplier.low_low[15]

Against top-r22 the lane pins came 15 to 17 ps earlier, and so did the lanes' registers (582.0 to 610.4 ps against
597.4 to 627.5 ps in flat timing). The top's registers moved less at the top end (594.0 to 633.4 ps against 606.0
to 640.2 ps), but their mean stayed level with the lanes' (594 ps without derates). The lanes' gain was not lost
between the lanes and the top's registers. The top's latest registers were those of the ring bridge's commit gate,
which is the cause found below.

Balancing each lane's tap to that lane's registers (top-s2) made things worse. The lane view's
``max_clock_tree_path`` is the latest register of a lane, not the mean, and lane 4 is the latest lane, so tap 4,
which holds the band buffer, came 18 ps after the mean of all registers at both corners. Hold at FF then failed on
``res_ready`` into ``u_band_buffer.res_data``.

Cause
=====

Every tap of the top's registers is padded up to the latest subtree with BUFx4f cells. The lanes' taps reach that
time through the trunk, the H-tree's buffers and about 560 um of its wire, and take 3 to 10 pads. The wide commit
gate's tap hung on the trunk's end and took 15 pads. Pads scale with corner more than wire does, so its 267
registers stood 36 to 38 ps further ahead of the mean of all registers at FF than at SS (top-s1: 17 ps after the
mean at SS and 21 ps before it at FF with the flow's parasitics, level with it at SS and 36 ps before it at FF with
sign-off's). That tap now hangs beside the west arm's repeater, and reaches it through a centre buffer and half an
arm of wire, as the lanes' taps do. It takes 6 pads, and the gap between the corners is 17 ps with either set of
parasitics (top-s4). The insertion to every flop fell from 633.4 ps to 611.5 ps. With sign-off's parasitics the gap
closed at SS, where the tap's registers now stand 20 ps before the mean, and not at FF, where they stay 36 ps
before it.

Port budgets count from the register nearest the mean arrival of all the top's registers. Read per corner as
sign-off reads it, with sign-off's parasitics and arrivals midway between early and late, the port registers
stand as follows (ps, against the mean):

=========== ========== ============= ========== =============
Run         Mean at SS Port regs SS  Mean at FF Port regs FF
=========== ========== ============= ========== =============
top-s1      633.6      -0.3 to +1.4  464.7      +4.3 to +9.8
top-s4      627.5      -0.1 to +4.0  460.5      +3.7 to +10.4
=========== ========== ============= ========== =============

The 57 on tap 4, the band buffer's, are the late ones at FF. Their subtree reaches the south of the strip over long
wire and carries only 3 pads. Sign-off's reference at FF is a register of a lane's pipeline in the top in both
runs. The same figures with the flow's own parasitics:

=============================== ================= ================= ================= =================
Registers against the mean      top-s1 SS         top-s1 FF         top-s4 SS         top-s4 FF
=============================== ================= ================= ================= =================
Mean of all registers (ps)      594.4             429.8             589.4             426.5
Port registers on tap 3         -4.0              +1.4              -2.8              +1.2
Port registers on tap 4         +1.2              +9.5              +3.8              +9.9
Commit gate's tap               +16.9             -21.3             -10.6             -28.1
Pair 2's gate tap               -6.9              -9.6              -3.3              -7.7
=============================== ================= ================= ================= =================

The ports' paths from ``res_ready`` are a window: the ECO buys hold at FF with setup at SS at about 0.4 to 0.7 ps a
ps. Before the ECO, hold at FF read +4.2 ps in top-s1 and -27 to -39 ps in top-s4 to top-s6, so the ECO ended at
-0.1, -8.4 and -11.7 ps of setup. The flow's report at global route, which reads the port budgets afresh, showed
the same order (hold at FF -14.9 ps in top-s1, -25.2, -29.4 and -51.7 ps in top-s4 to top-s6), so it can judge a
tree change before routing. The repairs themselves work against the reference register picked before the balance,
which the stage's constraints keep through both routes. Picking it again after the balance (top-s3) left 37 ps of
hold at FF for the ECO, and 19 ps of it stayed.

Lane pins
=========

A stage of the trunk is about 41 ps for 141 um: 26 ps in the BUFx16f and the rest in the wire. With the least
width, steps near 170 um are about right. Four steps of 177 um instead of five of 142 um brought lanes 6 and 7, on
whose way nothing else changed, 3.5 ps earlier (top-s5). Lanes 4 and 5 ran 7 ps behind lanes 2 and 3 because pair
2's gate tap, a BUFx12f, loads the far end of their pair's net. A BUFx4f there (top-s5) brought all eight pins
within 420 ps (413.8 to 420.0 ps), but its slower subtree became the latest, the balance target rose by 16 ps, and
setup on the ports' paths failed by 8.4 ps. The tap moved to the start of the east arm's net (top-s6) closed only
part of the gap (lane 4 at 423.4 ps). There the target fell by 48 ps, the top's registers came about 30 ps before
the lanes', and flat timing, whose port budgets count the lanes' registers in the mean, failed setup by 42.9 ps on
``res_ready``. Neither change is committed.

The record of top-r20 gives 403.2 to 410.4 ps for the spacing rule with steps of 170 um. top-s1 has the same rule
and steps and read 419.2 to 428.5 ps. The pins of top-s3 and top-s4, which differ only after the tree, read 2 to 6
ps apart, so coupling beside the tree moves them by a few picoseconds from run to run.

Not run or not checked
======================

The routed clock check (``make -f scripts/checks.mk check-clocks-routed``) ran on top-s4 only. At SS it reads the
lane pins at 417.3 to 427.2 ps and fails on lanes 2 to 5 (420.4, 420.8, 427.2 and 425.9 ps), with 616.1 ps of
insertion and 84.7 ps of skew, SRAM pins included. It stops there, so its FF corner was not run. No whole sign-off
run was made. The slack group of sign-off ran on top-s1 and top-s4 only, and top-s5 and top-s6 were judged by the
flow's report and flat timing. The tree of top-r22 was rebuilt from its commit only up to global route, for the
estimates above. The layout of top-s4 was built twice, with the same figures from the ECO and flat timing.
