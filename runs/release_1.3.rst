===========
Release 1.3
===========

Release 1.3 of TPF is commit 72bbd99. It rounds the range to nearest with halves up, where release 1.2
truncated it, and makes that change as an ECO on release 1.2's routed top (``eco_range_rounding.rst``). It was
built from a fresh clone of that commit, placed beside the locked limits as the working checkout is, with an
empty build folder and an empty HOME, by ``make signoff SIGNOFF_ARGS="--record -j 8"``. That rebuilt the lane and
release 1.2's top to GDS, made the ECO on the top's final database, ran one whole sign-off run of the lane and
one of the ECO's configuration, and then the project's own checks of both tops. It ended with exit 0 after
6,154 s.

The rebuilt layouts are the runs lane-r10 and top-r41 of ``runs.rst``, whose final DEFs have the same checksums
as release 1.2's (lane ``c877b744...``, top ``8d6031e6...``), and the ECO is run top-e1, whose final DEF
(``f4a60bbb...``) equals that of the working run recorded in ``eco_range_rounding.rst``. The netlist patch made
again from the rebuilt top equalled the committed one.

Sign-off
========

============================ ========================================================== ==================================
Configuration                Whole sign-off run                                         Excerpt
============================ ========================================================== ==================================
``tpf_lane``                 SIGNOFF PASS, 28 checks passed                             ``signoff_tpf_lane.txt``
``tpf_top_range_rounding``   SIGNOFF PASS, 30 checks passed                             ``signoff_tpf_top_range_rounding.txt``
============================ ========================================================== ==================================

``lock`` passed in both runs. In the ECO's run ``frozen`` passed with every kept item unchanged (ports, pins, pin
order, outline, placement, the clock tree with its one new register excepted, and M8, M9 and V8), and ``goals``
passed with 72 cells added (at most 286), none removed (at most 32) and 463 nets rerouted (at most 644), beside
the specification's goals on the bench and the die. ``equiv`` proved the ECO's netlist equal to the patched RTL's
synthesis, and ``rtl`` compared it with the patched RTL (27 of 15,075 points, the multiplier's ``high_high``
bits among them, rest on random runs, as the command notes). Not applicable were ``antenna`` (the kit has no antenna
rules), ``rebuilt`` and ``faults`` (none listed) and ``record``, since ``--record`` wrote the figures to
``signoff.csv``. At the lane ``frozen`` and ``levels`` were also not applicable.

The ECO's sign-off figures, with release 1.2's top (``release_1.2.rst``) in brackets: setup +6.7 ps at SS
(+6.9), on ``band_index[2]`` in both; hold +6.9 ps at FF in ``func`` (+6.7) and +13.2 ps in ``shift`` (the
same); output paths +119.6 ps of setup and +62.4 ps of hold (+119.4 and +62.5); static drop 1.23% on ``VDD``
and 1.26% on ``VSS`` (the same); 494.6 mW at TT in the workload (the same); coverage 99.2% of lines and 98.9% of
branches, mutants 28 of 30 and 18 of 20 (the same). No mutant survived in the range unit. The lane's figures
equal release 1.2's.

Project checks
==============

On release 1.2's rebuilt top and the lane, every check passed as in release 1.2. On the ECO's top, each with a
key of its own: the floorplan check on its final DEF, the routing-layer check, the scan check (chain 33 holds
1,066 flops, one more, with the new register; the others 1,065, 1,065 and 1,063), the flavour check (15.8%
SLVT in the final layout, against 28%), the scan shift simulation (36 chains shifted correctly), flat timing in
all four sessions (``flat_timing_top-e1.txt``: 0.0 ps of setup at SS at a lockup latch and +7.2 ps at flops and
SRAMs, +6.3 ps of hold at FF, insertion 603.6 ps to the latest flop and 613.0 ps to the latest SRAM pin at SS),
and the routed clock check at SS and FF. The routed clock check read the lane pins at 411.7, 411.4, 414.7,
415.2, 410.3, 410.5, 407.3 and 407.1 ps at SS against 420, with 8.1 ps of spread, insertion to any sink
613.3 ps, skew with the SRAM pins 109.7 ps and capture data-to-clock skew 29.7 to 31.9 ps, and the pins at 309.6
to 317.3 ps at FF, all as in release 1.2. The bad inputs were each rejected as before. ``signoff/pending``
lists nothing.

Hand-off views
==============

``make handoff`` and ``make check-handoff`` ran in the release build after the run, on the lane and the ECO's
top (flow variant ``range_rounding``). All 12 checks passed. The MANIFEST names the project as 72bbd99, marked
dirty because the release run had written ``runs/signoff.csv``, and names the variant of each level. The top's
Liberty gives a ``core_clk`` insertion of 477.5 to 607.7 ps at SS, as in release 1.2.

Equivalence and CI
==================

``make signoff`` does not run the equivalence proofs; CI does (``.ci/run``, which calls ``make ci``). A CI run of
commit 2347c76, the release commit with this round's records, from a fresh clone with an empty HOME, passed in
3,102 s. It rebuilt the same layouts and the ECO, passed the sign-off function groups (lock, design, bench,
coverage, mutants) of the lane, of release 1.2's top and of the ECO's configuration, the early and sealed groups
of both levels, the flow-end checks, the project's checks of both tops with their bad inputs, and proved the
lane's and release 1.2's top's final netlists EQUIVALENT to the RTL and the ECO's final netlist EQUIVALENT to the
patched sources. The changed lane and top netlists, the ECO's netlist with the gate in front of a band buffer
SRAM's enable changed, and release 1.2's own netlist against the patched sources were each rejected
(NOT-EQUIVALENT, exit 1). The run took 52 minutes against the 30 that CI aims at, since the ECO's function groups,
layout, checks and proofs come on top of release 1.2's. Later commits change only ``runs/``.
