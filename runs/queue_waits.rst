=====================================
Queue waits and the 56-cycle occupancy
=====================================

Release 1.4 let a job of 16 timestamps occupy its engine for up to 61 cycles, against the limit of 56, when
the links sent at full rate to the pixels of one queue bank. The benches' own workloads had read 56 and 55,
because in their one fixed order of rounds the writes seldom bunched on one bank.

Cause
=====

A queue write always wins its bank, the dispatch's read of a job's first word comes next and engine reads
follow, lower engine first. The first word had no slack and each later word one cycle, in the engine's
two-word buffer. When every pixel of a bank completes a word in the same round, the bank is written nearly
every second cycle and sometimes twice in a row, so a read lost a run of cycles, and every lost cycle beyond
the slack delayed the job by one. A higher engine also lost to lower engines' reads.

Fix
===

RTL in commit 44ae46f, derived in the specification's Engine throughput section:

- the scheduler holds a dispatch while a queue write takes its bank, so the dispatch always reads word 0;
- after a dispatch the bank takes no other dispatch for eight cycles, so no other job reads it meanwhile;
- the engine buffers all four words and requests them one a cycle from its first cycle;
- list write-backs go oldest job first.

Queue writes on one bank come at most floor((L + 1) / 1.838) + 1 in any L core cycles, so words 1 to 3 are
granted by cycle 8, before the feed needs them, and a job of 16 takes 54 cycles for any traffic.

Tests
=====

Each fails on release 1.4's RTL and passes on commit 44ae46f. Figures are ``BATCH_MAX``, the longest occupancy
of a job of 16 over the lanes, from the testbench (sign-off's simulator for the top and the lane bench, the
project's simulator for the check at ``ENGINES`` = 4).

.. csv-table::
   :header: "Run", "Input", "Release 1.4", "Now"
   :widths: 22, 46, 16, 16

   "top ``bank_burst``", "every link at full rate to one bank's 27 pixels, 64 shuffled rounds", "58 to 60, fail", "54"
   "top ``round_orders``", "sustained workload, three bands in three random orders, links a few ps apart", "57, fail", "54"
   "top ``workload``", "sustained workload, one fixed order", "56", "54"
   "lane ``burst``", "ends with three one-bank bands of about 1,500 photons at full rate", "61, fail", "54"
   "``check-engines``", "lane at ``ENGINES`` = 4, two one-bank runs and six workload orders", "4 of 8 fail, up to 75", "8 of 8, all 54"

No timestamp was dropped in any run. ``check-engines`` also refuses a lane copy in which nothing changed, and
fails when the simulator is missing.

Timing of the lane
==================

The new RTL synthesized at normal effort came out with the clock out of reach (the synthesis note FLOW-042,
missed by 201 ps in its estimate, against 40 ps for release 1.4's RTL), and the routed lane kept the sort
engine's scan compare (``scan_valid`` to ``best_count``) short: -20.8 ps at SS after the ECO (lane-r12), and
-15.9 ps with the repair given a price of 20 for a percent of the period (lane-r13), where the repair had stopped
with a quarter of the core free. Three other syntheses of the same RTL (without the scheduler's write wait, with
release 1.4's list port, and at high effort) all read the clock out of reach, each with another worst path, so
no one change of the RTL was behind it. The high-effort netlist, laid out with the price of 20, closed: the
flops' worst setup at SS is +12.3 ps and hold at FF +10.4 ps (lane-r14), and sign-off's timing groups pass.

.. csv-table::
   :header: "Run", "Synthesis", "Repair price", "Setup at SS, flops (ps)", "Hold at FF (ps)"

   "lane-r12", "normal effort, 40,792 cells", "default", "-20.8", "+9.5"
   "lane-r13", "normal effort", "20", "-15.9", "+10.2"
   "lane-r14", "high effort, 39,990 cells", "20", "+12.3", "+10.4"

Not checked here: the lane's STATUS bit 4 against a short core reset. Read from the RTL and not simulated, a ring
reset after an overrun that a core reset has cleared toggles the lane's overrun crossing back and sets bit 4
again with no new overrun.
