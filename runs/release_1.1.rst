===========
Release 1.1
===========

Release 1.1 of TPF is commit 4211326. It was built from a fresh clone of that commit with an empty build folder
and an empty HOME, by ``make signoff SIGNOFF_ARGS="--record -j 8"``, which rebuilt both levels to GDS, ran one
whole sign-off run a level, lane first, and then the project's own checks.

The rebuilt layouts are the runs lane-r10 and top-r37 of ``runs.rst``: their final DEFs have the same checksums
as those of the working build that made the records. The changes since release 1.0 and the runs behind them are
in ``capture_and_insertion.rst``.

Sign-off
========

============ ========================================================== ====================================
Level        Whole sign-off run                                         Excerpt
============ ========================================================== ====================================
``tpf_lane`` SIGNOFF PASS, 27 checks passed                             ``signoff_tpf_lane.txt``
``tpf_top``  SIGNOFF PASS, 28 checks passed                             ``signoff_tpf_top.txt``
============ ========================================================== ====================================

Both runs wrote their figures to ``signoff.csv`` (``--record``), for later runs to be compared with. The clone
had no locked limits beside it, so ``lock`` was N/A in both runs; ``signoff lock`` in the working checkout, on
the same limits files, reads LOCK PASS.

An earlier whole run, on commit 0a9a028 (top-r35), gave SIGNOFF PASS at the lane and failed the top's electrical
group on the slew of ``scan_en``. It was stopped there, and commits b298e92 and 4211326 followed
(``capture_and_insertion.rst``).

Project checks
==============

The flow-end checks of both levels passed (final slack and router violations against ``signoff/pending``). The
project's floorplan, routing-layer, scan and flavour checks passed at both levels, and so did the scan shift
simulation through every chain of both routed netlists. Flat timing passed in all four sessions, SS and FF in
``func`` and ``shift``, with the insertion at 618.1 ps to the latest flop and 627.5 ps to the latest SRAM pin at
SS (``flat_timing_top-r37.txt``). The bad inputs were each rejected: 8 of 8 for the floorplan, routing, scan,
flavour and flow-end checks, the scan shift with a cut chain, and flat timing's own.

The routed clock check passed at FF and failed at SS on one item, which ``signoff/pending`` lists under
``clocks_routed``: the ``core_clk`` pins of lanes 0 to 5 see the clock 421.3 to 429.2 ps after the port against
the budget of 420 ps (lanes 6 and 7: 419.9 and 418.9 ps). Its other items at SS passed: insertion to any sink
627.7 ps against 650, skew across the block with the SRAM pins 111.2 ps against 120, and the capture
data-to-clock skew 29.7 to 31.9 ps against 40. ``make signoff`` ended with exit 0, since the one failing check is
on the pending list.

Equivalence and CI
==================

``make signoff`` does not run the equivalence proofs; CI does. A CI run of commit 4211326 (``.ci/run`` in a fresh
clone with an empty HOME, 1,963 s) rebuilt the same layouts and proved both levels' final netlists EQUIVALENT to
the RTL, and it rejected the changed lane netlist, but it failed before the changed top netlist could be written:
the ECO had put a hold buffer in front of the SRAM pin that the test changes the gate behind. Commit d9fcffc
fixes the test script, which now follows such buffers, and on that CI build the changed top netlist was then
rejected (NOT-EQUIVALENT, exit 1). A CI run of commit 6fbe2c1, which holds that fix, passed in 2,069 s from a fresh clone with an empty HOME: both
proofs EQUIVALENT and both changed netlists rejected.

Hand-off views
==============

``make handoff`` and ``make check-handoff`` ran in the working build, whose final DEFs are those of the release
build. They wrote GDS, LEF, Liberty at SS, TT and FF, the netlist, SPEF and the SDC of both levels into
``build/handoff``, and all 12 checks passed. The top's Liberty gives back a ``core_clk`` insertion of 490.9 to
622.2 ps at SS. The MANIFEST names the project as ef965cf with a changed work tree, because this file and the
README were being edited while it ran.
