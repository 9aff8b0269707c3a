=================
TPF specification
=================

TPF turns the photon timestamps of a SPAD direct time-of-flight receiver into one
range per depth zone. The sensor exposes a band of 160 columns by 4 rows at a time,
and a frame of 160 x 120 zones is covered in 30 bands. For every pixel of the band,
TPF keeps a sorted list of up to 32 photon times, evicting those farthest from the
pixel's tracked peak, finds the densest window of a programmable width in that list, and refines the peak by a background-subtracted
center of mass. The top calibrates and scales each peak into a range and streams
the band out in raster order.

The block is built on ASAP7 at 1.47 GHz (0.680 ns) as two levels. The lane
partition ``tpf_lane`` is hardened once and placed eight times (``u_lane0`` to
``u_lane7``), one per 20-column strip of the band. The top ``tpf_top`` holds the
eight lanes, its own logic and nine SRAMs.

.. csv-table::
   :header: "Level", "Instances", "Cells, plan", "Cells, measured", "SRAMs"

   "``tpf_lane``", "8", "37,000 each", "40,858 each, placed", "6 each"
   "``tpf_top`` (own logic)", "1", "25,000", "13,390, synthesis", "9"
   "Block", "", "321,000", "about 340,000", "57"

The plan's sizes were derived from estimated areas and the abstract SRAM views.
Once a run has measured a size, the measured figure replaces the planned one, and
the design is never padded to reach a planned size. The lane came out at 40,858
cells against the plan's 37,000, so its outline and the die follow the measured
lane (see `Measured sizes`_). The exact behaviour at the ports, the result
arithmetic and both register maps are given in the TPF interface specification,
and the chip-level requirements in the TPF integration notes.


Data flow
=========

Each lane receives 24-bit words from the TDC die over its own DDR link. A word is
either a photon (a 16-bit time in 62.5 ps steps and a 7-bit pixel index) or a
marker that ends the lane's exposure. The pixel index is row x 20 + column within
the lane's strip, so indices 0 to 79 are pixels and 80 to 127 are dropped.

::

   TDC die link (x8, DDR)
        |
   +----v---------------------------- tpf_lane (x8) -----------------------+
   | link receiver -> async FIFO -> append queues -> pixel scheduler       |
   |   (rx_clk)        (16 x 25)     (3 SRAMs +       |                    |
   |                                 staging flops)   v                    |
   |                          list SRAMs <-> sort engines (2) -> refine    |
   |                                                          |            |
   |                          tracker SRAM <------------------+            |
   |                               |                                       |
   |                           read-out (pixels 0 to 79) -> pix_*          |
   +-------------------------------|---------------------------------------+
                                   v
   +------------------------------------------- tpf_top -------------------+
   | relays -> 8-way arbiter -> calibration -> range x SCALE -> pairing    |
   |                            (5 SRAMs)                        |         |
   |                            band buffer, two halves (4 SRAMs) <-+      |
   |                                  |                                    |
   |                            raster stream -> res_*                     |
   +-----------------------------------------------------------------------+

A band runs as follows. The sensor sequencer pulses ``band_start`` while
``band_ready`` is high. The top sends a one-cycle start to all lanes, which open
their exposures and mark every pixel as fresh. Photon words are appended to their
pixel's queue, and a pixel with 16 pending timestamps is sent to a free sort
engine. The engine merges those 16 into the pixel's sorted list, and the results go
to the pixel's tracker word. When the marker arrives, every pixel with any pending
timestamps gets a last job. Once all jobs are done, the lane reads its 80 tracker
words out to the top in pixel order. The top writes the calibrated results into one
half of the band buffer and streams that half out while the next band fills the
other.


Lane
====

Link receiver and FIFO
----------------------

The receiver captures the 12 data bits and the valid bit on both edges of
``rx_clk``, the high half of the word on the rising edge and the low half on the
falling edge. These 26 capture flops sit in a small fenced region at the lane's
``rx_`` pins. The two halves are joined and written into the link FIFO at the next
rising edge. A word whose two valid bits differ is a framing error. It is written
with a 25th bit set, and the core side counts and discards it, so that no counter
lives in ``rx_clk``.

The FIFO has 16 entries of 25 bits and Gray-coded pointers with two-flop
synchronizers. The core side pops a word in every cycle in which the FIFO is not
empty, and nothing behind it ever stalls, because the core clock (1.47 GHz) is
faster than the link's word rate (800 M words/s). The FIFO therefore never fills
(see `Sizes and margins`_).

The link's reset handling is the part of the receiver that needs care. The write
side is reset by ``rx_rst_n`` and by ``core_rst_n``, through a reset synchronizer
in ``rx_clk`` with asynchronous assertion. The write side owns a flag,
``rx_alive``, which is cleared asynchronously by that reset and set by an
``rx_clk`` edge once the reset is released and the write pointer is cleared. The
core side passes ``rx_alive`` through a plain two-flop synchronizer, so that no
asynchronous path reaches live core logic, and holds its read pointer in reset
while its own reset is active or the synchronized ``rx_alive`` is low. After any
link reset, even one applied while ``rx_clk`` is stopped, the read side therefore
waits until ``rx_clk`` has really cleared the write pointer, and never reads old
words. A falling synchronized ``rx_alive`` during an open exposure is the rx reset
event. It closes the exposure as a marker would, is counted, and flags every
result of the lane for that band.

Append-queue manager
--------------------

The queue manager takes one word per cycle from the FIFO and acts on it. Markers
close the exposure. Photons outside an exposure, photons with a pixel index of 80
or more, and photons to a pixel whose queue already holds 32 timestamps are
dropped and counted. Every other photon is appended to its pixel's queue.

Each pixel's queue is a circular buffer of eight SRAM words of four timestamps.
Pixel p lives in bank p mod 3, at words (p div 3) x 8 to (p div 3) x 8 + 7. The
partial word of each pixel (up to three timestamps) waits in a staging register
file of 80 x 48 flops, and the SRAM is written only when the word is complete or
when a last job with a partial word is dispatched. The dispatch then writes the
partial word from the staging flops, and the engine reads it from the SRAM like any
other word, because the write wins the bank ahead of the read. The SRAMs therefore
see whole-word writes only, and no read-modify-write is needed on a macro without a
write mask. The per-pixel counts are flops and clear in one cycle at
``band_start``.

