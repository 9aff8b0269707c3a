=================================================
Top clock trunk rule and port hold (r17 to r21)
=================================================

Clock trunk rule
================

The specification asks for the trunk and H-tree on a double-width, double-spacing rule on M6 and M7, and
flow/tpf_top/clock_trunk.tcl creates it as ``-width {M6:M7 *2} -spacing {M6:M7 *2}``. The kit's table of widths
on M6 and M7 allows only 32, 160, 288, 416 and 544 nm, so the 64 nm of a double width is not legal, and the
160 nm step would need bar vias that the technology does not define. The detailed router then writes the whole
tree at the least width as taper and drops the rule's spacing with it (tools/logs/tpf_top_tree_rule.txt: 2715 um
as taper in top-r12). Every routed top so far, top-r16 included, has its tree at 32 nm without the extra spacing,
and the tree-stage estimates, which assume 64 nm, understate the tree's resistance by half.

A rule of double spacing at the least width is kept by the router (20 um as taper, at the pins). Runs on a side
branch, each against the views of lane-r6:

=========== ============================================================ ========= ========= ==============
Run         Change against top-r16's scripts                             Setup SS  Hold FF   Lane pins SS
=========== ============================================================ ========= ========= ==============
top-r17     spacing-only rule, without the output queue fence            -13.0     +7.3      412.0 to 420.1
top-r18     top-r17 with the gates ahead of the port registers fenced    -35.1     +2.0      n/r
top-r19     top-r17 with those gates moved beside their registers (ECO)  -100.7    n/a       n/r
top-r20     top-r17 with trunk steps of 170 um instead of 250 um         -9.0      +5.6      403.2 to 410.4
top-r21     top-r20 with the output queue fence of top-r16               -5.0      +1.3      n/r
=========== ============================================================ ========= ========= ==============

Setup and hold are the flow's final report after the ECO, lane pins are flat timing at SS (n/r where flat timing
was not run). With the rule kept, the lane pins come back within the specification's 420 ps budget, but none of
these runs closed setup, so the committed flow keeps the double-width request, and the tree is routed without
its rule. The lane pins of top-r16 see the clock 435 to 446 ps after the port at SS, over that budget, while the
insertion to every flop (640.2 ps) and the skew (42.7 ps) stay within their caps. This is open.

Port hold at sign-off
=====================

The whole sign-off run of top-r16 found hold at FF short by up to 2.8 ps on 17 endpoints, all behind the
``core_clk`` input ports ``band_index[3]``, ``band_start`` and ``res_ready``. The flow's own report at FF read
+5.1 ps on the same layout. Sign-off times each corner in a session of its own, and the reference pin that its
port budgets take at FF lies later than the one that the ECO's two-corner session picks, so the ECO saw these
paths above its 4 ps margin. The paths from ``res_ready`` into ``u_band_buffer.res_data`` also set setup, with
6.4 ps left at SS in sign-off.

ECO trials on the routed top-r16, judged by a sign-off run of the slack group alone:

======================================================================== ============== ==============
ECO change                                                               Setup SS       Hold FF
======================================================================== ============== ==============
none (top-r16)                                                           +6.4           -2.8
hold margin of 10 ps instead of 4 (flow report only, 1,212 buffers)      +3.7           -3.9
port minimum delays lowered within the ECO session (8 ps, or 25 and 12)  +6.4           -2.8
two held buffers on each band port, 8 ps more margin on res_ready        -8.0           +3.3
two held buffers on each band port alone                                 -0.3           -3.0
======================================================================== ============== ==============

The repair could not change the band ports' paths at all when their minimum delay was lowered (it ended at the
same -19.8 ps it started from), and on the ``res_ready`` paths the hold and setup windows are a few picoseconds
wide on one shared path, so delay added for hold at FF costs about 2.5 times as much setup at SS. top-r16 is kept
with the miss listed in signoff/pending.
