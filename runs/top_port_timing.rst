=========================================================
Port timing and the core_clk tree at sign-off's figures
=========================================================

Sign-off of top-r22 left hold at FF open by 2.8 ps on ``band_index[3]``, ``band_start`` and ``res_ready``, while
the flow's own reports read +5.4 ps. We found two causes in the flow, which are fixed, and one in the clock tree,
which is not. With the flow's figures right, the core_clk insertion turned out to have been read too early as
well.

Extraction
==========

The router's own extraction gave the top's clock trunk less capacitance than sign-off's extraction (30.75 against
34.07 fF on the net from ``clk_trunk_1`` to ``clk_trunk_2``), and the top's flops came out about 40 ps early at
both corners. OpenROAD's extractor run on the DEF, with the kit's via resistances, writes the same SPEF as
sign-off. The ECO now extracts its input that way, and the finish step replaces ``6_final.spef`` with it, so
the final reports, the lane's views and flat timing all use it (``tools/logs/tpf_top_extraction.txt``).

Port references
===============

Sign-off times one corner a session, and the port budgets count from the register nearest that corner's mean
clock arrival. The ECO's session with both corners took one register for both, 45 ps from the mean at SS or
33 ps at FF. ``port_reference`` (``flow/common/port_reference.tcl``) now gives the late budgets the slow
corner's register and the early ones the fast corner's, in the ECO and after the tree at both levels. On the
top-r22 layout, with sign-off's SPEF, the router's timer then read the port paths within 0.3 ps of sign-off:

=================================================== ============= =============== =========
Path                                                flow, before  flow, after     sign-off
=================================================== ============= =============== =========
hold FF, ``band_index[3]`` to ``take_band[3]``      +4.9          -2.8            -2.8
hold FF, ``res_ready`` to ``res_data[17]``          +5.3 (r. 39)  -1.4            -1.5
setup SS, ``res_ready`` to ``queue_count[2]``       +5.9          +3.9            +3.6
=================================================== ============= =============== =========

The first column is the router's extraction with one reference for both corners (its worst res_data endpoint
was bit 39).

Port registers against the mean
===============================

With the flow's figures right, the port paths still had no room (top-r23 to top-r25). The result and band
registers hung on the taps of the lanes' relays, about 100 um north, behind a tree of small buffers and M4 and
M5 wire. Against the mean of all registers they saw the clock 20 ps early at SS and 31 ps late at FF, because
that wire scales less with the corner than the pads and buffers in front of the relays. Every input port path
lost those 20 ps to setup at SS and 31 ps to hold at FF, and with 5% OCV on both the reference and the capture
clock, a path from ``band_start`` had 22.7 ps of setup and -6.8 ps of hold. Held buffers cost about 2.3 times
their FF delay at SS, so no buffer count closed both.

Three ways of moving them were tried, each from the tree stage. A tap of their own in the south, for the free
registers in the south half of the strip, on the lane's buffer (top-r27), gave every port path at least 6.1 ps of
hold at FF and 7.7 ps of setup at SS, and the outputs 25.5 and 33.6 ps, but its long arm held the pins of lanes 3
and 4 back by 20 ps and the insertion rose to 668.9 ps. On a lane-level buffer of its own (top-r28) the lane pins
came back, but the port registers then saw the clock early at SS and late at FF, and ``res_ready`` missed setup by
2.7 ps and ``band_index[2]`` hold by 2.6 ps. Padded with BUFx2 cells to 10 ps after the mean at SS (top-r29), so
that their delay would shrink more towards FF, the ports held +1.0 ps of setup and +0.6 ps of hold. The pads
come in steps of 15 to 22 ps, and the port registers' place against the mean moved by about as much between these
runs, so none of the three was kept, and the flow keeps the top's registers on the lanes' taps (top-r32).

The RTL change of this round (``res_ready`` and ``pix_ready`` as the last select in front of each register that
they steer) did not shorten the synthesized paths much, since synthesis folded the selects back into enables.

Trunk
=====