Pixel scheduler
---------------

A pixel is dispatched to a free engine when it is not busy and has 16 or more
pending timestamps. Once the exposure has closed, every pixel that is not busy and
has any pending timestamps is dispatched. A job takes the pixel's oldest
timestamps, 16 or all that are pending if fewer. A pixel is busy from its dispatch
until the refine unit has written its tracker word, and a busy pixel is never
dispatched again. The choice among eligible pixels is round robin. It changes no
result, because the job boundaries of a pixel depend only on its own sequence of
accepted timestamps. One stage picks an eligible pixel while an engine is free, and
the next hands it to the lowest-numbered free engine, so dispatches are at least two
cycles apart and the list loads of two engines never overlap. Two more rules keep a
job's queue reads free of other readers (see `Engine throughput`_). The dispatch
stage holds its pixel while a queue write takes the pixel's bank, and after a
dispatch the pick stage skips that bank's pixels for eight cycles.

The lane keeps a register of 80 fresh flags, all set in one cycle by
``band_start`` and by core reset. An engine takes a fresh pixel's list as empty
and its tracker word as zero, and the pixel's first tracker write clears its flag.
The SRAMs therefore need no clearing pass between bands, which would otherwise take
80 cycles while the exposure is already open.

Sort engines
------------

Each lane has ``ENGINES`` = 2 sort engines. The plan called for three and accepts
one to four. Synthesis at SS with the registers kept, at the lane's high effort, gave the cell counts below,
and two engines come nearest the planned 37,000 cells per lane while still taking
more timestamps than the link can deliver (see `Engine throughput`_).

.. csv-table::
   :header: "``ENGINES``", "Cells per lane, synthesis", "Timestamps per lane, 54-cycle jobs"

   "1", "32,742", "436 M/s"
   "2", "39,990", "871 M/s"
   "3", "49,424", "1,307 M/s"
   "4", "58,926", "1,742 M/s"

An engine runs one job at a time, and its controller takes it through four phases:

1. Load. In the two cycles after the dispatch, the list port reads words 2p and
   2p + 1 of both list SRAMs (up to 32 entries of 16 bits, 512 bits) and the
   tracker port reads the pixel's tracker word. The dispatch itself reads the job's
   first queue word, and the controller requests the other words from the first
   cycle on, one a cycle while the bank is free. The engine loads the list in the
   third cycle, taking a fresh pixel's list as empty.
2. Insert. From the third cycle the controller feeds the job's timestamps at one
   per cycle from a buffer that holds all four queue words of the job. Each arrival waits a cycle in the
   engine's pending register while its compare vector is formed, and is inserted
   in the next. When the list already holds 32 entries, whichever of the two ends
   or the new arrival lies farthest from the tracked mode is evicted.
3. Scan. From the cycle that inserts the last arrival, the engine tests one window
   start i per cycle. It compares ``t[i] + W`` against all 32 entries with the
   insertion comparators and keeps the first start whose window holds the most
   entries. This is the box matched filter of "A dToF Ranging Sensor with Accurate
   Photon Detector Measurements for LiDAR Applications", Section 3. The last entry
   never starts a winning window, so a list of n entries takes n - 1 starts. The
   window sum comes from a running sum of the entries, caught at the window's first
   and past-the-last entry. The list is written back from the fourth cycle after
   the last arrival, in two writes that take the list port's free cycles.
4. Finish. Three cycles form the window sum (the count times the start is taken off
   in two halves) and the median, and raise the engine's done. The window start,
   its count, the sum of offsets inside the window and the median are then released
   to the refine unit, and the engine is free.

The insertion is the critical loop, because a new timestamp is compared with all
32 entries and shifted into place in one cycle. We compare the next arrival one
cycle ahead, against the current entries and the current arrival, and shift that
compare vector along with the data. The loop then holds only the one-hot insert
position and the entry multiplexers, and the 17-bit comparators sit on paths from
register to register outside it. The comparators are 17 bits wide so that a window
near full scale does not wrap.

Refine unit
-----------

One refine unit per lane turns each released job into the pixel's tracker word.
It subtracts the expected background from the window, divides the offset sum by the
remaining count to refine the peak (the center of mass of the same paper, Section
3), and writes the tracker word. The divide is moved out of the engine so that an
engine is not held for it.

The unit takes a job every cycle. Each job gets a slot of an in-order store of
2 x ``ENGINES`` + 2 slots (six in a lane of two engines) and enters a pipeline of 13
cycles. Five stages take the entries outside the window, the background
b = (o x W) >> 16, the background's share b x (W >> 1) of the window sum, and the
numerator, clamped at zero.
Seven restoring divider stages then produce three quotient bits each, 21 bits in
all, the width of the window sum. The peak is written back into the job's slot,
and finished slots leave in release order through an output register that waits
for the tracker port. The store has two slots per engine, because an engine's
shortest job takes more than ten cycles, so at most two jobs per engine are in the
pipeline at once.
The tracker port serves a dispatch's read ahead of the refine write, so it is free
at least every other cycle, and the two further slots cover that wait.

The unit is pipelined rather than iterative because an engine that finishes while
the unit is busy waits for the hand-off, and the wait counts against its 56 cycles.
Short end-of-exposure jobs reach the unit close together, and an iterative divider
then holds up a full job behind them. When several engines are ready in the same
cycle, the release arbiter serves the engine whose job is oldest (the highest
occupancy count), and the lower-numbered engine on a tie. An engine that loses a
cycle to an older job was dispatched at least two cycles after it, so the wait
never raises the longest occupancy.

Tracker and read-out
--------------------

The tracker SRAM holds one word per pixel with its mode (the refined peak), median,
list count and background count. The read-out starts when the exposure has closed,
no pixel has pending or staged timestamps, every engine is idle and the refine
unit is empty. It then reads the tracker for pixels 0 to 79 in order and sends one
result per pixel on ``pix_data``. A pixel that is still fresh sends an empty
result. ``band_done`` rises once all 80 results are taken by the top.


Top
===

Collection and arbitration
--------------------------

