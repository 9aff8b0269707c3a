===========
Release 1.0
===========

Release 1.0 of TPF is commit ecb36f0. It was built from a fresh clone of that commit with an empty build folder
and an empty HOME, by ``make signoff SIGNOFF_ARGS="--record -j 8"``, which rebuilt both levels to GDS, ran one
whole sign-off run a level, lane first, and then the project's own checks. ``make pictures``, ``make handoff``
and ``make check-handoff`` ran in the same clone on the same layouts.

The rebuilt layouts are the runs lane-r9 and top-r32 of ``runs.rst``: their final DEFs have the same checksums
as those of the working build that made the records.

Sign-off
========

============ ========================================================== ====================================
Level        Whole sign-off run                                         Excerpt
============ ========================================================== ====================================
``tpf_lane`` SIGNOFF PASS, 28 checks passed                             ``signoff_tpf_lane.txt``
``tpf_top``  SIGNOFF PASS, 29 checks passed                             ``signoff_tpf_top.txt``
============ ========================================================== ====================================

Both runs wrote their figures to ``signoff.csv`` (``--record``), for later runs to be compared with.

Project checks
==============

The flow-end checks of both levels passed (final slack and router violations against ``signoff/pending``). The
project's floorplan, routing-layer, scan and flavour checks passed at both levels, and so did the scan shift
simulation through every chain of both routed netlists. Flat timing failed in one session (SS in ``func``) on
the insertion cap alone, which ``signoff/pending`` lists: 679.4 ps against 650 ps. Every path of flat timing
passed, at SS and FF in both modes. The bad inputs were each rejected: 8 of 8 for the floorplan, routing, scan,
flavour and flow-end checks, the scan shift with a cut chain, and flat timing's own. The routed clock check
passed at FF and failed at SS on the lane pins' budget (458.7 to 470.5 ps against 420), the insertion (679.7 ps
against 650) and the lanes' capture data-to-clock skew (48.5 to 48.8 ps against 40, where flat timing reads 34.2
to 34.3 ps), all under ``clocks_routed`` in ``signoff/pending``.

The equivalence proofs of both levels' final netlists against the RTL, which CI runs and ``make signoff`` does
not, were run on the same layouts in the working build: EQUIVALENT at both levels, and the changed netlists
rejected.

Hand-off views
==============

``make handoff`` wrote GDS, LEF, Liberty at SS, TT and FF, the netlist, SPEF under each corner's name and the SDC
of ``func`` and ``shift`` for ``tpf_top`` and ``tpf_lane`` into ``build/handoff``, with a MANIFEST of checksums.
``make check-handoff`` passed all 12 checks: LEF against GDS on outline and pins at both levels, each Liberty read
into OpenSTA with a netlist of one instance at three corners, and each SDC read against the netlist and its
parasitics with no unmatched object. The top's Liberty gives back a ``core_clk`` insertion of 550.7 to 674.4 ps at
SS. The MANIFEST names the commit as ecb36f0 with a changed work tree, because ``make pictures`` had rewritten the
small pictures under ``runs/`` in the clone before it ran.

Open
====

The rows of ``signoff/pending`` at this commit:

- ``flat_timing``: ``core_clk`` insertion 679.4 ps at SS against the cap of 650 ps (top-r32 with lane-r9). With
  the router's extraction, as in the last release, the flow had read 640.2 ps. The latest flops are the ring
  bridge's commit gate's, and the lanes' reach 658.5 ps.
- ``clocks_routed``: the lanes' ``core_clk`` pins at 458.0 to 470.2 ps at SS against 420 ps. The port at the
  southwest corner is about 1,250 um of wire from lane 7, and a trunk step at the least width of M6 and M7 costs
  37 to 45 ps per 125 um. The same check reads the lanes' capture data-to-clock skew at 48.5 ps against 40 ps,
  where flat timing reads 34.3 ps.

Also open, and not a row: the ``res_ready`` port paths keep 1.4 ps of hold at FF and 2.9 ps of setup at SS in the
flow's final report, within the 5 ps that this round aimed for.

Not run
=======

CI (``.ci/run`` in a fresh clone) had not run on the release commit when this record was written; it runs when
the commit lands.