With sign-off's extraction, flat timing of top-r22 read 678.9 ps of insertion against the 650 ps cap, and the
lane pins at 474.7 to 481.6 ps, where the router's extraction had read 640.2 and 435 to 446 ps. Steps of 250 um
took 76 to 109 ps each at SS, mostly in the wire's RC. Steps of 125 um take 37 to 45 ps, and the trunk rule now
keeps the least width with double spacing, which is legal and kept by the router (top-r26: lane pins 452.4 to
464.8 ps, insertion 647.3 ps). Steps of 170 um put the pins at 457.8 to 468.6 ps (top-r31).

The moves of top-r30 and top-r31 did not hold. Each lane's tap on a lane-level buffer of its own loaded the
pair-level nets and made every lane pin later (463.7 to 475.7 ps, top-r30). The commit gate's tap beside the west
arm's repeater, which had helped on the side branch (top-s4), made the commit gate's registers the latest of the
block at 674.5 ps (top-r31). In top-r32, with the tap back at the trunk's end and the lanes of lane-r9, the
latest flop is still one of the commit gate's (679.4 ps), and the lanes' flops reach 658.5 ps, 8 ps more inside
the lane than with lane-r6's grid. The insertion cap is open on ``signoff/pending``.

Lane grid
=========

The lane's whole sign-off run on the new RTL (lane-r7) failed static drop on VSS at 1.05% against the lane's 1.0%,
at an SRAM's clock buffer at the end of the row beside the SRAM. Moving that buffer 3 um out (lane-r8) left a large
clock buffer in the middle at 1.20%. The 18 nm M2 rails carry each cell's current to the nearest M5 strap, up to
2.7 um away with straps every 5.4 um, so the M5 straps now stand every 2.7 um (M6 stays at 5.4 um). Sign-off's ir
group then read 0.34% on VDD and 0.51% on VSS (lane-r9).

ECO of the port paths
=====================

After the repair, the ECO adds a buffer on the input pin nearest the register, one a round, on every port path
under 6 ps of hold at FF, while that pin's setup at SS keeps a floor. Routing the new buffers then took up to 5.4
ps of that setup: with a floor of 5 ps the final report read -0.4 ps of setup (top-r31), with 8 ps it read -0.1 ps
of hold (top-r32's first ECO), and with 6 ps it reads +2.9 ps of setup and +1.4 ps of hold (top-r32). The port
paths of top-r32 therefore stay within 5 ps of their limits, which the aim of this round does not meet. The
window is set by where the port registers see the clock against the mean, as above, and the next step is a tree
whose port registers sit at the mean at both corners.

Runs
====

=========== ========================================================= ======== ======== ========== ===========
Run         Change                                                    Setup SS Hold FF  Insertion  Lane pins
=========== ========================================================= ======== ======== ========== ===========
top-r22     layout of the last round, sign-off's extraction            n/r      n/r      678.9      474.7-481.6
top-r23     RTL, extraction, port references, held buffers before      +5.2     -16.7    n/r        n/r
top-r24     top-r23 without held buffers                               +5.2     -10.6    n/r        n/r
top-r25     held buffers after the repair, one a round                 +4.3     -6.7     n/r        n/r
top-r26     trunk steps of 125 um, spacing-only rule                   +4.8     +1.9     647.3      452.4-464.8
top-r27     south taps on the lanes' buffers                           +5.6     +6.1     668.9      457.6-481.6
top-r28     south taps on lane-level buffers of their own              -2.7     -2.6     652.5      454.5-469.8
top-r29     top-r28, south taps padded with BUFx2 to the mean +10 ps   +1.0     +0.6     n/r        n/r
top-r30     lane-r9, lane taps on own buffers, gate tap moved          -1.3     +2.1     686.0      463.7-475.7
top-r31     lane taps back, gate tap moved, 170 um steps, floor 5 ps   -0.4     +3.7     674.5      457.8-468.6
top-r32     gate tap back, 125 um steps, floor 6 ps                    +2.9     +1.4     679.4      458.0-470.2
=========== ========================================================= ======== ======== ========== ===========

Setup and hold are the flow's final report (OpenROAD's extraction, one corner a session), insertion and lane pins
are flat timing at SS (derates off), n/r where it was not run. top-r26 to top-r29 use the lanes of lane-r7 and
lane-r8, top-r30 to top-r32 those of lane-r9. top-r30 is given after a second ECO with a setup floor of 3 ps,
whose first ECO had left -5.5 ps of hold.