Each lane's ``pix_`` stream enters a relay of registers with a skid buffer, so that
``pix_ready`` comes straight from a register. Lanes 2 to 5 have two relay stages,
and lanes 0, 1, 6 and 7, which are more than 300 um from the arbiter, have three,
since the latency is free. Every result is
tagged at entry with the band buffer half that was filling when its band started.
An eight-way round-robin arbiter passes one result per cycle into the pipeline.

Calibration and range
---------------------

Each result reads its offset from the calibration SRAMs, which hold one 16-bit
offset for every zone of the frame, addressed by the band of the result's half,
its lane and its pixel. A pipelined multiplier then computes the range as the peak
less the offset, clamped at zero, times the scale factor ``SCALE``, rounded to the
nearest unit with halves up. The rounding adds bit 7 of the product into the sum
of the partial products as a carry, so it keeps the multiplier's two stages and
adds one register (``low_low[7]``). Release 1.2 truncated the product, and so
read half a unit low on average. Release 1.3 made the rounding as an ECO on
release 1.2's layout, and from release 1.4 the RTL carries it. A calibration
write from the ring may arrive at any time. It takes the SRAM port for one cycle,
and the result pipeline stalls for that cycle.

Pairing and band buffer
-----------------------

Results are paired per lane (pixels 2k and 2k + 1) and written as one 128-bit word
into the half that the results carry, at word lane x 40 + k. Each half is two
SRAMs and has a state (free, filling, full, streaming) and the band index latched
at its ``band_start``. A half is full at its 320th pair write, not when the lanes
report done, because the last results may still be in the relays and the
calibration pipeline then. A full half starts streaming only after the other half
has sent its last beat, so bands leave in the order they started. The stream sends
one zone per 64-bit beat on ``res_data``, in raster order, and the half becomes free
after its last beat.

Band control
------------

``band_ready`` is high when every lane's ``band_done`` is high, a half is free, and
no ``band_start`` was taken in the cycle before. A taken ``band_start`` makes the
lowest-numbered free half the filling half and reaches every lane in the same cycle
through registers. ``band_ready`` stays low until the lanes have lowered and raised
``band_done`` again. Note that the next band can start while the previous one is
still in the top's pipeline or streaming, which is what the two halves are for.

Register ring
-------------

The ring is a daisy chain of nodes at 100 MHz. Frames enter at the top's
``ring_in`` pins, pass the top's node, lanes 0 to 7 in order and an output
register, and leave at ``ring_out``. Every node delays the ring by one cycle and
acts on frames addressed to it. Writes to core registers reach the core through a
request and acknowledge handshake that carries held data, and the ring reads core
values from shadow registers that a free-running handshake keeps refreshed. The
top's ring node also stages the 16 offsets of a calibration word and commits them
with one write of its address.


Memories
========

Every SRAM sits behind a wrapper module. The kit's behavioural models OR each write
into the old word, and ``fakeram7_128x64`` ships no model, so the project has plain
overwrite models of all four macros. Every macro has one port, so its users are
arbitrated as the TPF interface specification states. Sizes are those of the kit's
LEF views. Powers are the specification's estimates.

.. csv-table::
   :header: "Use", "Level", "Macro", "Wrapper", "Count", "Size (um)", "Organization", "Power (mW)"
   :widths: 12, 6, 14, 14, 6, 10, 28, 8

   "Append queue", "lane", "``fakeram_256x64``", "``tpf_sram_256x64``", "3", "16.72 x 42.0", "bank = pixel mod 3, word = (pixel div 3) x 8 + w, four timestamps per word, oldest in bits [15:0]", "1.5"
   "Sorted lists", "lane", "``fakeram_256x128``", "``tpf_sram_256x128``", "2", "16.72 x 84.0", "pixel p at words 2p and 2p + 1 of both, 512 bits per pixel", "2.5"
   "Tracker", "lane", "``fakeram7_128x64``", "``tpf_sram_128x64``", "1", "16.72 x 21.6", "one word per pixel with mode, median, count and background", "1.0"
   "Offset calibration", "top", "``fakeram7_256x256``", "``tpf_sram_256x256``", "5", "33.25 x 84.0", "calibration word A in SRAM A div 256 at address A mod 256, 16 offsets per word", "4.0"
   "Band buffer", "top", "``fakeram_256x128``", "``tpf_sram_256x128``", "4", "16.72 x 84.0", "two halves of two SRAMs, word = lane x 40 + pixel div 2, words 256 to 319 in the second SRAM", "2.5"

The SRAM timing, area and power in this document come from the abstract views and
are estimates. The same holds for every figure of the clock tree and of static IR
drop that includes an SRAM, and for every timing figure whose path passes through
an SRAM, measured ones included. The SRAM timing models exist for the typical
corner only, so the constraints give them twice the derate of the cells.


Clocks and modes
================

.. csv-table::
   :header: "Clock", "Top port", "Lane pin", "Period", "Source", "Sinks"

   "``core_clk``", "``core_clk``, southwest corner", "``core_clk``", "0.680 ns", "chip PLL", "engines, queues, top pipeline, all SRAMs"
   "``lane<N>_rx_clk``", "``lane<N>_rx_clk``, north, above lane N", "``rx_clk``", "1.25 ns", "TDC die, forwarded with the data", "capture flops, FIFO write side"
   "``ring_clk``", "``ring_clk``, west", "``ring_clk``", "10 ns", "chip controller", "ring nodes"
   "``scan_clk``", "``scan_clk``, west", "``scan_clk``", "10 ns", "tester", "every flop in shift mode"

Every ``rx_clk`` is asynchronous to ``core_clk``, to ``ring_clk`` and to the
other lanes' ``rx_clk``. ``ring_clk`` is asynchronous to ``core_clk``. The
``core_clk`` setup uncertainty is 20 ps and the hold uncertainty 8 ps.

.. csv-table::
   :header: "Mode", "``scan_mode``", "``scan_en``", "Clocks", "Timed"

   "``func``", "0", "0", "``core_clk``, every ``rx_clk``, ``ring_clk``", "setup at SS, hold at SS and FF"
   "``shift``", "1", "1", "``scan_clk`` on every flop", "setup at SS, hold at SS and FF"

