==============================
TPF interface specification
==============================

TPF is seen at two levels. The chip instantiates the top, ``tpf_top``, and the top
instantiates the lane partition ``tpf_lane`` eight times. The lane is hardened and
verified on its own, so its ports are specified here as well. The design behind
the ports is described in the TPF specification, and the port timing budgets are
given in the TPF integration notes.

A transfer on a valid and ready pair (``pix_``, ``res_``) takes place on a clock
edge at which both are 1. While valid is 1 and ready is 0, valid and the data hold
their values. All signals are active high except the resets.


Top ports
=========

.. csv-table::
   :header: "Port", "Dir", "Width", "Clock", "Meaning"
   :widths: 26, 6, 6, 14, 48

   "``lane<N>_rx_clk``", "in", "1", "", "forwarded link clock of lane N (N = 0 to 7), 800 MHz"
   "``lane<N>_rx_data``", "in", "12", "``lane<N>_rx_clk``, both edges", "link data, see `Link`_"
   "``lane<N>_rx_valid``", "in", "1", "``lane<N>_rx_clk``, both edges", "valid of each half word"
   "``lane<N>_rx_rst_n``", "in", "1", "asynchronous", "link reset of lane N"
   "``core_clk``", "in", "1", "", "core clock, 1.47 GHz"
   "``core_rst_n``", "in", "1", "asynchronous", "core reset of the top and every lane"
   "``res_data``", "out", "64", "``core_clk``", "one zone per transfer, see `Result stream`_"
   "``res_valid``", "out", "1", "``core_clk``", ""
   "``res_ready``", "in", "1", "``core_clk``", ""
   "``band_start``", "in", "1", "``core_clk``", "start of a band, taken when ``band_ready`` is 1"
   "``band_index``", "in", "5", "``core_clk``", "band of the frame, 0 to 29, sampled with ``band_start``"
   "``band_ready``", "out", "1", "``core_clk``", "a ``band_start`` would be taken"
   "``ring_clk``", "in", "1", "", "register ring clock, 100 MHz"
   "``ring_rst_n``", "in", "1", "asynchronous", "ring reset of the top and every lane"
   "``ring_in_data``", "in", "8", "``ring_clk``", "ring byte in"
   "``ring_in_frame``", "in", "1", "``ring_clk``", "frame flag in"
   "``ring_out_data``", "out", "8", "``ring_clk``", "ring byte out"
   "``ring_out_frame``", "out", "1", "``ring_clk``", "frame flag out"
   "``scan_clk``", "in", "1", "", "scan shift clock, 100 MHz"
   "``scan_mode``", "in", "1", "static", "1 selects ``scan_clk`` on every clock root"
   "``scan_en``", "in", "1", "``scan_clk``", "shift enable, and test enable of every clock gate"
   "``scan_in``", "in", "36", "``scan_clk``", "bits [4N+3:4N] feed lane N's chains, [35:32] the top's own"
   "``scan_out``", "out", "36", "``scan_clk``", "split as ``scan_in``"

Each lane's four link ports go straight to lane N's ``rx_`` pins, and bits
[4N+3:4N] of ``scan_in`` and ``scan_out`` to lane N's ``scan_`` pins. The chains
themselves are stitched in the layout, so in the RTL a lane leaves ``scan_in``
unread and ties ``scan_out`` to 0, and so does the top for bits [35:32].


Lane ports
==========

