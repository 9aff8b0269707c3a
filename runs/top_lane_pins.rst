=======================================================
Lane core_clk pins: the H-tree's imbalance (r38 to r41)
=======================================================

The specification gives the top's part of the ``core_clk`` tree 420 ps at SS, from the port to each lane's
``core_clk`` pin. In top-r37 with lane-r10 the routed clock check read the pins of lanes 0 to 5 at 421.3 to
429.2 ps and those of lanes 6 and 7 at 419.9 and 418.9 ps. The H-tree gives every lane pin the same wire
distance from its root, and lane 7 is the farthest from the port, so the excess of lanes 0 to 5 is imbalance
inside the H-tree, not distance. The three attempts before this one (``top_clock_rule.rst``,
``top_clock_spacing.rst``, ``top_port_timing.rst``) worked on the trunk's rule and steps, which move every lane
alike.

Where the difference arises
===========================

``scripts/htree_arrivals.tcl`` times the flat block in OpenSTA with sign-off's SPEF of the top
(from its whole run on top-r37) and the lane's own SPEF under each lane, at SS
without derates, and prints the arrival at each trunk and H-tree cell. ``scripts/spef_nets.py`` gives each
tree net's wire capacitance, its coupling and its coupling partners from the same SPEF. Figures in ps and fF:

================================ ============= ============= ===========================================
Level (cell input)               West          East          West less east
================================ ============= ============= ===========================================
centre buffers ``clk_h0``        242.7         242.8         -0.1
arm repeaters ``clk_arm``        288.1         286.8         +1.3
pair buffers ``clk_h1``          338.4, 338.3  333.9, 333.9  +4.5
lane buffers ``clk_h2`` (pairs)  388.9, 391.3  384.4, 383.5  +4.5 (pair 0 to 3), pair 1 +2.4 over pair 0
lane buffers' outputs            416.1 to      410.5 to      +5.6 to +8.8
                                 419.3         412.1
================================ ============= ============= ===========================================

The centre buffers see the clock together, and the west half falls behind on the two arms below them. The
wires are alike in length and resistance (the west arm's nets 2,011 and 2,125 ohm, the east's 2,006 and
2,056 ohm), but the west ones carry more capacitance, and the difference is coupling to the trunk:

============================= ========== ========== =========================================================
Net                           Wire (fF)  Coupling   Largest coupling partners
============================= ========== ========== =========================================================
``clk_h0`` west               18.00      4.70       trunk step 5: 3.58
``clk_h0`` east               16.51      2.44       the lane 4 buffer's net: 2.37
``clk_arm`` west              17.85      3.26       lane 2's: 1.29, a signal: 0.94, trunk step 4: 0.93
``clk_arm`` east              16.53      4.65       pair 2's: 2.68, lane 5's: 1.94
``clk_h1`` pair 1 (west)      17.36      3.15       trunk step 4: 2.58
``clk_h2`` lane 0, lane 1     9.93, 8.93 2.37, 1.67 trunk steps 1 and 2: 1.82 + 0.51, 1.32
============================= ========== ========== =========================================================

The trunk came north from the port at the southwest corner to the H-tree's row and then ran east along that row
to the centre, so every west arm ran beside it on M6, two spacings away. The east arms couple to one another
instead, at about the same amounts, so they are not free of it either. The trunk's own steps carried up to
5.7 fF of coupling (step 4, to four H-tree nets). Pair 1 carries one more load than pair 0, the input of its
clock gates' tap (2.34 fF), which puts lanes 2 and 3 about 2.4 ps after lanes 0 and 1; pair 2 has the small
pad ahead of its gate tap (1.0 fF) and lags pair 3 by 0.9 ps.

Runs
====

Each run took the placement of top-r37 and went through the tree, routing, the ECO and the final views, with
lane-r10's views; the routed clock check read the flow's extracted SPEF at SS.

=========== ========================================================== ============== ======= ========== =========
Run         Change                                                     Lane pins (SS) Spread  Insertion  Skew
=========== ========================================================== ============== ======= ========== =========
top-r37     (release 1.1)                                              418.9 to 429.2 10.3    627.7      111.2
top-r38     trunk on a row of its own, 10 um below the H-tree's        414.4 to 422.8 8.4     620.7      110.3
top-r39     top-r38 with four times the least spacing on M6 and M7     407.1 to 415.2 8.1     613.3      109.7
=========== ========================================================== ============== ======= ========== =========

Insertion is to any sink, with the SRAM pins, and skew is across the block with the SRAM pins, both at SS in ps
(the budgets: 420, 40, 650 and 120 ps).

Moving the trunk off the H-tree's row took 5.5 to 6.4 ps off lanes 0 to 3, 1.3 ps off lanes 4 and 5 and 4.2 to
4.5 ps off lanes 6 and 7, but lanes 2 to 4 still missed by 0.3 to 2.8 ps. The wider spacing took the tree's coupling down to 0 to 3.8 fF a
net (0.1 fF or less on the west arm and on four of the six trunk steps, in the flow's SPEF of top-r39, which
OpenROAD's extractor writes as it does sign-off's), and every lane pin another 7 to 10 ps sooner. In top-r39 the west half still lags the east by about 4 ps at the pair buffers: the west arm's wire has
2.4 fF more to ground than the east one's (19.0 against 16.7 fF), on a path of the same length, which this
round did not trace further. Pair 1 still lags pair 0 by 3.3 ps on its gate tap's load. Every lane pin is
within the budget with 4.8 ps or more to spare.

Port paths
==========

Sign-off's timing group on top-r39 read +4.7 ps of setup at SS on ``band_index[3]`` into
``u_band_control.take_band[3]``, under the 5 ps that every port path kept in release 1.1, and +24.2 ps of hold
at FF on the same path. The faster tree had moved the capture register's clock and the registers' mean arrival,
and the path carried a chain of eight hold buffers, three of them LVT, from the hold repair at the tree and at
global route, which works on estimated wires with 15 ps of margin.

- top-r40 raised the ECO's setup margin from 5 to 8 ps. Its first pass ended at +1.9 ps in its own timing,
  against +4.0 with 5 ps, and the final report read +3.3 ps (sign-off +2.8 ps). It was not kept.
- top-r41 adds a step after the ECO's repair (``flow/tpf_top/eco_port_setup.tcl``): each input port path under
  6 ps of setup gets the SLVT twin of one LVT buffer of its hold chain a round, on the same footprint, where the
  hold slack through that buffer stays 6 ps above the port hold margin. One buffer was swapped. Sign-off's
  timing group then read +6.9 ps of setup at SS (``band_index[2]``), +6.7 ps of hold at FF in ``func``
  (``res_ready``) and +13.2 ps in ``shift``; output paths +119.4 ps of setup and +62.5 ps of hold.

The tree of top-r41 is that of top-r39, and its routed clock check reads the same lane pins. The release run of
release 1.2 rebuilt top-r41 from a clean checkout, with the same final DEF (``release_1.2.rst``).
