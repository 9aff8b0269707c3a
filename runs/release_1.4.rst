===========
Release 1.4
===========

Release 1.4 of TPF is commit 1ede44c, the next base-layer revision after release 1.3. The range rounding that
release 1.3 made as an ECO on release 1.2's routed top is now in the RTL (``rtl/`` is release 1.2's with that
ECO's RTL patch and nothing else, commit f03ed89, and the model and top bench take its bench patch), and both
levels carry spare cells for later metal-only fixes (``spare_cells.rst``). Both levels were built again from the
RTL. The ECO's patches, layout stage, configuration, make targets and CI steps left head's build; release 1.3
stays buildable from its own commit (the README's table of releases).

It was built from a fresh clone of that commit, placed beside the locked limits as the working checkout is,
with an empty build folder and an empty HOME, by ``make signoff SIGNOFF_ARGS="--record -j 8"``. That built both
levels to GDS, ran one whole sign-off run of each, then the project's own checks of both levels and the routed
clock check. It ended with exit 0 after 5,486 s.

The layouts are the runs lane-r11 and top-r45 of ``runs.rst``. Their final DEFs have the same checksums as the
working runs recorded in ``spare_cells.rst`` and ``top_tree_clearance.rst`` (lane ``9b487205...``, top
``a688c467...``).

Sign-off
========

============================ ========================================================== ==========================
Configuration                Whole sign-off run                                         Excerpt
============================ ========================================================== ==========================
``tpf_lane``                 SIGNOFF PASS, 28 checks passed                             ``signoff_tpf_lane.txt``
``tpf_top``                  SIGNOFF PASS, 29 checks passed                             ``signoff_tpf_top.txt``
============================ ========================================================== ==========================

``lock`` passed in both runs, and ``levels`` at the top. ``equiv`` proved both final netlists, spares and all,
equal to their synthesis. ``record`` wrote the figures to ``signoff.csv``. Not applicable were ``frozen``,
``antenna`` (the kit has no antenna rules), ``rebuilt`` and ``faults``, and ``levels`` at the lane. A first
attempt at this run stopped in the top's sign-off with the machine out of memory (a check's process was
killed while CI and two timing sessions ran beside it); the run recorded here ran alone from a fresh clone.

Against release 1.3
===================

Release 1.3 is lane-r10 and top-e1 (``release_1.3.rst``). Sign-off figures unless stated.

.. csv-table::
   :header: "Figure", "Release 1.3", "Release 1.4"

   "lane setup at SS", "0.0 ps (lockup latch)", "0.0 ps (lockup latch)"
   "lane hold at FF", "+10.0 ps", "+9.5 ps"
   "lane static drop VDD and VSS", "0.34% and 0.51%", "0.45% and 0.67%"
   "lane power at TT", "52.20 mW", "52.23 mW"
   "top setup at SS", "+6.7 ps", "+9.0 ps"
   "top hold at FF, func and shift", "+6.9 and +13.2 ps", "+6.7 and +13.3 ps"
   "top output paths, setup SS and hold FF", "+119.6 and +62.4 ps", "+133.5 and +66.4 ps"
   "top static drop VDD and VSS", "1.23% and 1.26%", "1.23% and 1.26%"
   "block power at TT", "494.6 mW", "494.8 mW"
   "coverage, top", "99.2% and 98.9%", "99.2% and 98.9%"
   "mutants, top", "28/30 and 18/20", "28/30 and 18/20"
   "lane pins at SS (routed clock check)", "407.1 to 415.2 ps", "411.1 to 415.4 ps"
   "insertion, latest sink at SS", "613.3 ps", "617.3 ps (flat), 617.7 ps (routed check)"
   "skew with SRAM pins at SS", "109.7 ps", "94.8 ps"
   "flat hold at FF, func", "+6.3 ps", "+6.3 ps"
   "spare cells", "none", "lane 680, top 640"

Project checks
==============

Every project check passed on both levels: floorplan, routing layers, scan (lane chains 2,668 flops each, top
1,065, 1,065, 1,065 and 1,064, spare flops left out by name: 68 and 64), flavour (11.1% and 14.6% SLVT), the
spare check (lane 34 groups, 680 cells, 1.38%, greatest distance 25.97 um against 30; top 32 groups, 640
cells, 2.14%, 233.06 um against 240), flow end, the scan shift simulation (36 chains), flat timing in all
four sessions (``flat_timing_top-r45.txt``) and the routed clock check at SS and FF (lane pins 411.1 to 415.4
ps at SS, skew with SRAM pins 94.8 ps). Every bad input was rejected, the three of the spare check among
them. The flat timing summary equals that of the working run.

Hand-off views
==============

``make handoff`` and ``make check-handoff`` ran in the release build after the run, on the base layouts of both
levels: all 12 checks passed.

Equivalence and CI
==================

``make signoff`` does not run the equivalence proofs; CI does. ``.ci/run`` from a fresh clone of 1ede44c with an
empty HOME passed in 2,050 s while the first attempt of the release run shared the machine; the lane's and the
top's final netlists were EQUIVALENT to the RTL with their spare flops free, and the changed netlists were
rejected. The sealed groups (14 minutes, 10.5 of them the top's) and the layouts with the function groups (13
minutes) take most of the time, over the 30 minutes aimed at.
