===================================================
Top output queue beside the result registers (r16)
===================================================

Run top-r15 was the top of top-r12 rebuilt against the views of lane-r6, whose boundary registers are now
fenced at their pins. Nothing in the top's scripts changed, but setup at SS fell from +1.8 ps to -77.6 ps on 756
endpoints, all of them result registers behind ``res_ready``:

::

   -82.3  core_clk  res_ready > u_band_buffer.res_data[19]$_DFFE_PP_/D   (flat timing, SS func)

     input202        BUFx6f    604.9  23.8
     _16874_         OR2x6     632.0  23.5    load = ~res_valid | res_ready
     rebuffer3979    BUFx12f   703.6  10.3    fanout 39
     _16959_         OA332x1   699.4  16.2    queue read mux with load folded in
     load_slew15468  BUFx3     699.1   2.4
     load_slew15255  BUFx2     630.8  22.4
     _16961_         AO21x1    624.8  23.2
     res_data[19]    SDFHx1    627.9   3.2    in the port fence

Synthesis folds the load enable of the result register into the four-entry queue's read mux, so ``res_ready``
reaches every bit of the mux. The queue registers stood between the band buffer SRAMs' pin edges, about 70 um
east of the port fence, and ``res_ready`` ran out to them and back through two slew repeaters, 338 ps of data
path against the port's 300 ps budget. In top-r12 the same path had met by 1.8 ps, and it moves with any change
of the views, so it had to be fixed in the floorplan.

The port fence now also holds the registers that reach the result registers' D pins through at most four gates
(flow/tpf_top/port_fences.tcl): the 256 queue entries, the two read pointers, the 64 result registers and
``res_valid``, 323 in all. The wire that remains long runs from the SRAMs to the queue's write side, which starts
at a register and has the whole cycle.

=============================================== ============ ============
Figure                                          top-r15      top-r16
=============================================== ============ ============
Setup at SS, final report after the ECO (ps)    -77.6        +4.3
Hold at FF, final report (ps)                   +13.1        +5.1
Flat setup at SS, func (ps)                     -82.3        0.0
Flat hold at FF, func (ps)                      +9.7         +4.5
core_clk insertion at SS, flat (ps)             589.1        640.2
Lane core_clk pins at SS, flat (ps)             399 to 406   435 to 446
Global route overflow (gcell edges)             69           1
Router violations                               0            0
=============================================== ============ ============

Flat timing of top-r16 with lane-r6 passes every session and figure (``flat_timing_top-r16.txt``), and the
top's floorplan, routing, flow-end checks pass. The lanes' ``core_clk`` pins see the clock 435 to 446 ps after
the port at SS, over the specification's budget of 420 ps for that part of the tree, as in top-r12; the
insertion to every flop (640.2 ps) and the skew (42.7 ps) stay within their caps. Hold at FF in the final
report is 5.1 ps, under the flow's 15 ps repair margin but positive.

Scan order at the ECO (top-r22)
===============================

The first whole sign-off run of top-r16 failed the crossings check, and was then stopped by the machine running
out of memory at 12 cores:

::

   fail synchroniser/u_ring_bridge.snapshot_acknowledge: ... stage 1 of 2 (u_ring_node.u_sync.stage1[1]) must
   feed one flip-flop of its own clock and nothing else, and feeds scan_lockup_3_0, u_ring_node.u_sync.stage2[1]

The stitch keeps a synchronizer's first stage off the end of a chain, but here it was the last flop of the
ring_clk segment of chain 35, where the lockup latch into the core_clk segment takes it on D. The placement of
top-r16 ordered the segment differently from earlier runs. The ECO now swaps such a first stage with the flop
ahead of it (flow/tpf_top/eco_scan_order.tcl), here its own second stage, and routes the three nets again.
top-r22 is top-r16 with that ECO: crossings pass, the final report reads +4.3 ps of setup at SS and +5.4 ps of
hold at FF, and flat timing is unchanged (``flat_timing_top-r22.txt``).