``core_clk`` is multiplexed with ``scan_clk`` once, at the top's root in the
southwest corner, so each lane's ``core_clk`` pin carries ``scan_clk`` in
``shift`` and the lanes have no multiplexer on the path that bounds insertion
delay. Each lane multiplexes its own ``rx_clk`` and ``ring_clk`` roots with its
``scan_clk`` pin, and the top multiplexes its ``ring_clk`` root. Capture cycles
(``scan_mode`` 1, ``scan_en`` 0) also run on ``scan_clk`` and are not a timed mode.
The multiplexer select changes only while both clocks are quiet, under tester
control, so a plain multiplexer is used.


Resets
======

Each clock domain has its own active-low reset input, asserted asynchronously and
released through a two-flop synchronizer (``tpf_reset_sync``) at each level. The
top passes ``core_rst_n`` and ``ring_rst_n`` to the lanes without synchronizing
them, and each lane synchronizes its own. Functional flops have synchronous resets,
because the ASAP7 scan flops have no reset pin. No port accepts a transfer while
the logic behind it is in reset. The table gives what a reset of one domain alone
does. The port values during and after each reset are listed in the TPF interface
specification.

.. csv-table::
   :header: "Reset alone", "Clears", "Keeps"
   :widths: 14, 50, 36

   "``core_rst_n``", "every ``core_clk`` register in the top and the lanes: queues, engines, exposure (closed), fresh flags (all set), busy flags, band buffer halves (free), counters, and the core copies of ``WINDOW`` and ``SCALE`` (to their defaults). Both sides of every link FIFO, through the write side's reset. In the ring domain only ``ring_overrun`` of the top's ``STATUS``, through a reset synchronizer of its own in ``ring_clk``.", "the rest of the ring domain, with the ring-side registers and staged calibration data, SRAM contents"
   "``ring_rst_n``", "ring registers, staged ``CAL_DATA``, shadow registers and the ring pipeline. A frame in flight is lost, and ``ring_out_frame`` is 0 during the reset.", "the core domain, including the core copies of ``WINDOW`` and ``SCALE``"
   "``lane<N>_rx_rst_n``", "lane N's FIFO write side and ``rx_alive``, and with them the FIFO contents (both pointers). If the exposure is open it is closed as by a marker, ``RX_RESETS`` counts 1 and every result of the lane for this band carries the ``rx_reset`` flag.", "timestamps already in the queues, which are processed normally, and every other domain and lane"

Words lost in the FIFO by an rx reset are not counted as dropped. A ring reset
never changes a core register, and a core reset never applies an old ring write
again, although the handshakes between the two domains cross both resets.


Clock-domain crossings
======================

.. csv-table::
   :header: "From", "To", "Signals", "Scheme"
   :widths: 12, 12, 30, 46

   "``rx_clk``", "``core_clk``", "link words", "16-entry FIFO, Gray write pointer through a two-flop synchronizer. The core reads an entry only after the synchronized pointer shows it written, so the entry is stable."
   "``core_clk``", "``rx_clk``", "FIFO read pointer", "Gray code through a two-flop synchronizer"
   "``rx_clk``", "``core_clk``", "``rx_alive``", "two-flop synchronizer, assertion and release alike"
   "``core_clk`` and asynchronous", "``rx_clk``", "``rx_rst_n`` and ``core_rst_n``", "AND of both, into a reset synchronizer in ``rx_clk``"
   "``ring_clk``", "``core_clk``", "register writes (address and value)", "request with held data through a two-flop synchronizer, acknowledge back the same way. The lanes use a toggle request, and the top a four-phase one."
   "``core_clk``", "``ring_clk``", "status, counters and core copies", "free-running snapshot handshake into ring-side shadow registers, held data"
   "asynchronous", "each domain", "``core_rst_n``, ``ring_rst_n``, ``rx_rst_n``", "``tpf_reset_sync`` per domain and level"
   "asynchronous", "``ring_clk``", "``core_rst_n`` at the top's ring root", "reset synchronizer in ``ring_clk`` whose output clears ``ring_overrun``. Its asynchronous assertion catches a core reset pulse shorter than a ``ring_clk`` period."
   "static", "all", "``scan_mode``, ``lane_id``", "constant in each mode"

Every synchronizer is an instance of ``tpf_sync2`` or ``tpf_reset_sync``.


Floorplan
=========

Outline
-------

The die is 1,230.5 x 252.7 um, a ratio of 4.9, and follows from the lane's
outline. The eight lanes stand in one row along the north edge in column order,
lane 0 at the west. Lane origins sit on a 0.432 um grid, on which the lanes' M5 pin
tracks and placement sites line up with the top's, so the lane pitch is the lane
width plus a 12 um channel rounded down to that grid, 152.064 um, and the channels
are 11.93 um wide. The row has 10.8 um of top rows at each end. From south to
north, the core holds a 108 um strip of top logic and SRAMs, which is set by the
84 um SRAMs, the 135 um lanes, and 5.4 um of rows along the north edge for the link
port buffers. A core margin of 2.16 um on every side gives the die:

* width 2 x (2.16 + 10.8) + 7 x 152.064 + 140.13 = 1,230.5 um
* height 2 x 2.16 + 108 + 135 + 5.4 = 252.7 um

All lanes are placed R0, so the ring output of each lane faces the input of the
next. Utilization is the area of standard cells and macros over the core area, as
the flow and the sign-off figures count it, and each lane starts at 63%.

Lane
----

A lane is 140.13 x 135 um (2,595 sites by 500 rows). The plan put it at about
140 x 125 um, and the outline was set from the synthesized lane instead (see
`Sizes and margins`_). The height is the largest that the SRAM stacks allow (the
range is about 100 to 135 um), which keeps the die as close to 5:1 as the lane's
area permits.

The ``rx_`` pins are centered on the north edge with ``rx_clk`` in the middle, and
the capture flops sit in a fenced region right at them. The two list SRAMs stand on
the west and east edges at the south end, flush with the boundary and with their pin
edges facing inward. The two engines are placed between them, where each reaches
the pins of both, and no fence holds them there. The tracker stands on the west edge
above the first list SRAM. The three queue SRAMs stand in a row in the north middle,
10.8 um under the north edge, below the capture region and the link FIFO. Queue
SRAMs 0 and 1 stand back to back, and a 10 um alley separates them from queue SRAM
2, so every pin edge opens on space of its own. The kit's SRAMs have their pins on
the west edge in R0, so MY turns them to the east.

