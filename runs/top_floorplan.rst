=======================================
Top floorplan: channels and relay reach
=======================================

The top's floorplan check failed on two rows in top-r10: channels of 12.37 um against 12 um, and relay
registers up to 53.8 um from their lane pins against 20 um. top-r12 passes both on the routed, repaired top,
and top-r11, top-r13 and top-r14 are the steps beside it. All of them use lane-r5's abstract and views, and
the RTL is that of the freeze. top-r12 is top-r11's routed database through the new ECO, and a run of 1d3c37e
from the clock tree on, over top-r11's placement, gave the same figures to the tenth of a picosecond.

Channels
========

The lane pitch is rounded to the 0.432 um grid on which the lanes' M5 pin tracks and sites meet the top's.
Rounded up it gives 12.37 um channels. Rounded down (11.93 um, top-r7) the top's clock subtrees had balanced
about 50 ps later. We repeated that layout to the clock tree on 8431e49 and compared its taps with top-r10's.
Every lane and pair tap behaved the same, but one tap was new::

   top-r10      clk_gate_tap_2        1047 sinks  tap input 358.3 ps  mean 599.3 ps
   rounded down clk_gate_tap_2         780 sinks  tap input 460.6 ps  mean 669.5 ps (padded)
   rounded down clk_gate_tap_1         267 sinks  tap input 356.5 ps  mean 654.0 ps (no pads)

Clock gates join the gate tap of the nearest lane pair. The ring bridge's commit gate sits within 8 um of the
line halfway between pairs 1 and 2, which is the die's centre line. At the larger pitch it lay east of the
line (x 625.1) and shared pair 2's tap, at the smaller one west of it (x 609.8) and got a tap of its own at
pair 1, 144 um away. Its 267 registers spread over 184 um, and the tree builder gives them five levels (155 to
186 ps behind the gate, against 60 to 80 ps for every other gate). Alone on its tap it set the balance
target (663.8 ps in round 0), and every other subtree was padded up to it. At the larger pitch the same
registers hid 60 ps behind pair 2's mean, and they were the latest flops of flat timing (646.2 ps on
``u_ring_bridge.commit_data[212]``).

The pitch is now rounded down, and a clock gate whose registers spread over more than 150 um hangs on a tap of
its own from the trunk's end at the centre of the H-tree, early enough that the balance pads it::

   top-r11  core_clk balance round 0: subtrees 424.6 to 607.5 ps against 607.5 ps, 50 pads
   top-r11  core_clk balance round 2: subtrees 608.1 to 624.0 ps against 607.5 ps, 0 pads

Relay registers
===============

The relay fences were one band 16 um deep under the whole pin row of a lane, so a skid register could stand
half the row away from ``pix_valid``. The check counts every register that a lane output reaches through any
logic, and the register behind each lane input. ``pix_valid`` enables all 48 skid registers of the first
relay stage, so the skid register of ``pix_data[0]`` must stand within 20 um of two pins 26.4 um apart, which
leaves about 6 um of depth under the pins.

The fences are gone. Before the first global placement, each of those registers (100 a lane) is fixed at the
free site nearest the middle of its pins that keeps within 19 um of every one of them, the most constrained
first (``flow/tpf_top/relay_registers.tcl``). The placed top then reads 14.9 um at worst.

Hold on res_ready
=================

top-r11 closed setup but left -12.6 ps of hold at FF from ``res_ready`` to ``u_band_buffer.res_last``. The port
reaches that register through two arcs into one AO33, a short one that sets hold and a long one that sets
setup (9.5 ps at SS). The tree's repair had buffered the D pin, and the ECO found no room there. In top-r10 the
same repair had put its buffers on the short arc. The ECO now puts held buffers on the input pin nearest the
register whose setup slack pays for them, ahead of its own repair (``flow/tpf_top/eco_port_hold.tcl``)::

   port hold: 2 held buffers ahead of _25749_/A2 for u_band_buffer.res_last$_SDFFE_PP0P_/D (-12.1 ps)

Tree row
========

In top-r12 the lane pins see ``core_clk`` about 40 ps later in flat timing than in top-r10 (433 to 444 ps
against 394 to 401 ps at SS). The trunk and H-tree nets keep their lengths within a few percent, but their
coupling doubled (``clk_h0_0`` 12.7 fF against 4.6 fF, ``clk_trunk_2`` 15.6 against 8.3 fF). The placement now
strings the later relay stages along the top of the strip (y 100 to 108 um, where top-r10 spread them from 85
to 108 um), and their buses run on M6 beside the tree at 6 um under the pins. top-r13 moved the tree's row to
16 um under the pins. Its balance target came out at 641.9 ps and the ECO left -28.0 ps of setup in its own
timing, so the row stayed at 6 um. The run was stopped there, without its final report.

The router writes the tree's double-width rule on M6 and M7 as taper at the least width and without its
spacing, so the routed tree has neither the width nor the spacing that the estimates during the tree step
assume. top-r14 kept the double spacing and dropped the double width. The estimates then priced the tree at
its routed width, the balance target rose to 687.4 ps, and the run was stopped after the tree. The rule stays
as it was, and the 40 ps are open.

Figures
=======

Floorplan check on the placed top (``make -f scripts/checks.mk check-floorplan-top``) and the flow's final
report after the ECO. Flat timing is ``make -f scripts/flat_timing.mk flat-timing`` with lane-r5.

============================================== ========= ========= ========= ========= ======
Figure                                         top-r10   top-r11   top-r12   top-r13   Limit
============================================== ========= ========= ========= ========= ======
Channels (um)                                  12.37     11.93     11.93     11.93     12
Pins with a register beyond 20 um              377       0         0         n/r       0
Farthest register from its pin (um)            53.8      14.9      14.9      n/r       20
Setup WNS at SS, final report (ps)             -0.5      +1.7      +1.8      -28.0     0
Hold WNS at FF, final report (ps)              +8.0      -12.6     +6.1      n/r       0
Overflow, gcell edges                          3         2         2         n/r       n/a
Router violations                              0         0         0         n/r       0
Flat core_clk insertion, flops, SS (ps)        646.2     n/r       631.9     n/r       650
Flat core_clk skew, flops, SS (ps)             91.0      n/r       47.7      n/r       120
Flat setup WNS, func, SS (ps)                  0.0       n/r       -3.0      n/r       0
Flat hold WNS, func, FF (ps)                   +4.4      n/r       +10.2     n/r       0
============================================== ========= ========= ========= ========= ======

Open: flat timing in func misses setup at SS by 3.0 ps on nine paths from ``res_ready`` into
``u_band_buffer.res_data``. Flat timing takes the port budgets from the mean arrival over every flop of the
block, which the lanes dominate, and the later lane pins moved that mean later than the top's result
registers. The flow's own report, whose mean is that of the top's registers, passes. No sign-off run was made
on the new layout.
