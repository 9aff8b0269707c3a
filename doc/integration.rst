=======================
TPF integration notes
=======================

TPF is delivered as one hard macro, ``tpf_top``, 1,230.5 x 252.7 um, which sits
on the logic die between the TDC die's bond field on its north side and the output
formatter and sensor sequencer on its south side. It contains its eight lanes, so
the chip sees only the top's ports. The block uses every metal layer up to M9
(signals up to M7, power on M8 and M9), and no chip wire may cross it. The ports
and registers are specified in the TPF interface specification.


Instantiation
=============

The macro has no parameters. Each lane's link ports connect to that lane's TDC
output, and the lane number is fixed by position (lane 0 at the west end, columns 0
to 19).

.. code-block:: verilog

   tpf_top u_tpf (
       .lane0_rx_clk   (tdc0_clk),
       .lane0_rx_data  (tdc0_data),
       .lane0_rx_valid (tdc0_valid),
       .lane0_rx_rst_n (tdc0_rst_n),
       // lanes 1 to 7 alike
       .core_clk       (pll_clk),
       .core_rst_n     (core_rst_n),
       .res_data       (depth_data),
       .res_valid      (depth_valid),
       .res_ready      (depth_ready),
       .band_start     (seq_band_start),
       .band_index     (seq_band_index),
       .band_ready     (seq_band_ready),
       .ring_clk       (reg_clk),
       .ring_rst_n     (reg_rst_n),
       .ring_in_data   (reg_chain_data[0]),
       .ring_in_frame  (reg_chain_frame[0]),
       .ring_out_data  (reg_chain_data[1]),
       .ring_out_frame (reg_chain_frame[1]),
       .scan_clk       (test_clk),
       .scan_mode      (test_mode),
       .scan_en        (test_shift),
       .scan_in        (test_chain_in[35:0]),
       .scan_out       (test_chain_out[35:0])
   );

.. csv-table::
   :header: "Edge", "Ports"

   "north", "``lane<N>_rx_*``, in eight groups, each centered above lane N"
   "south, west end", "``core_clk``, ``core_rst_n`` at the southwest corner"
   "south, center", "``res_*`` and, beside them, ``band_*``"
   "west", "``ring_*`` and ``scan_*``"

Every input must be driven by a cell no weaker than ``BUFx2_ASAP7_75t_R``, and
every output must see at most 10 fF, as the block's constraints assume.


Clocks
======

.. csv-table::
   :header: "Clock", "Source", "Frequency", "Requirement"
   :widths: 18, 22, 12, 48

   "``core_clk``", "chip PLL", "1.47 GHz", "enters at the southwest corner pin. Setup uncertainty 20 ps and hold 8 ps are budgeted inside the block."
   "``lane<N>_rx_clk``", "TDC die, forwarded with lane N's data", "800 MHz", "center-aligned with the data (see the TPF interface specification). May run at any lower frequency, and may stop only after the rising edge that follows the last word. Asynchronous to every other clock."
   "``ring_clk``", "chip controller", "100 MHz", "asynchronous to ``core_clk``, and may run at any lower frequency"
   "``scan_clk``", "tester", "100 MHz", "used in scan only"

``scan_mode`` selects ``scan_clk`` on every clock root through plain multiplexers,
so it may change only while ``core_clk``, every ``rx_clk``, ``ring_clk`` and
``scan_clk`` are quiet.


Port budgets
============

The budgets below are the block's own, in ``func`` unless stated. The link budget
is measured against the ``lane<N>_rx_clk`` pin, because that clock travels with the
data. Every other budget counts from a clock that arrives at the block's port
registers with this block's own mean insertion delay at that corner, not from the
clock pin. The block's insertion from the ``core_clk`` pin is close to a full
period, so a budget counted from the pin would be off by almost a cycle.

.. csv-table::
   :header: "Ports", "Clock", "Input delay", "Output delay", "Measured against"
   :widths: 26, 18, 18, 14, 24

   "``lane<N>_rx_data``, ``lane<N>_rx_valid``", "``lane<N>_rx_clk``, both edges", "0.220 ns min, 0.405 ns max", "", "the ``rx_clk`` pin"
   "``res_*``", "``core_clk``", "0.300 ns max, 0 min", "0.300 ns max, 0 min", "mean insertion at the port registers"
   "``band_*``", "``core_clk``", "0.340 ns max, 0 min", "0.340 ns max, 0 min", "mean insertion at the port registers"
   "``ring_*``", "``ring_clk``", "4.5 ns", "4.5 ns", "mean insertion at the port registers"
   "``scan_*`` (``shift``)", "``scan_clk``", "4.5 ns", "4.5 ns", "mean insertion at the port registers"