.. csv-table::
   :header: "Port", "Dir", "Width", "Clock", "Meaning"
   :widths: 18, 6, 6, 14, 56

   "``rx_clk``", "in", "1", "", "forwarded link clock"
   "``rx_data``", "in", "12", "``rx_clk``, both edges", "link data"
   "``rx_valid``", "in", "1", "``rx_clk``, both edges", "valid of each half word"
   "``rx_rst_n``", "in", "1", "asynchronous", "link reset"
   "``core_clk``", "in", "1", "", "core clock, already multiplexed with ``scan_clk`` in the top"
   "``core_rst_n``", "in", "1", "asynchronous", "core reset"
   "``pix_data``", "out", "47", "``core_clk``", "one pixel result per transfer, see `Pixel results`_"
   "``pix_valid``", "out", "1", "``core_clk``", ""
   "``pix_ready``", "in", "1", "``core_clk``", ""
   "``band_start``", "in", "1", "``core_clk``", "one-cycle pulse, opens the exposure of a new band"
   "``band_done``", "out", "1", "``core_clk``", "the lane is idle and has sent the band's 80 results"
   "``ring_clk``", "in", "1", "", "register ring clock"
   "``ring_rst_n``", "in", "1", "asynchronous", "ring reset"
   "``ring_in_data``", "in", "8", "``ring_clk``", "from the previous node"
   "``ring_in_frame``", "in", "1", "``ring_clk``", ""
   "``ring_out_data``", "out", "8", "``ring_clk``", "to the next node"
   "``ring_out_frame``", "out", "1", "``ring_clk``", ""
   "``scan_clk``", "in", "1", "", ""
   "``scan_mode``", "in", "1", "static", "1 selects ``scan_clk`` on the lane's ``rx_clk`` and ``ring_clk`` roots"
   "``scan_en``", "in", "1", "``scan_clk``", "shift enable and clock gate test enable"
   "``scan_in``", "in", "4", "``scan_clk``", "chain inputs"
   "``scan_out``", "out", "4", "``scan_clk``", "chain outputs"
   "``lane_id``", "in", "3", "static", "the lane's number, tied to N in the top"

Every lane output comes straight from a register, and every lane input other than
clocks, resets and static inputs goes to a register first. The top registers the
``pix_`` and ``band_`` signals on its side as well.


Port timing
===========

The link is timed against its own ``rx_clk`` pin (see `Format and timing`_). Every
other port budget, at both levels, counts from a clock that reaches the level's
port registers with that level's own mean insertion delay at the corner, not from
the clock pin. At the top, the ``res_`` budget of 300 ps and the ``band_`` budget of
340 ps are the chip's share of the period on that reference. The output formatter
and the sensor sequencer must clock their registers on these paths with a
``core_clk`` that arrives within the block's insertion range at its port registers
at the same corner, and any phase difference from the block's mean insertion comes
out of their share. The budgets and the insertion range at SS and FF are given in
the TPF integration notes.


Link
====

Format and timing
-----------------

A link word has 24 bits.

.. csv-table::
   :header: "Bits", "Field"

   "[15:0]", "time, in steps of 62.5 ps"
   "[22:16]", "pixel index, row x 20 + column within the lane's strip (0 to 79 are pixels)"
   "[23]", "marker, 1 for a word that ends the lane's exposure (its other fields are then ignored)"

The word is sent in one ``rx_clk`` cycle as two half words, with a valid bit for
each. The half sampled at the rising edge carries ``word[23:12]`` and ``valid_hi``,
and the half sampled at the following falling edge ``word[11:0]`` and
``valid_lo``. For example, a photon at time 0x1234 on pixel 45 is the word
0x2D1234 and is sent as 0x2D1 and then 0x234. A marker is sent as 0x800 and 0x000.
An idle cycle has ``rx_valid`` low on both edges. A word is written into the lane's
link FIFO at the rising edge after its low half, so ``rx_clk`` may stop only after
the rising edge that follows the last word.

The link is center-aligned DDR. At the top's pins, ``rx_data`` and ``rx_valid``
are valid from 220 ps before to 220 ps after every edge of ``rx_clk``, rising and
falling. Measured from the previous edge, they settle at most 0.405 ns after it and
hold at least 0.220 ns after it.

Word handling
-------------

Every word is handled in arrival order, at most one per core cycle, with the
following outcome. The counters are lane registers (see `Lane registers`_).

.. csv-table::
   :header: "Word", "Condition", "Outcome", "Counted in"
   :widths: 26, 24, 30, 20

   "``valid_hi`` and ``valid_lo`` differ", "any", "discarded", "``FRAMING``"
   "both valid bits 0", "any", "idle, nothing happens", ""
   "marker", "exposure open", "closes the exposure", ""
   "marker", "exposure closed", "ignored", ""
   "photon", "exposure closed", "dropped", "``DROP_OUTSIDE``"
   "photon, pixel 80 or more", "exposure open", "dropped", "``DROP_INDEX``"
   "photon, pixel below 80", "exposure open, the pixel holds 32", "dropped", "``DROP_FULL``"
   "photon, pixel below 80", "exposure open, otherwise", "appended to the pixel's queue", "``ACCEPTED``"

A pixel holds a timestamp from its acceptance until an engine has read it for a
job. Each pixel's accepted timestamps are used in acceptance order.


Band control
============

