==================================================
Link capture skew and the core_clk insertion
==================================================

The release run of 1.0 left two clock items open: the routed clock check read 48.5 to 48.8 ps of capture
data-to-clock skew in every lane against 40 ps, and flat timing read 679.4 ps of ``core_clk`` insertion against
650 ps. Both now pass (top-r37 with lane-r10), and every port path of the top keeps 5 ps or more in sign-off's
slack group. The lane pins' budget of 420 ps for the top's part of the tree is still missed by six of the eight
lanes, by up to 8.9 ps in flat timing.

To compare like with like, we rebuilt commit fa5a63e in a second build folder. Its top reproduced top-r32's final
report (+2.9 ps setup at SS, +1.4 ps hold at FF) and its flat timing (679.4 ps).

Link delay chains
=================

Each link input passes its port buffer and five held buffers before its two capture flops
(``flow/tpf_lane/post_cts.tcl``). In lane-r9, 12 of the 13 chains had a sixth buffer named ``hold*``, and
``rx_data[4]`` had none. The hold repair at global route had put them there: the database keeps ``dont_touch`` on
the chains' cells but not on their nets, so the repair was free to insert a buffer between two held cells. The
link paths had over 100 ps of hold slack, and the repair's own log does not say why it chose them. Bit 4 reached
its capture flops about 17 ps before the other bits at SS, and its offsets set the skew of every lane.

``flow/tpf_lane/link_hold.tcl`` now walks each chain from its pin through the held cells and holds the 91 nets
again, before global route and before the ECO. In lane-r10 every chain has its port buffer and five buffers, and
the global-route repair inserted 880 hold buffers instead of 892. The lane's own report keeps WNS 0.0 ps and +10.0
ps of hold at FF. Link inputs of the lane alone, at SS in the lane's constraints:

=============================== ================= =================
Link inputs at SS               lane-r9           lane-r10
=============================== ================= =================
setup slack                     172.9 to 195.6    193.9 to 197.7
hold slack                      114.7 to 132.7    112.5 to 116.6
=============================== ================= =================

The two project checks define the skew differently, and both are kept. Flat timing takes the spread of the late
offsets (data minus clock) across the 26 flops and the spread of the early offsets, and reports the larger. The
routed clock check takes the latest late offset minus the earliest early offset, so it also counts the difference
between the data path's rise and fall, about 15 ps at SS through the port buffer and five BUFx2 cells. It is the
stricter reading of the window that the link loses, and it now passes too.

The core_clk tree
=================

Top-r33 is top-r32's scripts with lane-r10's views. The trunk and H-tree are the same cells at the same places
with wires of the same lengths and layers, yet the lane pins came 31 ps earlier. The difference is in the
capacitance of the signal wires around the trunk. On the step from ``clk_trunk_3`` to ``clk_trunk_4`` the
extracted net has the same resistance in both runs (1,549 ohm) but 15.8 fF in top-r32 (7.5 fF coupling) and 12.5
fF in top-r33 (5.3 fF coupling), and each 117 um step took 42 ps and 36 ps. The lane views changed the top's
timing-driven placement and so its routing, and the top's balance, which pads every subtree up to the latest,
followed with a target of 652.7 ps instead of 675.7 ps. We did not design this gain in, and a later change to the
top's routing can take some of it back.

With one clock buffer each, the nine top SRAMs of top-r33 saw the clock from 513.8 ps while the latest lane SRAM
saw it at 636.6 ps. The routed clock check, which counts SRAM pins in the skew across the block, read 122.7 ps
against 120 ps. In top-r34 a BUFx4f pad goes ahead of each top SRAM's buffer, and the skew with the SRAM pins is
110.4 ps. In top-r37 the inputs of the top SRAMs keep at least 19.3 ps of hold at FF (23.3 ps in top-r33) and
their read paths at least 70.6 ps of setup at SS.

Port paths after the ECO
========================

The ECO repairs the port paths to 6 ps of hold in its own timing and then routes the nets of every changed cell
again. In top-r34 that rerouting of 1,680 nets left sign-off at +1.0 ps of hold on ``res_ready`` and +0.9 ps of
setup. The ECO now runs a second pass on the first pass's database and its own extraction (top-r35).

A whole sign-off run of top-r35 (``make signoff`` on commit 0a9a028, stopped once the top had failed) then failed
in the electrical group, which the runs above had not included: 34 SE pins of the band buffer's queue saw 332.9 ps
of slew against 320 ps. In func ``scan_en`` is a constant, so the repair before global route sees no slew on its
tree and had sized the BUFx12f that drives those pins down to a BUFx2. The 162 buffers of the tree are held from
global route on (top-r36), and the worst slew is 166.5 ps.

Top-r36 left one port path under 5 ps, the shift hold at FF from ``scan_in[0]`` to lane 0's ``scan_in[0]`` (+1.5
ps). The top's ``scan_in[31:0]`` pass straight to the lanes, and the ECO times func alone, so that hold is never
repaired and moves with the tree (+8.1 ps in top-r33). Two held BUFx2 at each lane's ``scan_in`` pin add about 19
ps at FF against more than 4 ns of setup (top-r37).

============================================ ============ ============ ============ ============ ============
Figure                                       top-r32      top-r33      top-r35      top-r36      top-r37
============================================ ============ ============ ============ ============ ============
flow's final report, setup SS                +2.9         +3.5         +3.3         +5.8         +8.2
flow's final report, hold FF                 +1.4         +6.0         +4.9         +6.2         +5.0
sign-off, setup SS                           +4.7         +4.0         +2.9         +5.3         +8.1
sign-off, hold FF, func                      +5.0         +6.0         +5.0         +6.8         +6.6
sign-off, hold FF, shift                     +11.2        +8.1         +2.5         +1.5         +11.2
sign-off, worst slew SS                      pass         n/r          332.9        166.5        170.8
insertion to flops, SS (flat timing)         679.4        627.2        621.8        n/r          618.1
insertion to SRAM pins, SS (flat timing)     666.5        636.6        631.2        n/r          627.5
lane pins, SS (flat timing)                  458.0-470.2  427.0-437.9  422.1-433.0  n/r          418.6-428.9
skew with SRAM pins, SS (flat timing)        103.1        122.8        110.5        n/r          111.3
capture skew SS, flat timing                 34.3         16.7         16.7         n/r          16.7
capture skew SS, routed check                48.8         31.9         31.9         n/r          31.9
============================================ ============ ============ ============ ============ ============

All figures are in ps. Top-r32 is with lane-r9 and the later runs with lane-r10. Top-r34 (the SRAM pad with one
ECO pass) read +0.9 and +1.0 ps in sign-off and is left out. The sign-off figures of top-r32 are those of its
release run, the slew of top-r35 is from its stopped whole run, and the others come from ``signoff run
signoff/tpf_top.toml --only slack`` (with ``electrical`` from top-r36 on) on the working build. The worst setup
path of top-r37 in sign-off is ``band_index[0]`` to ``take_band[0]``, and the worst hold paths are ``res_ready``
to ``queue_count[2]`` in func and ``scan_in[32]`` to a relay register in shift. The top SRAMs count in the skew
across the block as estimates, since their models are abstract. The routed clock check of top-r37 and the whole
sign-off runs are in ``release_1.1.rst``.
