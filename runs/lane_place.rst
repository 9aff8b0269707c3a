=====================
Lane placement, first
=====================

The lane was synthesized, floorplanned, scan-swapped, stitched and placed at full size with two sort engines,
on a core of 140.13 x 135 um at 63% starting utilization. Eight such lanes with 12 um channels give a die of about
1,205 x 240 um, 5.0:1.

The first placement of the complete RTL (lane-p1, run from a working copy before commit 8e27020, still with three
engines) missed setup by 9.3 ps, 36.2 ps in total, all in the sort engines' window scan. The path runs from ``scan_valid`` through a 32:1
select of the window start, built by synthesis as a chain of OA332 cells, to the compare and the count of
``best_count``::

   g_engine[1].u_control.u_engine.scan_valid  ->  ...OA332x1 x6...  ->  best_count[5]
   651.3 ps arrival, 642.0 ps required, slack -9.3 ps (SLVT throughout)

Between the two runs the lane went from three engines to two (commit 80a251b, for the planned size), and the
lane's own paths flagged by synthesis were restructured. lane-p2, at commit 8e27020, met setup with 22.0 ps to
spare and no failing endpoint. The same path is still the worst, now 609 ps over 24 cell levels, so the clock tree and routing are likely to take its
margin. The scan is being moved one cycle earlier in the RTL before routing.

============================== ========= =========
Figure                         lane-p1   lane-p2
============================== ========= =========
Cells after repair             n/a       40,858
Setup WNS (ps)                 -9.3      +22.0
Setup TNS (ps)                 -36.2     0
Hold WNS (ps, ideal clocks)    +23.1     +22.7
SLVT share of cells            n/a       9.0%
Scan flops in four chains      n/a       10,151
============================== ========= =========

Not checked in these runs: the fast corner, clock trees, routing and any sign-off check but the early one.
The chains were traced on the placed database by hand, not by a committed check.