The sensor sequencer starts a band by setting ``band_start`` to 1 for one core
cycle with ``band_index`` (0 to 29) while ``band_ready`` is 1. ``band_ready`` is 1
when the core is out of reset, every lane's ``band_done`` is 1, a band buffer half
is free, and no ``band_start`` was taken in the cycle before. A ``band_start``
while ``band_ready`` is 0 is ignored, and so is its ``band_index``.

A taken ``band_start`` makes the lowest-numbered free half the filling half of the
band, with ``band_index`` latched, and reaches every lane as a one-cycle
``band_start`` in the same cycle. ``band_ready`` is 0 from the cycle after a taken
``band_start`` until every lane has lowered and raised ``band_done`` again.

Every lane's exposure opens six core cycles after the ``core_clk`` edge at which
``band_start`` is taken. A word whose high half reaches the ``rx_`` pins before that
edge is handled with the exposure closed (see `Word handling`_), one whose high half
arrives 1.3 ns or more after it with the exposure open, and between the two either
can happen. At a lane's own ports the exposure opens one cycle after the edge at
which the lane samples ``band_start``. There a word whose high half arrives 3.4 ns
or more before that edge is handled with the exposure closed, and one that arrives
2.4 ns or less before it with the exposure open. All these times are measured at
the level's own pins, from the ``core_clk`` edge at the ``core_clk`` pin (not at the
port registers) to the ``rx_clk`` rising edge that samples the high half, with
``rx_clk`` at 800 MHz. A slower ``rx_clk`` moves all of them earlier by as much as
its period exceeds 1.25 ns. The TPF integration notes (Band sequencing) derive the
figures.

At a lane, ``band_start`` sets every pixel fresh, discards any pending timestamps,
clears the pixel counts and opens the exposure. ``band_done`` falls in the cycle
after ``band_start``. The exposure closes at the first of a marker, an rx reset
event (see `Resets at the ports`_) and a flush through the ring (``CONTROL``).
Once it has closed and every job has finished, the lane sends one result per pixel
in order 0 to 79, and ``band_done`` rises after the 80th transfer and stays 1 until
the next ``band_start``. The top sends a lane ``band_start`` only while that
lane's ``band_done`` is 1, and a lane's behaviour on a ``band_start`` at any other
time is not specified.


Pixel results
=============

A lane sends its 80 results on ``pix_data`` in pixel order.

.. csv-table::
   :header: "Bits", "Field"

   "[15:0]", "peak (the tracker's mode)"
   "[31:16]", "median"
   "[37:32]", "count n, 0 to 32"
   "[38]", "empty, 1 when the pixel accepted no timestamp in this band"
   "[39]", "rx_reset, 1 when an rx reset event closed the lane's exposure in this band"
   "[46:40]", "pixel index, 0 to 79"

An empty result has peak, median and count 0, and carries ``rx_reset`` and the
pixel index as usual.


Result arithmetic
=================

Each pixel has a sorted list L[0] to L[n-1] (ascending, 16-bit unsigned, n from 0
to 32) and a tracker word with mode, median, count and background. At
``band_start`` every pixel's list becomes empty and its tracker word zero. W is the
lane's ``WINDOW`` value in the core when the job is dispatched.

A pixel's accepted timestamps are processed in jobs of 16, in acceptance order,
and once the exposure has closed its remaining 1 to 15 form a last job. The job
boundaries, and with them every result, therefore depend only on the pixel's
sequence of accepted timestamps, not on timing. Timing decides which photons are
accepted only when a queue is full. A change of ``WINDOW`` during an exposure
applies to the jobs dispatched after it has taken effect, so results then depend
on timing as well. A job with arrivals a\ :sub:`1` to
a\ :sub:`k` and m, the tracker's mode at the start of the job, runs as follows.

1. Insert. For each arrival a in order, if n < 32, a is inserted into L in sorted
   order. Otherwise let d0 = \|L[0] - m\|, d31 = \|L[31] - m\| and da = \|a - m\|,
   as exact unsigned differences. If da >= d0 and da >= d31, a is discarded.
   Otherwise, if d0 >= d31, L[0] is removed and a inserted, and else L[31] is
   removed and a inserted. The order among equal values is not observable.
2. Window. For each start i from 0 to n - 1, c\ :sub:`i` is the number of j from i
   to n - 1 with L[j] <= L[i] + W, computed without wrapping (17 bits). i* is the
   smallest i with the largest c\ :sub:`i`, s = L[i*] and c = c\ :sub:`i*`.