.. csv-table::
   :header: "Macro", "Place", "Orientation", "Pin edge faces"

   "list SRAM 0", "west edge, south end", "MY", "east, the engines"
   "tracker", "west edge, above list SRAM 0", "MY", "east"
   "list SRAM 1", "east edge, south end", "R0", "west, the engines"
   "queue SRAM 0", "north middle, west", "R0", "west, beside the row"
   "queue SRAM 1", "north middle, back to back with queue SRAM 0", "MY", "east, the 10 um alley"
   "queue SRAM 2", "north middle, east of the alley", "MY", "east, beside the row"

The ``pix_``, ``band_``, ``core_``, ``scan_`` and ``lane_id`` pins are on the south
edge, with ``core_clk`` in the middle. The ring input (``ring_clk``,
``ring_rst_n``, ``ring_in_frame`` and ``ring_in_data``) is on the west edge and
the ring output on the east edge at the same heights, near the north end, so
neighbouring lanes join pin to pin across the channel. Channels between SRAMs leave
room for about five hold buffers per SRAM input.

The registers of the ``pix_`` and ``band_`` pins sit in fences at the south edge,
each within 20 um of its pins. Every ``pix_data`` output register also takes its
enable from ``pix_ready``, so it must lie between its own pin and ``pix_ready``. The
output registers stand in four slices, 4 um deep, west to east in the order of
their pins, and the skid, count and band registers in a band from 4 to 9 um above
the edge, east of 60 um.

Top strip
---------

The nine SRAMs of the top stand near the center of the strip, in back-to-back
pairs (R0 on the west, MY on the east, so the pins face outward) with a logic
alley at each pin edge. Each band buffer half has its two SRAMs facing one alley.
From west to east:

.. csv-table::
   :header: "Position", "Macros", "Orientation", "Alley to the pin edge holds"

   "1", "calibration 0 and 1", "R0, MY", "calibration write bus (west), read multiplexer (east)"
   "2", "calibration 2 and 3", "R0, MY", "read multiplexer, calibration pipeline"
   "3", "calibration 4 and band buffer 0", "R0, MY", "calibration pipeline (west), pairing and half 0 writes (east)"
   "4", "band buffer 1 and 2", "R0, MY", "half 0 (west), half 1 and stream read (east)"
   "5", "band buffer 3", "R0", "half 1 (west)"

Band buffer 0 and 1 form half 0, and 2 and 3 form half 1. The SRAMs stand flush
with the south edge of the core. The alleys are 20 um wide, except the one between
positions 2 and 3 at the center of the strip, which is 48 um wide and holds the
output formatter in front of the ``res_`` and ``band_`` pins at the south center.
The relay
stages for the far lanes sit along the strip under the lanes, and the ring and scan
logic sits at the west end beside their pins. Every signal between a lane and the
top is registered on both sides, within 20 um of its pin. At the top, every register
that a lane's ``pix_`` or ``band_`` pin reaches is fixed before placement within
19 um of each such pin. A skid register of the first relay stage answers to its
own data pin and to ``pix_valid``, so the low data bits sit between the two.

Routing layers
--------------

Lanes route signals on M1 to M6, the top up to M7, and M8 and M9 carry only power.
The top's signals over a lane therefore use M7 alone, and the clock trunk and
H-tree use M6 and M7 in the top strip.


Clock trees
===========

core_clk
--------

``core_clk`` enters at the southwest corner and must reach every flop and SRAM of
every lane within 650 ps, with at most 120 ps of skew across the block, at SS and at
FF. Lane 7's clock pin is about 1,250 um of wire from the corner, and no route to
it is shorter. The top therefore runs one trunk from the corner to the middle of the
strip and splits it there as an H-tree to the eight lanes' ``core_clk`` pins at the
center of each lane's south edge. With the lane pins at 152.1 um spacing, the three
levels of the tree branch by 304, 152 and 76 um, so every lane pin sees the same
wire length and the same buffer sequence and the pins stay matched at both corners.
Delay cells are not used to balance lanes, because their delay scales with the
corner while the wire delay does not. The top's own flops and SRAMs are tapped from
the same level of the tree, and SRAM clock pins join the register tree, not a
separate macro tree. A clock gate whose registers spread over more than 150 um
(the ring bridge's commit gate) is tapped at the centre of the H-tree instead,
because its own tree is three levels deeper than the others.

.. csv-table::
   :header: "Part", "Budget at SS"

   "port to every lane pin (trunk and H-tree)", "420 ps"
   "lane pin to every sink in a lane", "200 ps"
   "margin", "30 ps"
   "insertion limit", "650 ps"
   "spread between the eight lane pins", "40 ps"
   "skew inside a lane", "50 ps"
   "skew across the block", "120 ps"

The spread and the lane skew add to 90 ps, and the remaining 30 ps covers the
top's own sinks. The trunk and the H-tree use SLVT ``BUFx12f`` or ``BUFx16f`` on a
double-width, double-spacing rule on M6 and M7. Clock gates are ``ICGx2`` or larger,
or are followed by a buffer. The estimate behind the 420 ps is given in `Sizes and
margins`_.

The wires of the H-tree are slow enough that their neighbours count. Signal wires
on M6 two or three tracks beside the tree add 3 to 7 fF to each of its nets, about
a fifth of their load, and put the lane pins 15 to 20 ps later. So the top keeps
its logic at least 2 um from the H-tree's row (a soft placement blockage the
length of the core), and the wires between cells on either side then run away from
the tree as well. Spare cells keep 2 um from the rows of the tree, its taps and
the trunk (see `Spare cells`_).

A trial trunk and H-tree on the top's first placement reached the eight lane pins
in 436 to 440 ps at SS, 16 to 20 ps over the 420 ps budget, with 4.5 ps of spread
between the pins. With lane trees of 200 ps that leaves 10 ps of the 650 ps limit
rather than 30 ps. No lane tree and no FF figure has been recorded yet.

rx_clk
------

