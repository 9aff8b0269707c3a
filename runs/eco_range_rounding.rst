=====================================================
Range rounding: a functional ECO on top-r41 (top-e1)
=====================================================

Release 1.2's range is bits [31:8] of d x ``SCALE``, so it truncates and reads half a unit low on average. From
release 1.3 it is rounded to nearest with halves up, (d x ``SCALE`` + 128) >> 8. The change is made as an ECO on
the routed top of release 1.2 (run top-r41 with lane-r10): the lanes stay as released, and the top keeps its
placement, pins, outline, power grid and clock tree. Release 1.2's RTL and scripts are unchanged, so ``make``
still rebuilds lane-r10 and top-r41.

The change
==========

Adding 128 before the shift carries into bit 8 exactly when bit 7 of the product is set, and bit 7 comes from
the low partial product alone, whose low byte the released RTL leaves unread. The RTL patch
(``eco/range_rounding/rtl.patch``) adds that bit, ``low_low[7]``, as the one new register of the multiplier's
first stage and adds it into the second stage's sum as a carry. Every register of the release keeps its name,
and the range unit keeps its three cycles. The reference model and the top bench (``bench.patch``) round as
well, and a new directed test, ``range_rounding``, drives the six cases of the specification through the top.

Synthesis of the patched RTL against the released one (``make difference-range-rounding``, run before the
goals were written, from the syntheses of commit fc7f9ff)::

    registers: 1 added ['u_range.u_multiplier.low_low[7]$_DFF_P_'], 0 removed, 24 changed
    gates in the fan-in of new and changed registers: 241 new netlist, 123 old
    cells added: 143 (142 gates, 1 registers)
    cells removed: 32
    nets to route: 322 (nets of added and removed gates, data nets of changed registers, clock, scan and ...)

The goals of ``signoff/tpf_top_range_rounding.toml`` follow from it: at most 286 cells added (twice the
estimate), 32 removed and 644 nets rerouted. The bound on rerouted nets was set at twice the estimate after the
trial runs below had shown 463, because the router also lays again the wires of neighbours that the new cells
displace, which a netlist difference can't see.

The netlist patch
=================

No tool here computes a functional patch, so ``scripts/eco_patch.py`` writes it from the released routed
netlist and the patched synthesis, and simulates the result against the synthesis before writing anything
(8,192 patterns, half of them with long runs of ones at the bottom of the old sum). ``make
patch-range-rounding`` writes it again at every build and compares it with the committed
``eco/range_rounding/patch.tcl``.

- The new register's fan-in is synthesis's, less every gate whose function the released netlist already has:
  of the 116 gates that synthesis gave bit 7, seven are new, and three more invert released nets.
- The 24 bits of ``product_high`` become the old sum plus the new bit. Each bit i is the old sum XORed with the
  new bit ANDed with the propagate signals of the bits below it, so the old adder stays and the XOR sits behind
  the old sum. The propagate of each bit is the released net of fewest gates that serves (for bits 17 to 22, the
  ``high_high`` registers themselves; for bit 15 an XOR of two nets). The ANDs are grouped four a bit, so a
  propagate is three gates from the last XOR.

The patch has 72 cells: the scan flop, ten cells of bit 7's fan-in (seven gates and three inverters), and 61 of
the incrementer (an inverter of the new register's output, six inverters and two XORs that make propagates,
28 AND gates and the 24 XORs), the incrementer in SLVT.

The layout stage
================

``eco/range_rounding/layout.tcl`` runs on top-r41's final database. It applies the patch, places each new cell
in free sites, connects the new register to the clock leaf net of its nearest neighbour in the multiplier and
threads it into that neighbour's scan chain, routes the 134 nets whose pins changed incrementally, fills the
gaps, and writes the variant ``range_rounding``, whose final report, GDS and extraction the flow then makes.