3. Median. med = L[(n - 1) >> 1].
4. Center of mass.

   * S = the sum of L[j] - s for j from i* to i* + c - 1.
   * o = n - c, the entries outside the window.
   * b = (o x W) >> 16, the background expected inside the window for a uniform
     background over the 65,536 steps.
   * If b >= c, peak = s + (W >> 1).
   * Otherwise, peak = s + floor(max(0, S - b x (W >> 1)) / (c - b)).
   * The peak is clamped to 65,535.

5. Tracker write. mode = peak, median = med, count = n, background = o.

For example, with W = 32, a fresh pixel receives 1000, 1010, 1005, 3000, 1020,
1015, 500, 1030, 1025, 1012, 7000, 1018, 1008, 1022, 20000 and 1011. The list is
then 500, 1000, 1005, 1008, 1010, 1011, 1012, 1015, 1018, 1020, 1022, 1025, 1030,
3000, 7000, 20000 (n = 16). The densest window starts at i* = 1 (s = 1000) and
holds the 12 entries up to 1030. S = 176, o = 4 and b = 0, so the peak is
1000 + floor(176 / 12) = 1014 and the median is L[7] = 1015. Had the list been full
with L[0] = 500 and L[31] = 20000, an arrival of 1016 would evict 20000, because
it lies farther from the mode of 1014.


Result stream
=============

The top computes one result per zone. Let d = peak - offset as a signed 17-bit
value, where the offset comes from the calibration word of the zone (see
`Calibration words`_). If d < 0, d = 0. The range is the product d[15:0] x ``SCALE``
rounded to a whole unit, with halves rounded up:

    range = (d[15:0] x ``SCALE`` + 128) >> 8

It always fits 24 bits (d = 65,535 with ``SCALE`` = 0xFFFF gives 0xFFFE00). An empty
result has range 0, and so does a result with d < 0. With an offset of 200 and
``SCALE`` = 0x0100, the peak of 1014 gives a range of 814, since ``SCALE`` = 0x0100
gives the same range with or without rounding. The range unit takes three cycles.

The table gives results that the testbench checks, as d, ``SCALE`` and the range.

.. csv-table::
   :header: "d", "``SCALE``", "range"

   "1", "0x0180", "2"
   "3", "0x0180", "5 (4.5, a half, rounded up)"
   "1", "0x017F", "1"
   "1", "0x0081", "1"
   "65,535", "0xFFFF", "0xFFFE00"
   "65,535", "0x0081", "0x80FF"

Release 1.2's layout truncates instead: its range is bits [31:8] of the product,
(d[15:0] x ``SCALE``) >> 8, which reads on average half a unit low (1, 4 and 0 in
the first, second and fourth rows above, the others alike). Release 1.3 rounds.

.. csv-table::
   :header: "Bits", "Field"

   "[23:0]", "range"
   "[39:24]", "median, as sent by the lane"
   "[45:40]", "count"
   "[46]", "empty"
   "[47]", "rx_reset"
   "[55:48]", "column, 0 to 159"
   "[57:56]", "row, 0 to 3"
   "[62:58]", "band index, 0 to 29, as latched at the band's ``band_start``"
   "[63]", "first, 1 on zone (0, 0) of each band"

Each band is sent as 640 transfers in raster order, row 0 to 3 and within a row
column 0 to 159. Zone (r, c) is pixel 20r + (c mod 20) of lane c div 20. Bands
leave in the order in which they were started, and every zone of every band is
sent exactly once, however long ``res_ready`` stays low.


Register ring
=============

Frames
------

The ring carries one byte and a frame flag per ``ring_clk`` cycle. A frame is
exactly four consecutive cycles with the flag at 1, bytes B0 to B3. Frames start
at least 8 ring cycles apart, so at least four idle cycles separate them.

.. csv-table::
   :header: "Byte", "Contents"

   "B0", "bit 7 is 1 for a read and 0 for a write, bits 6:4 are 0, and bits 3:0 give the node (0 to 7 for the lane with that ``lane_id``, 8 for the top)"
   "B1", "register address"
   "B2", "data[15:8]"
   "B3", "data[7:0]"