The 300 ps and 340 ps of the ``res_`` and ``band_`` paths are therefore the chip's
share of the period only if the chip's registers on those paths see the same clock
edge as the block's port registers. The rule for the output formatter and the
sensor sequencer is:

* their registers on the ``res_`` and ``band_`` paths must be clocked by a
  ``core_clk`` that arrives within this block's insertion range at the port
  registers (the minimum to the maximum in the table below) at the same corner,
* any phase difference d between their clock and this block's mean insertion is
  taken from their own share. A clock that arrives d early leaves d less of the
  300 or 340 ps on the paths out of the block and needs d more hold on the paths
  into it, and a clock that arrives d late does the reverse.

The range below is that of every register of the top's own logic, which holds the
port registers, measured without derates by the flat timing of the routed top with
its lanes (runs top-r50 and lane-r14, ``make -f scripts/flat_timing.mk flat-timing``).
The port registers themselves sit in a fence at the south edge and lie inside it.

.. csv-table::
   :header: "Corner", "Minimum (ps)", "Maximum (ps)", "Mean, port budgets (ps)"

   "SS, 0.63 V, 100 C", "581.9", "612.1", "600.1"
   "FF, 0.77 V", "406.6", "441.6", "429.8"

The mean is that of the top's 3,912 registers on ``core_clk`` (its nine SRAMs among
them), the set from which the block's own sign-off picks its port reference one corner
at a time. It was read without derates on the same layout, flat, by
``scripts/htree_arrivals.tcl``. In the block's sign-off of top-r50 the input port
paths keep at least 9.0 ps of hold at FF (``res_ready``) and 11.5 ps of hold in shift,
and every port path passes setup at SS, where the block's worst setup is 3.1 ps inside
the top. The project's flat timing of the same layout passes with 3.0 ps of setup at
SS and 6.6 ps of hold at FF in ``func``. A chip clock that arrives off the mean is
taken from the chip's own share.

``core_clk`` reaches every flop of the block between 581.5 and 612.1 ps after the pin
at SS and between 406.6 and 448.5 ps at FF, with 30.6 and 41.9 ps of skew, within the
specification's cap of 650 ps and skew of 120 ps. With the SRAM clock pins, whose
models are estimates, the routed clock check reads the latest sink at 612.4 ps at SS
and the skew at 70.1 ps. The lanes' ``core_clk`` pins see the clock 412.8 to 420.0 ps
after the block's pin at SS and 314.7 to 321.8 ps at FF, within the budget of 420 ps
at SS for the top's part of the tree, which the latest pin meets with under 0.05 ps to
spare.

Link capture
------------

Each lane captures its link in 26 flops at the ``rx_`` pins. The table gives, for
every lane, the latest ``rx_clk`` arrival at those flops, the worst capture setup and
hold slack, and the data-to-clock skew, from the same flat timing run (top-r50 with
lane-r14). The limits are 380 ps of insertion and 40 ps of skew. The skew here is
the larger of the spreads of the late and of the early data-to-clock offsets. The
project's routed clock check takes the latest late offset less the earliest early
one, which also counts the data path's rise and fall difference, and reads 28.9 to
30.6 ps at SS and 12.2 to 12.5 ps at FF (top-r50 with lane-r14).

.. csv-table::
   :header: "Lane", "Insertion SS", "Insertion FF", "Setup SS", "Setup FF", "Hold SS", "Hold FF", "Skew SS", "Skew FF"
   :widths: 10, 10, 10, 10, 10, 10, 10, 10, 10

   "0", "137.7", "86.0", "149.4", "181.6", "166.1", "181.1", "13.0", "7.8"
   "1", "137.7", "86.0", "149.4", "181.6", "166.2", "181.1", "13.0", "7.9"
   "2", "137.5", "85.9", "149.2", "181.5", "166.3", "181.2", "13.0", "7.8"
   "3", "146.3", "89.5", "151.3", "182.8", "161.3", "178.8", "13.8", "7.7"
   "4", "146.4", "89.5", "151.4", "182.8", "161.3", "178.8", "13.8", "7.6"
   "5", "146.4", "89.5", "151.4", "182.8", "161.2", "178.8", "13.8", "7.7"
   "6", "146.5", "89.5", "151.4", "182.8", "161.2", "178.8", "13.7", "7.7"
   "7", "146.7", "89.6", "151.6", "182.9", "161.0", "178.7", "13.7", "7.7"

