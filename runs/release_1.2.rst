===========
Release 1.2
===========

Release 1.2 of TPF is commit 931aa7c. It was built from a fresh clone of that commit, placed beside the locked
limits as the working checkout is, with an empty build folder and an empty HOME, by ``make signoff
SIGNOFF_ARGS="--record -j 8"``, which rebuilt both levels to GDS, ran one whole sign-off run a level, lane first,
and then the project's own checks. It ended with exit 0 after 5,545 s.

The rebuilt layouts are the runs lane-r10 and top-r41 of ``runs.rst``: their final DEFs have the same checksums
as those of the runs that made the records (lane-r10 from release 1.1, top-r41 from the working build of this
round). The changes since release 1.1 and the runs behind them are in ``top_lane_pins.rst``.

Sign-off
========

============ ========================================================== ====================================
Level        Whole sign-off run                                         Excerpt
============ ========================================================== ====================================
``tpf_lane`` SIGNOFF PASS, 28 checks passed                             ``signoff_tpf_lane.txt``
``tpf_top``  SIGNOFF PASS, 29 checks passed                             ``signoff_tpf_top.txt``
============ ========================================================== ====================================

``lock`` passed in both runs: the project's copies of the locked limits equal the locked files, and both
configurations include them. Not applicable were ``frozen`` and ``rebuilt`` (nothing listed), ``antenna`` (the
kit has no antenna rules), ``faults`` (none listed) and ``record``, since ``--record`` wrote the figures to
``signoff.csv`` rather than compare them; ``levels`` was N/A at the lane, which holds no hardened block, and
passed at the top. Both runs wrote their figures to ``signoff.csv``.

The top's sign-off figures: setup +6.9 ps at SS (``band_index[2]``), hold +6.7 ps at FF in ``func``
(``res_ready``) and +13.2 ps in ``shift``, output paths +119.4 ps of setup and +62.5 ps of hold; static drop
1.23% on ``VDD`` and 1.26% on ``VSS``; 494.6 mW at TT in the workload. The lane's: setup 0.0 ps at SS at a
lockup latch that borrows, hold +10.0 ps at FF, drop 0.34% and 0.51%, 52.20 mW.

Project checks
==============

The flow-end checks of both levels passed; the final reports give the worst setup slack at SS and, beside it,
the worst at flops and SRAMs: lane 0.0 and +12.8 ps, top +7.3 and +7.3 ps, with hold +10.0 and +6.5 ps at FF.
The floorplan, routing-layer, scan and flavour checks passed at both levels, and so did the scan shift
simulation through every chain of both routed netlists. Flat timing passed in all four sessions, SS and FF in
``func`` and ``shift`` (``flat_timing_top-r41.txt``): 0.0 ps of setup at SS at a lockup latch and +7.1 ps at
flops and SRAMs, +6.5 ps of hold at FF; insertion 603.6 ps to the latest flop and 613.0 ps to the latest SRAM
pin at SS; the lane pins at 406.7 to 414.8 ps at SS. The bad inputs were each rejected: 9 of 9 for the
floorplan, routing, scan, flavour and flow-end checks (the flow-end check's new case, a report without the
setup slack at flops and SRAMs, among them), the scan shift with a cut chain, and flat timing's own.

The routed clock check passed at SS and FF. At SS the lane pins read 411.7, 411.4, 414.7, 415.2, 410.3, 410.5,
407.3 and 407.1 ps, lane 0 to lane 7, against the budget of 420 ps, with 8.1 ps of spread; insertion to any sink
613.3 ps against 650; skew across the block with the SRAM pins 109.7 ps against 120; capture data-to-clock skew
29.7 to 31.9 ps against 40. At FF the lane pins read 309.6 to 317.3 ps. ``signoff/pending`` lists nothing, so
every check of the run passed on its own.

The clock tree differs from the specification's plan in one respect, as in release 1.1: the trunk and H-tree
use the least width on M6 and M7, since the kit allows no double width there (``top_clock_rule.rst``), and
four times the least spacing in place of two.

Equivalence and CI
==================

``make signoff`` does not run the equivalence proofs; CI does (``.ci/run``, which calls ``make ci``). A CI run
of commit 9391161, the release commit with this round's records, from a fresh clone with an empty HOME, passed
in 1,948 s. It rebuilt the same layouts, passed the sign-off function groups (lock, design, bench, coverage,
mutants), the early constraint checks and the sealed groups (placement, macros, grid, routing) of both levels,
the project's checks with 9 of 9 bad inputs rejected, the scan shift and flat timing with their bad inputs, and
proved both levels' final netlists EQUIVALENT to the RTL; the changed lane and top netlists were each rejected
(NOT-EQUIVALENT, exit 1).

Hand-off views
==============

``make handoff`` and ``make check-handoff`` ran in the release build, on the release layouts, while the sign-off
runs went on. They wrote GDS, LEF, Liberty at SS, TT and FF, the netlist, SPEF and the SDC of both levels into
``build/handoff``, and all 12 checks passed. The MANIFEST names the project as 931aa7c. The top's Liberty gives
back a ``core_clk`` insertion of 477.5 to 607.7 ps at SS.