The ring runs from ``ring_in`` through the top's node, lanes 0 to 7 in order and
the top's output register to ``ring_out``. Every node and the output register
delay the frame flag and data by one cycle, so ``ring_out`` repeats ``ring_in``
10 ring cycles later. Each node passes every frame on. A read addressed to a node
leaves with B2 and B3 replaced by the register's value, and a write addressed to it
updates the register and passes on unchanged, so the echo on ``ring_out`` confirms
that the frame went round. A node acts on a frame at its fourth byte only. A run
of fewer than four cycles with the flag at 1 is passed on, with its third byte
replaced when it is a read addressed to the node, and no node acts on it. Frames
to nodes 9 to 15 pass unchanged.

A read of an address that a node does not have returns 0, as does a read of a
write-only register. A write to such an address or to a read-only register does
nothing.

Timing of reads and writes
--------------------------

A write to a core register (``WINDOW``, ``CONTROL``, ``SCALE``, ``CAL_ADDR``) takes
effect in the core at most 10 core cycles plus 3 ring cycles after the frame's last
byte passes the node, so every write has taken effect 3 ring cycles after the last
byte of its echo leaves ``ring_out``. A job uses the ``WINDOW`` value in effect when
it is dispatched.

A read of a core value (status, counters, ``WINDOW``, ``SCALE``) returns a copy that
the ring side took at most 8 ring cycles before B2 passes the node. Values that
were steady over that time read exactly. ``ACCEPTED_LO`` and ``ACCEPTED_HI`` are
read by separate frames, so a count that moves between them can tear. Reading HI,
LO and HI again and repeating until both HI reads agree gives a consistent value.

Lane registers
--------------

Node ``lane_id``. All counters clear at core reset only, and the saturating ones
stop at 0xFFFF.

.. csv-table::
   :header: "Addr", "Name", "Access", "Reset", "Meaning"
   :widths: 7, 15, 8, 8, 62

   "0x00", "``LANE_ID``", "RO", "", "{13'b0, ``lane_id``}"
   "0x01", "``WINDOW``", "RW", "32", "W, the box filter width in 62.5 ps steps. The core copy keeps its value through a ring reset, and reads return it."
   "0x02", "``CONTROL``", "WO", "", "a write with bit 0 set closes the exposure as a marker would (a flush for a lost marker). A write with bit 0 clear, or while the exposure is closed, does nothing. The write acts on the exposure as it is when the write takes effect in the core (see `Timing of reads and writes`_)."
   "0x03", "``STATUS``", "RO", "", "bit 0 exposure open, bit 1 read-out active, bit 2 ``band_done``, bit 3 an rx reset event in this band (cleared by ``band_start``), bit 4 ``ring_overrun``, sticky until core reset"
   "0x04", "``ACCEPTED_LO``", "RO", "0", "accepted timestamps, bits 15:0"
   "0x05", "``ACCEPTED_HI``", "RO", "0", "accepted timestamps, bits 31:16"
   "0x06", "``DROP_FULL``", "RO", "0", "photons dropped at a full queue, saturating"
   "0x07", "``DROP_OUTSIDE``", "RO", "0", "photons outside an exposure, saturating"
   "0x08", "``DROP_INDEX``", "RO", "0", "photons with a pixel index of 80 or more inside an exposure, saturating"
   "0x09", "``FRAMING``", "RO", "0", "framing errors, saturating"
   "0x0A", "``RX_RESETS``", "RO", "0", "rx reset events that closed an exposure, saturating"
   "0x0B", "``BATCH_MAX``", "RO", "0", "longest engine occupancy of a 16-timestamp job, in core cycles, from the cycle after its dispatch to the cycle of its release, both counted"
   "0x0C", "``JOBS``", "RO", "0", "jobs completed, wrapping at 16 bits"

Top registers
-------------

Node 8.

.. csv-table::
   :header: "Addr", "Name", "Access", "Reset", "Meaning"
   :widths: 10, 14, 10, 8, 58

   "0x00", "``TOP_ID``", "RO", "", "0x5450"
   "0x01", "``SCALE``", "RW", "0x0100", "range scale, unsigned 8.8 fixed point. The core copy keeps its value through a ring reset, and reads return it."
   "0x02", "``CAL_ADDR``", "WO", "", "writing A from 0 to 1199 commits ``CAL_DATA`` 0 to 15 as calibration word A. A of 1200 or more is ignored. A commit leaves ``CAL_DATA`` as it is."
   "0x03", "``STATUS``", "RO", "", "bit 0 ``band_ready``, bits 2:1 state of half 0, bits 4:3 state of half 1 (0 free, 1 filling, 2 full, 3 streaming), bit 5 ``ring_overrun``, sticky until a core reset or a ring reset"
   "0x04", "``BANDS``", "RO", "0", "bands fully streamed since core reset, wrapping at 16 bits"
   "0x10 to 0x1F", "``CAL_DATA[k]``", "WO", "0", "offset k of the staged calibration word. Ring domain, cleared by ring reset, and reads 0."