All figures are in ps. The timing views of the block rest on the abstract SRAM
models, so every timing figure that passes through an SRAM is an estimate.


Supply
======

The block has one supply, ``VDD`` and ``VSS``, at 0.70 V typical (0.63 V at SS and
0.77 V at FF). It must be fed at bumps on its M9 mesh at a pitch of 50 um per rail
in both directions, with the ``VDD`` and ``VSS`` bumps interleaved. That gives about
24 x 5 = 120 bumps per rail over the block, and the block's IR-drop analysis feeds
the grid at exactly these points. The block keeps its static drop within 3% of the
supply from the bumps to every cell. Each lane takes 1.0% from its M6 supply pins
to its cells, and the top 2.0% from the bumps to its own cells and to the lanes' M6
supply pins, with every lane's own sign-off power drawn at those pins. The drop in
the package and bumps is the chip's.

The supply pins are ``VDD`` and ``VSS`` on M9 at the top (49 straps each in the
LEF) and on M6 at each lane. Power at TT on the sustained workload is 52.73 mW a lane
(lane-r14) and 498.9 mW for the block (top-r50), in the block's own sign-off runs,
with the 57 SRAMs counted at what their Liberty states, so both are estimates. Of
the 3% of static drop, each lane uses 0.34% on ``VDD`` and 0.34% on ``VSS`` of its
1.0%, and the top 1.24% on ``VDD`` and 1.28% on ``VSS`` of its 2.0%, which leaves the chip's package and bumps
the rest.


Register ring
=============

The ring joins the chip's register chain at ``ring_in`` and leaves it at
``ring_out``, 10 ring cycles later. The top is node 8 and the lanes are nodes 0 to
7. A frame is four bytes. For example, a read of ``TOP_ID`` is sent as 0x88, 0x00,
0x00, 0x00 and returns on ``ring_out`` as 0x88, 0x00, 0x54, 0x50. A write of 200
(0x00C8) to ``CAL_DATA[3]`` is 0x08, 0x13, 0x00, 0xC8.

Before the first band, the chip controller loads the block as follows:

1. Read ``TOP_ID`` and each ``LANE_ID`` to check the chain.
2. For each calibration word A from 0 to 1199, write ``CAL_DATA[0]`` to
   ``CAL_DATA[15]`` and then ``CAL_ADDR`` = A. That is 17 frames of 8 ring cycles
   per word, and 1,200 x 136 = 163,200 cycles or 1.63 ms for a frame's worth of
   offsets.
3. Write ``WINDOW`` in every lane and ``SCALE`` in the top.
4. Wait until the echo of the last write has left ``ring_out`` and 3 ring cycles
   more, by which time every write has taken effect.

W is usually set to the laser pulse width, as in "A dToF Ranging Sensor with Accurate
Photon Detector Measurements for LiDAR Applications", Section 3. For a 1 ns pulse,
W = 16 steps of 62.5 ps. ``SCALE`` converts steps to range units. One step is
62.5 ps of round trip, or 9.37 mm of range, so ``SCALE`` = 9.37 x 256 = 2399
(0x095F) gives the range in millimeters. A peak of 1014 steps with an offset of 200
then reads as 814 x 2399 / 256 = 7,628 mm, and the largest range, 614,000 mm, fits
the 24-bit field.

Calibration words may be rewritten at any time, during a band too, and each write
costs the result pipeline one core cycle. After a core reset, ``WINDOW`` and
``SCALE`` return to their defaults in the core and must be written again, while the
calibration words stay as they were. After a ring reset, the core keeps its values,
but a calibration word whose ``CAL_DATA`` was only partly written must be written
again from its first offset.


Band sequencing
===============

For each band of the frame, the sensor sequencer waits for ``band_ready``, then
sets ``band_start`` for one ``core_clk`` cycle with ``band_index`` (0 to 29). The
exposures of all lanes open six core cycles after the edge at which ``band_start`` is
taken, in the same cycle. The TDC die then sends the band's photons on each link and
ends each lane's exposure with a marker word. A word whose high half reaches the
``rx_`` pins 1.3 ns or more after that edge meets the open exposure (TPF interface
specification, Band control). Photons sent after the marker are dropped and counted,
and so can be photons sent earlier than that. A marker sent earlier can be ignored,
which leaves the lane's exposure open until a flush through ``CONTROL``.