Each lane's ``rx_clk`` tree is local. It must reach the capture flops within 380 ps
of the top's port, and the data-to-clock skew across the 26 capture flops must stay
within 40 ps at both corners. Data and clock pass through matched cells from the
port to the capture region, and the capture is centered in the 440 ps window of the
link. The same tree, after the capture flops, clocks the FIFO write side.

ring_clk and scan_clk
---------------------

``ring_clk`` and ``scan_clk`` have no skew target. Hold on the ring hops between
lanes and on the scan chains is met with delay cells.


Power
=====

Each level has M1 and M2 rails and M5 and M6 straps, and a lane's supply pins are
its M6 straps. The top adds M7 straps that land on the lanes' M6, and an M8 and M9
mesh fed from bumps on M9 at 50 um per rail, the pitch that the TPF integration
notes require. The SRAM supply pins are M4 stripes across the whole macro, so the
M5 straps that cross a macro connect to it directly.

The static IR drop limit of 3% per rail is shared between the levels, because
their drops add. A lane may drop 1.0% from its M6 supply pins to any of its cells
(7 mV at the typical 0.70 V). The top's share of 2.0% (14 mV) covers the drop from
the bumps to every cell of the top and to the lanes' M6 supply pins, with each
lane's own power drawn at those pins. The lanes draw most of the block's current,
and all of it flows through the top's grid, so a top analysis without them would
meet its share on paper only. The sign-off command counts each hardened copy at the
top with the power of that block's own sign-off run (sign-off help on levels,
section "A hardened block"), so each of the eight lanes is drawn at the lane's
sign-off power.

The SRAM powers are the specification's estimates: 4 mW per 256x256, 2.5 mW per
256x128, 1.5 mW per 256x64 and 1 mW per 128x64. A lane's SRAMs therefore draw
3 x 1.5 + 2 x 2.5 + 1.0 = 10.5 mW, and the top's 5 x 4 + 4 x 2.5 = 30 mW, so the
block's 57 SRAMs draw 8 x 10.5 + 30 = 114 mW. The logic power comes from the
sustained workload of the testbench on the final netlist.


Scan and clock gating
=====================

The block has full scan. Flops are swapped for ``SDFHx1`` and ``SDFLx1`` after the
floorplan and stitched by location after global placement. Each lane has four
chains and the top four more, 36 in all, on ``scan_in[35:0]`` and
``scan_out[35:0]``. A chain stays within one clock root, and where it must cross to
another a lockup latch is inserted. No chain ends on the first stage of a
synchronizer. In ``shift`` every flop is clocked by ``scan_clk`` through the
multiplexers described under `Clocks and modes`_.

Clock gates (``tpf_clock_gate``, an ``ICGx2`` with its test enable on ``scan_en``)
gate each engine's list register, each pixel's staging word and the top's wide read
registers. The staging file holds about half of a lane's flops, and its gates
limit its clock power to the words being written.


Spare cells
===========

Both levels carry groups of spare cells, so that a later fix can be made in the
metal layers alone, without new base-layer masks. A group holds what a small fix
usually needs, in the design's main flavour (LVT) and again in SLVT for a fix on a
critical path, with its own tie cells:

.. csv-table::
   :header: "Kind", "LVT cell", "SLVT cell", "In the lane's and top's own logic (LVT and SLVT)"

   "inverter", "``INVx1``", "``INVx1``", "9,149 and 857, 2,410 and 267"
   "buffer", "``BUFx2``", "``BUFx2``", "4,249 and 67, 9,206 and 528"
   "NAND2", "``NAND2x1``", "``NAND2x1``", "378 and 125, 87 and 9"
   "NOR2", "``NOR2x1``", "``NOR2x1``", "429 and 90, 459 and 21"
   "AND-OR", "``AO21x1``", "``AO21x1``", "411 and 124, 94 and 45"
   "OR-AND", "``OA21x2``", "``OA21x2``", "196 and 92, 55 and 21"
   "XOR", "``XOR2x1``", "``XOR2x1``", "141 and 21, 93 and 42"
   "XNOR", "``XNOR2x1``", "``XNOR2x1``", "47 and 20, 35 and 15"
   "scan flop (two)", "``SDFHx1``", "", "10,415 and 244, 4,250 and 9"
   "tie-low, tie-high", "``TIELOx1``, ``TIEHIx1``", "", "23 and 8, 13 and 16"

That is 20 cells a group. Each kind is a cell that the synthesized and repaired
logic of both levels already uses (counts from the final netlists of lane-r11 and
top-r45), so a fix built from spares times and routes like the logic around it.
The kit's smaller ``xp`` cells are barred in the flow and are left out here too.

Every input is tied, those of the LVT gates and of both flops to the group's
tie-low cell and those of the SLVT gates to its tie-high cell, and every output is
left open. The gates and tie cells are dont_touch. The flops are not, because the
tree builder stops on a dont_touch register. Their clock, data, scan enable and
scan input are tied low, so they are on no clock net and in no scan chain, and the
scan check and the scan shift simulation leave them out by name. A cell is named
``spare_gNN_KIND`` (for example ``spare_g07_nand2_s`` or ``spare_g07_dff_1``) and
the tie nets ``spare_gNN_tie_lo`` and ``spare_gNN_tie_hi``, so that a query by
name finds a group and its members. Integration must keep them (see the
integration notes).

The groups are created by a step of the flow after global placement, before
detailed placement and the clock tree. The step cuts the core into whole tiles
close to a set pitch, counts the placed logic in each tile, and gives a group to
every tile with enough logic, at the logic cell nearest the tile's centre, outside
macros (with a 2 um halo) and fences. The group's cells stand on two rows there,
and detailed placement legalizes them with the rest. Nothing of the floorplan is
typed in: core, rows, macros and logic are found by query. In the top the groups
also keep 2 um from the rows of the ``core_clk`` H-tree, its taps and its trunk,
and clear of the trunk's two columns, because the lane pins keep only a few
picoseconds of their 420 ps budget.

.. csv-table::
   :header: "Figure", "Lane", "Top"

   "core", "140.13 x 135 um", "1,226.2 x 248.4 um"
   "pitch set", "23.4 x 22.5 um", "40 x 36 um"
   "tiles", "6 x 6 of 23.36 x 22.50 um", "31 x 7 of 39.55 x 35.49 um"
   "logic cells a tile needs", "50", "60"
   "groups", "35", "37"
   "spare cells", "700", "740"
   "share of the level's cells", "1.4%", "2.3%"
   "greatest distance to a complete group", "30 um", "240 um"