The multiplier itself has no free site, so the filler cells in a window 15 um beyond the new cells' targets are
lifted, and each new cell takes the run of freed sites where its wires to the cells it connects to are
shortest. The register's drivers go first, then three rounds place the rest again against where their
neighbours now stand. The fillers that no new cell overlaps come back with their names and places, 98 gave
way, and 87 new ones fill the gaps. The register joined ``clknet_leaf_4_clk_tap_45051`` and the chain ahead of
``u_range.u_multiplier.high_low[9]``. The multiplier's registers have no clock gate, so the leaf net is all that
the new register shares with its neighbours. ``make report-range-rounding`` then times the released and the ECO's
top in both modes at SS and FF from their own extractions. The stage needed no timing repair, since the last
trial met every check in that timing and in sign-off's, so the script holds none; a miss would show in both.

Trials
======

Each trial ran the whole stage on the working build and timed the result with ``make report-range-rounding``
(the flow's own extraction, setup at SS in func).

=========================================================== ========== =============================================
Trial                                                       Setup (ps) Worst path and cause
=========================================================== ========== =============================================
Legalizer in a 4 um window, group carries in a chain, LVT   -109.0     ``product_high[23]``: its XOR 56 um away,
                                                                       where the legalizer found free sites
Own placement by distance to the targets, 4 um window       none       no freed run as wide as the scan flop
The same, 15 um window                                      -120.8     seven gates of group carries, LVT, 25 um
                                                                       wires
Group carries in one gate each, SLVT                        -29.3      ``product_high[16]``: its XOR 28 um from the
                                                                       flop
Placement by wire length to the connected cells             -84.8      AND gates of one fin driving 50 um wires
Two-fin AND gates, three rounds of placement (top-e1)       +7.2       ``band_index[2]``, a port path, as released
=========================================================== ========== =============================================

Figures
=======

Sign-off's timing of top-e1 (``signoff run --only`` on the groups of timing, layout, equivalence and frozen
figures, on the working build at commit 52a1c9f) against release 1.2's whole run of top-r41, in ns. The whole
run of release 1.3 (``release_1.3.rst``) gave the same figures on the same layout.

================ =========== =========== =========== =========== ============================================
Mode and corner  Setup r41   Setup e1    Hold r41    Hold e1     Worst path after the ECO
================ =========== =========== =========== =========== ============================================
func SS          0.00687     0.006712    0.035982    0.036004    setup: band_index[2] to take_band[2]
func FF          0.14132     0.14151     0.006724    0.006871    hold: res_ready to res_data[52]
shift SS         4.3055      4.3054      0.035982    0.036004    setup: scan_in[28] to u_lane7/scan_in[0]
shift FF         4.8129      4.8129      0.013244    0.013244    hold: even_word[5] to hold_result[7]/SI
================ =========== =========== =========== =========== ============================================