Calibration words
-----------------

Calibration word A holds the offsets of band A div 40, lane (A mod 40) div 5 and
pixels 16 x (A mod 5) + k, for k from 0 to 15, with offset k taken from
``CAL_DATA[k]``. A frame needs 1,200 words. For example, the offset of pixel 37 of
lane 2 in band 3 is ``CAL_DATA[5]`` of word 3 x 40 + 2 x 5 + 2 = 132. The
calibration SRAMs power up unknown and a core reset leaves them as they are, so
every word that a band uses must be written before that band starts.


Resets at the ports
===================

Each reset input is asserted asynchronously and released through a synchronizer
in its own domain. The table gives each port's behaviour during the reset of the
logic behind it and right after its release. A reset of one domain leaves the
other domains' ports working, and the lanes' links are independent of each other.

.. csv-table::
   :header: "Port", "During the reset", "After the release"
   :widths: 22, 34, 44

   "``rx_data``, ``rx_valid`` (lane N)", "words are lost, uncounted, while ``rx_rst_n`` or ``core_rst_n`` is low", "a word whose high half arrives at one of the first two rising edges of ``rx_clk`` after both resets are high is either lost, uncounted, or accepted whole. From the third edge on, words are handled as in `Word handling`_."
   "``pix_valid`` (lane)", "0 in lane core reset", "0 until the next band's read-out"
   "``band_done`` (lane)", "1 in lane core reset", "1 until the next ``band_start``"
   "``band_start`` (lane)", "ignored in lane core reset", "ignored at the first two ``core_clk`` edges after ``core_rst_n`` rises, and either ignored or acted on at the third. From the fourth edge on it is acted on, since ``band_done`` is 1."
   "``pix_ready`` (top side)", "0 in top core reset", "1 while the relay has room"
   "``res_valid``", "0 in core reset", "0, since every half is free"
   "``band_ready``", "0 in core reset", "0 for at least two core cycles after ``core_rst_n`` rises, then as in `Band control`_"
   "``band_start``, ``band_index``", "ignored in core reset", "ignored while ``band_ready`` is 0"
   "``ring_in_data``, ``ring_in_frame``", "ignored while ``ring_rst_n`` is low", "a frame that starts in the first three ring cycles after ``ring_rst_n`` rises can be lost or cut at some node, and a cut frame is ignored. Later frames are handled normally."
   "``ring_out_frame``", "0 in ring reset, and ``ring_out_data`` has no meaning", "frames as they arrive"
   "``scan_*``", "no reset", ""

A link reset (``rx_rst_n``) of one lane while its exposure is open is an rx reset
event. It closes the exposure, counts 1 in ``RX_RESETS``, sets ``STATUS`` bit 3 and
sets ``rx_reset`` in every result of the lane for this band. The same holds when the
link reset comes while ``rx_clk`` is stopped, and the link then stays empty until
``rx_clk`` runs and its reset has been released. Words in the link FIFO at the
reset are lost, uncounted, and timestamps already in the queues are processed
normally. A core reset alone counts no rx reset event.

A ring reset never changes a core register. A write to a core register whose
transfer to the core is in flight when the ring reset is asserted is lost. During
and for up to 8 ring cycles after a ring reset, a read of a core value can return a
copy from before the reset or the register's reset value, because the ring side's
copies are refilled by the first snapshot after the reset.

A core reset sets ``WINDOW`` and ``SCALE`` in the core to their reset values, and
no ring write from before the reset is applied again after it. A write to a core
register that arrives at its node while ``core_rst_n`` is low, or whose transfer is
in flight when it falls, is either lost or takes effect after the release. The
ring side's copy of core values is not refreshed while the core is in reset.


Where requests meet
===================

SRAM ports
----------

Every SRAM has one port. The order between its users is fixed as below. None of
these orders changes a result, because results depend only on each pixel's
accepted timestamps and on the register and calibration values in effect. They
show only as latency, and a job of 16 keeps its 54 cycles (see the specification,
Engine throughput).