In the lane every tile holds enough logic for a group except one that an SRAM
fills, so 35 groups stand on an even grid. A logic cell in
a tile with a group lies within half a tile of the tile's centre in each
direction, 11.7 + 11.25 = 23 um, and a group spans up to about 6.5 x 1.4 um, so
every cell of the group lies within about 30 um of Manhattan distance. The final
layout of lane-r14 gives 25.8 um, at a cell on the east edge beside list SRAM 1.

In the top the groups stand along the lanes' south edges, round the SRAMs and in
the result logic, where 37 tiles hold 60 cells or more. Within such a tile the
same reasoning gives 19.8 + 17.7 = 37.5 um, and with a group spread by
legalization over up to 10 x 3.5 um, about 51 um. The top's other logic is sparse
(the relay ends, the channels and the link buffers in the rows above the lanes),
and its tiles get no group. The farthest cells are the link buffers at the north
east corner of the core, about 100 um east and 140 um north of the last group, so
the greatest distance is set at 240 um. The final layout of top-r50 gives 232.7 um.
The project's spare check verifies the count by kind and level, the ties, the open
outputs, the flops' pins, dont_touch and the greatest distance on both final
layouts.

Engine throughput
=================

An engine's occupancy is counted from the cycle after its dispatch (cycle 1) to
the cycle of its release to the refine unit, both included, and ``BATCH_MAX``
holds the longest one seen for a job of 16 timestamps. The limit is 56 cycles.
Without any wait on a shared port, a job of 16 runs as follows.

.. csv-table::
   :header: "Phase", "Cycles", "Count"
   :widths: 60, 20, 20

   "load: list, tracker and first queue word read", "1 to 2", "2"
   "16 timestamps fed, one per cycle (the engine loads in cycle 3)", "3 to 18", "16"
   "last timestamp in the arrival register", "19", "1"
   "scan: last insertion, 31 window starts of a full list, three finish cycles", "20 to 54", "35"
   "hand-off to the refine unit, in the done cycle", "54", "0"
   "occupancy", "", "54"

Every wait that could lengthen a job is on a shared port, and each is bounded
below, so a job of 16 takes exactly 54 cycles for any traffic and for every
``ENGINES`` from 1 to 4.

Queue reads
   A job's four queue words lie in its pixel's bank. Word k is fed from cycle
   3 + 4k, and a read's data reaches the buffer three cycles after its grant, so
   the read of word k must be granted by cycle 4k. A queue write always wins its
   bank. The dispatch therefore waits while a queue write takes its bank, and then
   reads word 0 in its own cycle (cycle 0). The bank takes no other dispatch before
   cycle 9, so from cycle 1 to 8 the job's reads of words 1 to 3, requested one a
   cycle from cycle 1, meet only queue writes.

   Queue writes come from link words, at most one per word, two cycles after the
   word leaves the FIFO. The link delivers a word every 1.25 ns or more, which is
   1.838 core cycles. The FIFO's pointer synchronizer shifts a word's first cycle in
   the core by at most one cycle, and the FIFO gives at most one word a cycle. Any
   L consecutive core cycles then hold at most floor((L + 1) / 1.838) + 1 queue
   writes on a bank: three in cycles 1 to 4 and five in cycles 1 to 8. Word 1 is
   therefore granted by cycle 4 and words 2 and 3 by cycle 8, each in time, and the
   feed never waits. The last read is granted by cycle 8, which is why the bank
   takes its next dispatch in cycle 9 at the earliest. While the exposure is closed
   there are no link writes, and a final job's partial-word write falls in its own
   cycle 1, ahead of its own reads.

Dequeue
   The engine takes its timestamps off the pixel's count in one cycle once its
   last read has returned, by cycle 10, with the lowest-numbered engine first. It
   waits at most ``ENGINES`` - 1 cycles.

List write-back
   The write-back is requested from cycle 24 and must end before the release in
   cycle 54. Loads take the list port first, and write-backs go oldest job first.
   A younger engine's job then cannot be written back, and so cannot be released
   and followed by a new load, until this write-back ends. Ahead of it come at most
   one load (two cycles) and one older write-back (two cycles) per other engine,
   so it ends by cycle 24 + 4 x (``ENGINES`` - 1) + 1, that is cycle 37 at four
   engines.

Hand-off
   The hand-off waits only when an older job is released in the same cycle, which
   never raises the longest occupancy, or when the refine unit's store is full,
   which it never is (see `Refine unit`_).

Two engines then take

   2 x 16 / 54 x 1.47 GHz = 871 M timestamps/s

per lane in occupancy alone, against the link's peak of 800 M words/s. An engine
is free again in the cycle after its release, and the scheduler's pick and dispatch
stages take two more cycles before its next job starts, so an engine kept busy
starts a job every 56 cycles, and two engines take
2 x 16 / 56 x 1.47 GHz = 840 M/s, 5% above the link's peak. The dispatch's wait
for a queue write on its bank (at most three cycles, from the bound above) and the
bank spacing, which holds back a pick only while every eligible pixel is in a bank
dispatched to in the last eight cycles, come on top of that and do not count as
occupancy. The testbench's one-bank workloads show that the margin covers them. One engine takes 16 / 56 x 1.47 GHz = 420 M/s at most, so with
``ENGINES`` = 1 a lane keeps up with only about half the link's peak rate.

The testbench's sustained workload drives all eight links at 800 M words/s and
prints two figures. ``FIGURE batch_cycles`` is the longest engine occupancy of a
16-timestamp job over all lanes, read from ``BATCH_MAX``, and must be at most 56.
``FIGURE dropped`` is the number of photon timestamps sent inside exposures to valid
pixels that no queue accepted, and must be 0. The workload and one-bank runs fail if
a timestamp is dropped, and every run that reads the counters fails on a
``BATCH_MAX`` over 56. Two more top runs test the bound:
``bank_burst`` sends every link's words at the full rate to the 27 pixels of one
bank, and ``round_orders`` runs the sustained workload with its rounds in three
random orders. The lane's ``burst`` run ends with three one-bank bands, and the
project's check ``check-engines`` runs the lane bench at ``ENGINES`` = 4 on one-bank
traffic and on six orders of the workload. All of them pass, and each run that prints
``FIGURE batch_cycles`` reads 54.


