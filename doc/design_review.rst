=============
Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. Rows R1 to R12 come from the first review and S1 to S5
from a second review of the plan. Each row gives the failing case that was shown,
its severity, the change made to the plan and the run or check that covers it.
Figures marked as estimates were worked by hand from the kit's LEF and Liberty
views, without a tool run. Bench runs are named as the lane bench (``tpf_lane_tb``)
and the top bench (``tpf_top_tb``) select them with ``+test=``.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Lane 7 reports done as its 80th result enters the top, so the halves swap
       and ``band_ready`` rises while pixel 79 is still in the relays. It then
       reads the next band's offset and is written into the next band's half, and
       ``band_ready`` stays high long enough for a second start to be taken.
     - high
     - A band is complete at the top's 320th pair write. Each half keeps its state
       and band index, each result carries its half, and ``band_ready`` falls in
       the cycle after a taken ``band_start``.
     - top bench ``late_lane``
   * - R2
     - With ``res_ready`` held low, band 1 fills the other half and the halves swap
       while most of band 0 is unsent, so its tail is lost without a count.
     - medium
     - Halves are free, filling, full or streaming. A full half streams only after
       the other has sent its last beat, and ``band_ready`` needs a free half.
     - top bench ``stall``
   * - R3
     - The six lane SRAMs stack to 2 x 84 + 3 x 42 + 21.6 = 315.6 um against two
       lane edges of 125 um, and one list and one queue SRAM alone need 126 um.
     - high
     - List SRAMs on the west and east edges at the south end, the tracker above the
       west one, and the queue SRAMs in a row in the north middle with alleys at
       their pin edges.
     - lane floorplan run, the project's floorplan check in CI, sign-off
       ``macros``
   * - R4
     - Estimate. Lane 7's pin is 1,254 um of wire from the corner, which costs 453
       to 517 ps of repeated M6 at SS against a trunk budget of 380 ps. With the
       lane tree, a scan multiplexer in each lane and single-strength clock gates,
       insertion reaches 713 to 817 ps against the 650 ps limit.
     - high
     - One scan multiplexer at the top's root, an SLVT trunk and H-tree on a
       double-width rule, clock gates of x2 or larger, and a budget of 420 ps to
       the lane pins and 200 ps inside a lane. Trial trees confirm it at the first
       floorplan.
     - the project's insertion and skew script on the trial trees and every routed
       run at SS and FF, sign-off ``clocks``
   * - R5
     - Estimate. Padding lane 0, 190 um from the corner, with about 21 buffer
       stages to match lane 7 at SS leaves 87 ps of spread between lane pins at FF
       against 40 ps, and 127 to 137 ps of block skew against 120 ps.
     - high
     - An H-tree from the middle of the strip gives every lane pin the same wire
       and buffers, and the top's own sinks are tapped from the same level.
     - the same script, reporting the spread between lane pins at SS and FF
   * - R6
     - A short ``core_rst_n`` pulse clears the FIFO read pointer while the write
       pointer keeps its value, so the core reads queued words again and a stale
       marker can end the exposure. An rx reset during an exposure discards a
       queued marker, and the band never completes.
     - high
     - The FIFO is reset by either domain's reset, so both pointers clear
       together. An rx reset during an open exposure closes it and is counted and
       flagged.
     - lane bench ``rx_reset``, ``core_reset`` and ``ring_reset``, top bench
       ``rx_reset``, ``core_reset`` and ``ring_reset``
   * - R7
     - An engine finishes pixel 0 with every engine idle, and the read-out reads
       pixel 0's tracker before the refine unit has written it. At low light the
       read-out starts before any flush job.
     - high
     - A pixel is busy until its refine write. The read-out waits for the marker,
       no pending or staged timestamps, idle engines and an empty refine unit.
     - lane bench ``lowlight``
   * - R8
     - Clearing 80 tracker words takes 80 cycles. If the exposure opens first,
       pixel 79 merges the previous band's list, and if the clear comes first,
       about 43 photons arrive against a 16-entry FIFO.
     - medium
     - 80 fresh flags and the per-pixel counts are set and cleared in one cycle at
       ``band_start``, and a fresh pixel's list and tracker word are taken as
       empty.
     - lane bench ``burst``
   * - R9
     - The kit's SRAM models OR each write into the old word, so rewriting 0x0123
       with 0x0F00 reads back 0x0F23, and queue, list and band buffer words are all
       rewritten.
     - medium
     - Plain overwrite models of all four macros stand behind the wrappers.
     - lane bench ``workload`` and top bench ``workload``, which rewrite every kind
       of SRAM word, sign-off ``macros``
   * - R10
     - With W = 32 and t[31] = 65,520 the 16-bit window end wraps to 16, and the
       count reads 33 and wins the window search.
     - medium
     - The window compare is 17 bits wide.
     - lane bench ``fullscale``
   * - R11
     - A binary framing-error counter in ``rx_clk`` read raw over the ring can
       return 0x01FF as it steps from 0x00FF to 0x0100.
     - medium
     - A framing error travels as a 25th FIFO bit and is counted in the core.
     - lane bench ``framing``, sign-off ``crossings``
   * - R12
     - Estimate. At 140 x 125 um the 37,000 cells fill only about 40% of the space
       that the SRAMs leave, when utilization is counted over that space alone, so
       the outline and the 63% target disagree.
     - medium
     - Utilization is counted as cells and macros over the core. The lane's area
       comes from the first synthesis with scan flops, and its aspect ratio keeps
       the die near 5:1.
     - the project's utilization check on the first floorplan in CI, the outline
       recorded at RTL freeze
   * - S1
     - An ``rx_rst_n`` assertion clears ``rx_alive`` asynchronously, and that edge
       reaches live ``core_clk`` logic at any point in the cycle, so the read side
       and the exposure control can go metastable.
     - high
     - ``rx_alive`` passes into ``core_clk`` through a plain two-flop synchronizer,
       for assertion and release alike.
     - lane bench ``rx_reset``, in its first band (``rx_rst_n`` asserted in
       mid-traffic with ``rx_clk`` and ``core_clk`` running: the accepted words are a
       prefix of those sent, none is read again, and every result and ``STATUS``
       carry the rx reset flag), top bench ``rx_reset``, sign-off ``crossings``
   * - S2
     - A link reset while ``rx_clk`` is stopped clears the read pointer at once and
       the synchronously reset write pointer only when ``rx_clk`` runs again. The
       core then reads the old words a second time, the last marker among them.
     - high
     - The read side is held in reset until the synchronized ``rx_alive`` shows
       that the write side has cleared its pointer.
     - lane bench ``rx_reset``, in its part with ``rx_clk`` stopped across a
       ``band_start``: ``rx_rst_n`` pulses low and high while ``rx_clk`` is stopped,
       the next band starts, and only then does ``rx_clk`` run; no old word or
       marker enters the new band
   * - S3
     - The ``res_`` and ``band_`` budgets of 300 and 340 ps state no clock
       reference, while the insertion to the port registers is nearly the full
       680 ps period. Counted from the ideal or the propagated clock, the same
       budget differs by almost a cycle.
     - high
     - The budgets refer to a clock that arrives with this block's mean insertion
       delay at the port registers, as the SDC sets with ``at_mean_arrival``. The
       TPF integration notes give the insertion range at each corner as a
       requirement on the clocks of the output formatter and the sensor sequencer.
     - sign-off ``clocks`` and ``sdc``, and the project's flat timing, which gives
       the range of the top's register insertion at SS and FF for the TPF
       integration notes
   * - S4
     - The top's IR-drop run includes no current for the eight lanes, which draw
       most of the block's current through the top's grid, so the top's 2.0%
       share is met on paper only.
     - high
     - The top's run counts each lane at the lane's own sign-off power, drawn at
       its M6 supply pins.
     - the top's sign-off ``ir``
   * - S5
     - A calibration write during an open band meets the result pipeline's reads on
       the calibration SRAM port, and the plan gives no outcome for it.
     - medium
     - A calibration write is accepted at any time and stalls the result pipeline
       for one cycle. Results that read their offset after the commit use the new
       word.
     - top bench ``cal_write``: band 20's words are committed while its exposure
       is open, band 21's words while band 20's results pass the calibration
       stage, and four of band 20's words are rewritten while the second band 20
       is open, whose results then use the new offsets
