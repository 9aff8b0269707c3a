===========
Release 1.5
===========

Release 1.5 is commit 8dab994: the lane with its queue waits bounded, and the top with its ring reset
synchronizer and its ring/core exceptions between named registers, both laid out again from the RTL.

Release run
===========

``make signoff SIGNOFF_ARGS="--record -j 8"`` ran from a clean checkout of commit d011201 beside the locked limits,
with an empty build folder and an empty HOME. It built lane-r14 and top-r48 (final DEFs ``6cf76db9...`` and
``73ed2613...``, equal to the working runs), and both whole sign-off runs passed:

- ``tpf_lane``: SIGNOFF PASS, 28 checks, in 834 s;
- ``tpf_top``: SIGNOFF PASS, 29 checks, in 3,903 s (the DRC deck most of it).

The project's checks then stopped at the lane's spare check, which expected release 1.4's 34 groups where the
layout has 35 (the top has 37 where 32 were expected): the run ended with exit 2 after 5,349 s, and the checks
after it did not run. Commit 8dab994 sets the counts to these layouts' and gives them in the specification.
``make ci-checks`` and the routed clock check then ran at commit 8dab994 in the same build, with an empty HOME:

- floorplan, routing layers, scan chains, flavours and spares of both levels: pass;
- scan shift simulation of both routed netlists: pass;
- flat timing: fails at SS in func by 0.9 ps on ``res_ready`` (2 endpoints), listed in ``signoff/pending``; the
  other three sessions pass (``flat_timing_top-r48.txt``);
- the lane bench at ``ENGINES`` = 4 (``check-engines``): 8 of 8 runs pass, all at 54;
- every bad input of the checks, the cut scan chain, flat timing's bad inputs and the unchanged lane copy of
  ``check-engines`` rejected;
- routed clock check at SS and FF: pass, lane pins 412.8 to 419.9 ps at SS.

That took 646 s. ``make handoff`` and ``make check-handoff`` in the same build: 12 of 12 checks passed.

Figures
=======

From the sign-off runs (``signoff_tpf_lane.txt``, ``signoff_tpf_top.txt``), the routed clock check and flat
timing, against release 1.4 (``release_1.4.rst``).

.. csv-table::
   :header: "Figure", "Release 1.4", "Release 1.5"
   :widths: 44, 28, 28

   "``BATCH_MAX``, workload (lane, top)", "55, 56", "54, 54"
   "top setup at SS in func, sign-off", "+9.0 ps (``band_start``)", "+1.5 ps (calibration read)"
   "top hold at FF in func, sign-off", "+6.7 ps (``res_ready``)", "+9.9 ps (``res_ready``)"
   "top hold at FF in shift, sign-off", "+13.3 ps", "+11.5 ps"
   "lane hold at FF, sign-off", "+9.5 ps", "+10.4 ps"
   "lane setup at SS at flops, flow", "+13.9 ps", "+12.3 ps"
   "lane pins at SS, routed clock check", "411.1 to 415.4 ps", "412.8 to 419.9 ps"
   "insertion to any sink at SS", "617.7 ps", "612.3 ps"
   "static IR drop, lane", "0.45% VDD, 0.67% VSS", "0.34% VDD, 0.34% VSS"
   "static IR drop, top", "1.23% VDD, 1.26% VSS", "1.24% VDD, 1.28% VSS"
   "power at TT, lane and block", "52.23 and 494.8 mW", "52.73 and 498.9 mW"
   "coverage, lines and branches (lane, top)", "99.8/99.7%, 99.2/98.9%", "99.8/99.7%, 99.2/98.9%"
   "mutants, all and control (lane, top)", "28/30 19/20, 28/30 18/20", "28/30 19/20, 28/30 17/20"
   "lane cells after synthesis", "40,587", "39,984"
   "spare groups (lane, top)", "34, 32", "35, 37"

Open
====

- Flat timing fails at SS in func by 0.9 ps on ``res_ready`` to ``u_band_buffer.res_data[0]`` (2 endpoints), and
  the flow's final report reads -1.0 ps there; both are rows of ``signoff/pending``. Sign-off's timing of the same
  top passes at +1.5 ps.
- The worst lane pin keeps 0.1 ps of its 420 ps budget, the top's setup 1.5 ps in sign-off.
- The lane's STATUS bit 4 would be set again by a ring reset after a core reset has cleared it (read from the
  RTL, not simulated).
- Sign-off lists two hold false paths of ``shift`` as inside one clock without a proof or assertion.