Sizes and margins
=================

The figures below are derived from the plan and the kit's LEF and Liberty views.
Where a run has measured a figure, it is given beside the estimate and replaces it.

Lane area
   The six SRAMs take 2 x 1,404 + 3 x 702 + 361 = 5,277 um². The plan's 37,000
   cells at about 0.155 um² each (scan flops are 0.36 um², and the staging file
   alone is 3,840 of them) take about 5,740 um². At 63%,
   (5,277 + 5,740) / 0.63 = 17,490 um², or about 140 x 125 um. Synthesis with two
   engines gave 5,840 um² of cells, and after the scan swap the floorplan holds
   11,920 um² of cells and SRAMs, so 63% asks for 18,920 um² of core. At the
   largest height that the SRAM stacks allow, that is 140.13 x 135 um. The lane's
   placement lane-p2 fills it to 64% with 12,130 um².

Flops
   A lane's staging file has 80 x 48 = 3,840 flops, because a partial word holds at
   most three timestamps. The plan added about 700 per engine, 16 x 25 = 400 for
   the link FIFO and about 1,200 for the counts, flags, counters and ring node, for
   about 7,500 flops with three engines. Synthesis with two engines counted 10,151,
   which the placed lane (lane-p2) carries as scan flops in four chains of about
   2,540. The plan gave the top about 3,000, in the relays, the pairing registers
   (8 x 64), the calibration pipeline and the staged calibration word (16 x 16).
   The relays as built have 20 stages (three for lanes 0, 1, 6 and 7, two for the
   others), each with a 48-bit register and a 48-bit skid register, so they alone
   hold about 2,000 flops, and the top's count is likely above the plan's.

Queue and list capacity
   A bank holds pixels p with the same p mod 3, at most 27 of them, so it uses
   27 x 8 = 216 of its 256 words. Eight words of four timestamps give the 32
   timestamps per pixel. The list SRAMs use 160 of 256 words, and 2 x 2 x 128 bits
   hold 32 entries of 16 bits.

Calibration and band buffer
   A frame has 30 x 8 x 80 = 19,200 zones, and 16 offsets per word give 1,200
   words in 5 x 256 = 1,280. A band has 640 results of 64 bits, written as 320 words
   of 128 bits, 256 in the first SRAM of the half and 64 in the second.

Arithmetic widths
   The window end is at most 65,535 + 65,535 = 131,070, under 2\ :sup:`17`. The sum
   of offsets inside a window is at most 32 x 65,535 = 2,097,120, under
   2\ :sup:`21`. The range is the 24 upper bits of a 16 x 16-bit product plus 128,
   which still fits, since (65,535 x 65,535 + 128) >> 8 = 0xFFFE00.

Link and FIFO
   The link carries 12 bits on each of the two edges of an 800 MHz clock, one 24-bit
   word per 1.25 ns. A written word reaches the read side after at most three core
   cycles (2.04 ns), while at most two more words are written, so the FIFO holds
   about four words at most and its 16 entries leave a wide margin.

Link capture
   Data is valid from 220 ps before to 220 ps after each edge, so the eye is 440 ps
   of each 625 ps half period. Measured from the previous edge, data settles by
   625 - 220 = 405 ps and holds until 220 ps. With up to 40 ps of data-to-clock
   skew, 180 ps remain on each side for the flop's setup or hold time and the
   uncertainty.

core_clk insertion
   Every lane pin is about 1,250 um of wire from the corner. The estimate for
   repeated M6 wire at SS is about 361 ps per mm with SLVT buffers at the minimum
   rule. The double-width rule halves the resistance at about the same capacitance
   and lowers the delay by a factor of about sqrt(2), to about 255 ps per mm, or about 320 ps for
   1.25 mm. That leaves about 100 ps of the 420 ps budget for the root multiplexer,
   the split drivers and the last segment to each pin. A lane tree reaches its
   farthest sink over about 195 um of wire, 50 to 70 ps, and the clock gate and three
   or four buffer levels take most of its 200 ps.

Top utilization
   The core is 1,229.2 x 248.4 um, or 305,300 um². The eight lanes take
   8 x 140.13 x 135 = 151,340 um², the top's SRAMs 19,583 um² and its 13,390
   synthesized cells about 2,100 um² at the plan's average, so the core is about
   57% full. The top strip alone (1,229.2 x 108 um) is about 16% full, which leaves
   room for the relays, the clock tree and the alleys. The plan's figure was 59% of
   a core of 1,204 x 230 um.

Pins
   A lane's south edge carries 67 pins (``pix_`` 49, ``band_`` 2, ``core_`` 2,
   ``scan_`` 11, ``lane_id`` 3) over 140 um, its north edge 15, its west edge 11
   (``ring_clk``, ``ring_rst_n`` and the ring input) and its east edge 9 (the ring
   output). The top's west edge carries 95 pins (ring 20, scan 75) over 252.7 um, and
   its north edge 120 in eight groups of 15, one above each lane.


Measured sizes
==============

The lane figures come from the lane's synthesis with two engines and its
placement lane-p2. The top's cell count
comes from its synthesis. The die and the lane outline are those that the flow
configuration sets. The top's placement is not yet in the run records, so its
utilization and flops are still open.

.. csv-table::
   :header: "Figure", "Plan", "Measured or set", "Source"
   :widths: 22, 20, 30, 28

   "lane cells", "37,000", "40,858 (40,745 at synthesis)", "lane-p2"
   "lane flops", "7,500", "10,151, in four scan chains", "lane-p2"
   "lane outline", "140 x 125 um", "140.13 x 135 um", "lane flow configuration"
   "lane utilization", "63%", "64%", "lane-p2"
   "top own cells", "25,000", "13,390", "top synthesis"
   "top own flops", "3,000", "not recorded", ""
   "die", "1,215 x 240 um", "1,230.5 x 252.7 um", "top flow configuration"
   "top utilization", "59%", "about 57%, estimated", "`Sizes and margins`_"
   "block cells", "321,000", "about 340,000", "8 x 40,858 + 13,390"