The report lines, release 1.2's whole run of top-r41 first and release 1.3's of top-e1 second::

    slack setup/func/SS: 0.00687 ns (at least 0), band_index[2] to u_band_control.take_band[2]$_DFF_P_/D [pass]
    slack hold/func/SS: 0.035982 ns (at least 0), u_band_buffer.g_queue[2].entry[14]$_DFF_P_/QN to u_band_buffer.g_queue[3].entry[10]$_DFF_P_/SI [pass]
    slack setup/func/FF: 0.14132 ns (at least 0), band_index[3] to u_band_control.take_band[3]$_DFF_P_/D [pass]
    slack hold/func/FF: 0.006724 ns (at least 0), res_ready to u_band_buffer.res_data[52]$_DFFE_PP_/D [pass]
    slack setup/shift/SS: 4.3055 ns (at least 0), scan_in[28] to u_lane7/scan_in[0] [pass]
    slack hold/shift/SS: 0.035982 ns (at least 0), u_band_buffer.g_queue[2].entry[14]$_DFF_P_/QN to u_band_buffer.g_queue[3].entry[10]$_DFF_P_/SI [pass]
    slack setup/shift/FF: 4.8129 ns (at least 0), scan_in[28] to u_lane7/scan_in[0] [pass]
    slack hold/shift/FF: 0.013244 ns (at least 0), u_pairing.even_word[5]$_DFF_P_/QN to u_pairing.g_lane[6].hold_result[7]$_DFF_P_/SI [pass]

    slack setup/func/SS: 0.006712 ns (at least 0), band_index[2] to u_band_control.take_band[2]$_DFF_P_/D [pass]
    slack hold/func/SS: 0.036004 ns (at least 0), u_band_buffer.g_queue[2].entry[14]$_DFF_P_/QN to u_band_buffer.g_queue[3].entry[10]$_DFF_P_/SI [pass]
    slack setup/func/FF: 0.14151 ns (at least 0), band_index[3] to u_band_control.take_band[3]$_DFF_P_/D [pass]
    slack hold/func/FF: 0.006871 ns (at least 0), res_ready to u_band_buffer.res_data[52]$_DFFE_PP_/D [pass]
    slack setup/shift/SS: 4.3054 ns (at least 0), scan_in[28] to u_lane7/scan_in[0] [pass]
    slack hold/shift/SS: 0.036004 ns (at least 0), u_band_buffer.g_queue[2].entry[14]$_DFF_P_/QN to u_band_buffer.g_queue[3].entry[10]$_DFF_P_/SI [pass]
    slack setup/shift/FF: 4.8129 ns (at least 0), scan_in[28] to u_lane7/scan_in[0] [pass]
    slack hold/shift/FF: 0.013244 ns (at least 0), u_pairing.even_word[5]$_DFF_P_/QN to u_pairing.g_lane[6].hold_result[7]$_DFF_P_/SI [pass]

The port paths keep at least 5 ps (band_index[2] at 6.7 ps). The multiplier's worst setup after the ECO is
7.8 ps in the flow's timing (``product_high[23]``), against 40.2 ps before.

Frozen figures from the same run: 72 cells added, 0 removed, resized or moved, and 463 nets rerouted, within the
goals. Every kept item held (ports, pins, pin order, outline, placement, clock tree with the new register
excepted, M8, M9 and V8). The 98 filler cells that gave way are named in the ECO's log and not under the
table's ``except``: the check counts no filler cell as a change, and a name under ``except`` that matches no
change fails it, as a trial run with one filler listed showed. ``equiv`` proved the ECO's netlist equal to the patched RTL's synthesis, and ``rtl``
compared it with the patched RTL. Cell area went from 3,938.4 to 3,947.2 um2 and wire from 541,657 to
543,369 um, and IR drop (1.26%) and power (494.6 mW) stayed as released.

The bench
=========

On the patched RTL all ten runs pass. On release 1.2's RTL with the patched bench, ``range_rounding`` fails on
the three cases that rounding changes, as it must::

    BENCH FAIL at 5933.730 ns: range case d 1 SCALE 0x0180, lane 0 pixel 1, SCALE 0x0180: table gives 0x2, got 0x1
    BENCH FAIL at 5933.730 ns: range case d 3 SCALE 0x0180 (a half), lane 1 pixel 23, SCALE 0x0180: table gives 0x5, got 0x4
    BENCH FAIL at 8693.850 ns: range case d 1 SCALE 0x0081, lane 3 pixel 63, SCALE 0x0081: table gives 0x1, got 0x0
    BENCH FAIL: 22 errors in test range_rounding

and ``workload``, ``ring_reset`` and ``registers`` fail on their first rounded zone (for example
``expected range 5256 ... got range 5255``). That run used a scratch copy of the released RTL with only
``bench.patch`` applied and a scratch configuration pointing at it, neither of which is kept.

Weaknesses
==========

- The empty check can't fail at the top: a lane sends peak 0 for an empty pixel, so d is at most 0 and the range
  is 0 whether or not the range unit's empty term works. Only a bench of the range unit alone could catch it.
- The workload runs at one ``SCALE`` (0x01B3), since a change between back-to-back bands would race the results
  still in the pipeline.
- The propagate nets were chosen on simulated patterns; their correctness rests on ``equiv``'s proof of the
  whole netlist, which passed.
- The new cells sit up to 30 um from the multiplier, since it has no free site. The multiplier's setup margin
  fell from 40.2 to 7.8 ps.