The 1.3 ns is derived from the registers on both paths and from the clocks'
insertion. On its way to a lane's exposure flag, ``band_start`` passes six registers
(the top's take register, its send register, three start stages and the lane's
input register), so the flag rises at the sixth edge after the edge E at which
``band_start`` is taken. A word meets the open exposure if the lane's FIFO output
register takes it at E + 6 or later. The word enters the link FIFO at the ``rx_clk``
rising edge after its low half, 1.25 ns after the edge that samples its high half,
and its Gray write pointer reaches the two-flop synchronizer in the core within one
core cycle (a maximum delay of 680 ps in the lane's constraints). The synchronizer's
two flops and the output register then take it at three successive edges. The word
therefore meets the open exposure if the synchronizer catches the pointer at E + 4
or later, and the closed one if it catches it at E + 3 or earlier. With ideal clocks
the cut lies between 2 x 0.680 - 1.25 = 0.11 ns and 3 x 0.680 - 1.25 = 0.79 ns
after E.

In the layout, ``core_clk`` reaches the lanes' flops 581.5 to 607.1 ps after its pin
at SS and 426.5 to 448.5 ps at FF, and ``rx_clk`` reaches the capture flops 137.5 to
146.7 ps and 85.9 to 89.6 ps after its pin (flat timing of top-r50 with lane-r14).
We take the capture flops' figure for the write pointer, which sits on the same
tree. Counted at the pins, the cut then lies between 0.11 + 0.581 - 0.147 = 0.54 ns
and 0.79 + 0.607 - 0.138 = 1.26 ns after E at SS, and between 0.45 and 1.15 ns at
FF. The interface specification rounds these outward to 0 and 1.3 ns, which also
covers the synchronizer's setup and hold window. Note that E is counted at the
``core_clk`` pin, and the sequencer's registers see it about one mean insertion
later (see `Port budgets`_).

At a lane's own ports the lane samples ``band_start`` at E + 5, so with ideal clocks
the cut lies between 3 x 0.680 + 1.25 = 3.29 ns and 2 x 0.680 + 1.25 = 2.61 ns
before that edge. The lane's ``core_clk`` tree adds 168.9 to 187.4 ps at SS and
112.0 to 126.8 ps at FF from its pin. The run gives no ``rx_clk`` insertion from the
lane's own pin, so it is taken as anything from 0 to the top's figure. The cut then
lies between 3.27 and 2.42 ns before the lane's edge at SS and between 3.27 and
2.48 ns at FF, which the interface specification gives as 3.4 and 2.4 ns.

The band's 640 zones leave on ``res_`` in raster order once all of them have reached
the band buffer, and at one zone per cycle this takes at least 640 core cycles (435 ns).
``band_ready`` returns when every lane has sent its results and a band buffer half is
free, which can be before the previous band has left, so the next exposure can
start while the previous band streams. The block holds at most two bands, and
``band_ready`` stays low while both halves are in use, for example while
``res_ready`` is held low.

If a lane's marker is lost, that lane never finishes and ``band_ready`` stays low.
The controller can see this in the lane's ``STATUS`` (exposure still open) and close
the exposure by writing 1 to that lane's ``CONTROL``.


Reset sequencing
================

The three kinds of reset (``core_rst_n``, ``ring_rst_n`` and each
``lane<N>_rx_rst_n``) are independent, and each may be asserted at any time. A
short pulse is enough, because each level's synchronizer holds the reset for at
least two cycles of its clock, but the clock must run for the reset to complete. At
power-up all resets are asserted with the clocks running and may then be released in
any order.

After a release, the block's ports need a few cycles before they take transfers:

* the TDC die should send its first word from the third rising edge of
  ``lane<N>_rx_clk`` after the link and core resets are both high,
* the chip controller should start its first frame 4 or more ring cycles after
  ``ring_rst_n`` rises,
* the sensor sequencer waits for ``band_ready`` as always.

A link reset during an exposure closes that lane's exposure and flags its results
for the band, so a TDC restart costs one band of that lane but never hangs the
block. A core reset clears every count and every band in flight.


Scan
====

The block has 36 scan chains, four per lane and four in the top, on
``scan_in[35:0]`` and ``scan_out[35:0]``. Bits [4N+3:4N] belong to lane N and bits
[35:32] to the top. In shift, ``scan_mode`` and ``scan_en`` are 1 and ``scan_clk``
runs at up to 100 MHz. For capture, ``scan_en`` is 0 with ``scan_mode`` still 1.
``scan_en`` is also the test enable of every clock gate. The tester holds every
reset inactive (high) during scan. Each lane's four chains hold 2,734 or 2,735 flops
(10,939 in all), the top's chains 32 to 34 hold 1,065 flops each and chain 35 holds
1,062, with lockup latches where a chain changes clock (runs lane-r14 and top-r50,
``make -f scripts/checks.mk check-scan-lane check-scan-top``). The exact order comes
with the netlist. The spare flops described below are in no chain.


Spare cells
===========

From release 1.4 both levels carry groups of spare cells for fixes in the metal
layers alone: 35 groups in each lane and 37 in the top, 20 cells a group (an
inverter, a buffer, NAND2, NOR2, AO21, OA21, XOR2 and XNOR2 in LVT and again in
SLVT, two ``SDFHx1`` scan flops, and a tie-low and a tie-high cell of the group's
own). Every input is tied to the group's tie cells and every output is open. In a
lane the groups stand on an even grid over the logic, so every logic cell has a
complete group within 30 um. In the top they stand along the lanes' south edges,
round the SRAMs and in the result logic, and the farthest logic, in the link rows
above the lanes, is up to 240 um from a group. The specification (Spare cells)
gives the list and the grid.

The cells are named ``spare_gNN_KIND`` and their tie nets ``spare_gNN_tie_lo`` and
``spare_gNN_tie_hi``. The gates and tie cells are dont_touch in the databases, and
integration must keep them so: no flow may remove, resize or buffer them, or treat
their open outputs and tied inputs as dead logic to be swept. The spare flops are
not dont_touch, because the tree builder stops on such a register, but their clock,
data, scan enable and scan input are tied low, and they must stay out of every clock
tree and scan chain. An equivalence check that compares the hand-off netlist with
the RTL must allow registers that nothing reads.


Status
======

Release 1.6 is commit cbc3e9c, and the block is signed off. One ``make signoff`` from a
clean checkout of that commit, with the locked limits beside it, built the lane
(lane-r14) and the top (top-r50), gave SIGNOFF PASS at both levels, and every one of
the project's own checks passed, flat timing and the routed clock check among them.
``core_clk`` reaches the latest flop 612.1 ps after the pin at SS against a cap of
650 ps, and the lanes' pins 412.8 to 420.0 ps after it against the top's budget of
420 ps. The chip's clock to the formatter and sequencer must come within the port
registers' range above. Every timing figure through an SRAM, and the power, rests on
the kit's abstract SRAM models and is an estimate.

Release 1.6 has the ports, registers, formats and behaviour of release 1.5, and its
layouts differ only in the top's last ECO step: two hold buffers fewer on the
``res_ready`` paths and 17 of the top's registers in SLVT. A job of 16 timestamps
occupies its engine for 54 cycles whatever the traffic, and any core reset clears
the top's ``ring_overrun``. The hand-off views are written from the layouts of both
levels.


Hand-off views
==============

``make handoff`` writes the views of both levels from their routed databases into
``build/handoff``, each in a session of its own, one corner or mode a session, and
``make check-handoff`` checks them as integration would. None is committed.

.. csv-table::
   :header: "View", "Levels", "Contents"
   :widths: 18, 18, 64

   "GDS", "top, with the lanes merged, and lane", "the layout"
   "LEF", "top and lane", "abstract with the pins on the sides that the floorplan gives them, an obstruction over the whole outline on every metal layer, and the supply pins (M9 for the top, M6 for the lane)"
   "Liberty", "top and lane", "timing models at SS, TT and FF in ``func``, with setup and hold arcs on the inputs, clock-to-output arcs on the outputs, and the clock insertion as the clock pins' ``min_clock_tree_path`` and ``max_clock_tree_path``. Figures through SRAMs are estimates."
   "Netlist", "top and lane", "final Verilog with the scan chains stitched"
   "SPEF", "top and lane", "parasitics under each corner's name, from one extraction, since the kit has one set of rules"
   "SDC", "top and lane", "constraints for ``func`` and ``shift``, written out as plain SDC"

The scan ports carry no arcs, and there is no Liberty for ``shift``. Exceptions with
``-through`` are not part of the models. The checks compare LEF and GDS on outline
and pins, read each Liberty into OpenSTA with a netlist of one instance of the block,
and read each mode's SDC against the netlist and its parasitics with no unmatched
object. The per-lane capture table is under Port budgets above.