.. csv-table::
   :header: "SRAM", "Users", "Order", "Same word"
   :widths: 14, 30, 24, 32

   "queue bank (3 per lane)", "queue manager's whole-word writes (at most one per cycle over the three banks), the dispatch's read of a job's first word, engine reads of the job's other words", "the write first, then the dispatch's read, then engine reads, lowest-numbered engine first. A dispatch waits for a cycle with no write on its bank, and dispatches to one bank are at least nine cycles apart, so a job's reads meet only writes.", "a pixel holds at most 32 timestamps in its 8 words, so a write never meets a word that a job has yet to read. A last job's partial word is written from the staging flops at its dispatch, ahead of the job's read of it."
   "list (2 per lane, used as a pair)", "engine loads (two reads), engine write-backs (two writes during the scan)", "a dispatch's two reads first, then write-backs, oldest job first. Dispatches are at least two cycles apart, so loads never overlap.", "the write-back ends before the engine is released, and the pixel is busy until its tracker write, so the pixel's next load reads the new list"
   "tracker (1 per lane)", "engine loads (one read per job), refine unit writes (one per job), read-out (80 reads per band)", "a dispatch's read first, then the refine write, then read-out reads. The read-out runs only when the engines and the refine unit are idle.", "a load is for a pixel that is not busy and a write for one that is, so they never meet on a word"
   "calibration (5 in the top)", "result pipeline reads (one per result), ring commits (``CAL_ADDR``)", "the commit first, and the pipeline stalls for that cycle", "see `Calibration write during a band`_"
   "band buffer (two halves of two)", "pair writes while the half is filling, stream reads while it is streaming", "a half is never filling and streaming at once, so its users never meet", "each word of a half is written once per band"

Arbiter
-------

The eight lanes' results enter the top through an eight-way round-robin arbiter
that passes one result per cycle. A lane with a waiting result is served within
eight cycles while the pipeline moves. The results of one lane keep their order,
and the order between lanes is free. It does not show at ``res_``, which is read
from the band buffer in raster order.

Band buffer halves
------------------

Each half is free, filling, full or streaming, and holds the band index latched at
its ``band_start``. Every result carries the half that was filling when its band
started, so a result still in the top's pipeline when the next band starts goes to
its own band's half. A half becomes full at its 320th pair write. A full half starts
streaming only after the other half has sent its last beat, so the halves stream in
band order. A half becomes free after its last beat is taken. A new band can start
while the previous one is full or streaming, but not while both halves are in use.

Ring
----

At the legal frame spacing a write's transfer to the core always ends before the
next frame's last byte reaches the node, so no write is outstanding then. A write to
a core register that does arrive at its node while the previous one is outstanding
is dropped and sets ``ring_overrun`` in the node's ``STATUS``. At node 8 the same holds
for ``CAL_DATA``, which is staged in the ring domain: while a ``SCALE`` or ``CAL_ADDR``
write is outstanding, a ``CAL_DATA`` write is dropped as well and sets ``ring_overrun``. A read that follows a
write to the same register returns the old value until the write has taken effect
and a new copy has reached the ring side, at most 3 + 8 ring cycles after the
write's echo has left ``ring_out``.

Pixel in flight
---------------

A photon for a busy pixel (one with a job in an engine or in the refine unit) is
appended to its queue as usual and waits for the pixel's next job, which can be
dispatched only after the tracker write of the current one. A pixel holds at most 32
timestamps. Once it holds 32, every further photon for it is dropped and counted in
``DROP_FULL`` until an engine has read some of them. A pixel that is busy when the
exposure closes gets its last job after its tracker write, and the read-out waits
for that job.

Calibration write during a band
-------------------------------

A ``CAL_ADDR`` write is accepted at any time, during a band too. The committed word
takes the calibration SRAM port for one core cycle, and the result pipeline stalls
for that cycle. A result that reads its offset before the commit uses the old word,
one that reads it after uses the new word, and no result uses a mix of the two.
Every result of a band that starts 3 ring cycles or more after the write's echo has
left ``ring_out`` uses the new word.

A band start while not ready
----------------------------

A ``band_start`` while ``band_ready`` is 0 changes nothing, and the sequencer must
hold it until ``band_ready`` is 1. A ``band_start`` in the cycle after a taken one
is ignored for the same reason.
