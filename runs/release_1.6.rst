===========
Release 1.6
===========

Release 1.6 is commit cbc3e9c: release 1.5's lane and top, whose last ECO pass now also takes out the hold buffers
that short input port paths no longer need and gives the registers that end paths under the setup floor their
SLVT twins (``top_last_eco.rst``). It closes release 1.5's open setup misses at SS: -0.9 ps in flat timing and
-1.0 ps in the flow's final report.

Release run
===========

``make signoff SIGNOFF_ARGS="--record -j 8"`` ran from a clean checkout of commit cbc3e9c beside the locked limits,
with an empty build folder and an empty HOME, and ended with exit 0 after 6,789 s. It built lane-r14 and top-r50
(final DEFs ``6cf76db9...`` and ``a2946859...``, equal to the working runs; the lane's equals release 1.5's), and:

- ``tpf_lane``: SIGNOFF PASS, 28 checks, in 1,020 s;
- ``tpf_top``: SIGNOFF PASS, 29 checks, in 4,329 s (the DRC deck most of it);
- the project's checks: floorplan, routing layers, scan chains, flavours and spares of both levels, the flow-end
  check of both levels, the scan shift simulation of both routed netlists, the lane bench at ``ENGINES`` = 4
  (8 of 8 runs at 54), flat timing in both modes at SS and FF (``flat_timing_top-r50.txt``), every bad input of
  these checks rejected, and the routed clock check at SS and FF: all pass.

``make handoff`` and ``make check-handoff`` in the same build: 12 of 12 checks passed. The manifest names
``cbc3e9c-dirty``: the run's ``--record`` had rewritten ``runs/signoff.csv`` in the checkout, and nothing else
differed from the commit.

Figures
=======

From the sign-off runs (``signoff_tpf_lane.txt``, ``signoff_tpf_top.txt``), the routed clock check and flat
timing, against release 1.5 (``release_1.5.rst``).

.. csv-table::
   :header: "Figure", "Release 1.5", "Release 1.6"
   :widths: 44, 28, 28

   "top setup at SS in func, sign-off", "+1.5 ps (calibration read)", "+3.1 ps (calibration read)"
   "top setup at SS at flops and SRAMs, flow's final report", "-1.0 ps (``res_ready``)", "+3.0 ps"
   "block setup at SS in func at flops and SRAMs, flat timing", "-0.9 ps (``res_ready``)", "+3.0 ps (calibration read)"
   "top hold at FF in func, sign-off", "+9.9 ps (``res_ready``)", "+9.0 ps (``res_ready``)"
   "top hold at FF in shift, sign-off", "+11.5 ps", "+11.5 ps"
   "block hold at FF in func, flat timing", "+7.0 ps", "+6.6 ps"
   "lane hold at FF, sign-off", "+10.4 ps", "+10.4 ps"
   "lane pins at SS, routed clock check", "412.8 to 419.9 ps", "412.8 to 420.0 ps"
   "insertion to any sink at SS", "612.3 ps", "612.4 ps"
   "static IR drop, top", "1.24% VDD, 1.28% VSS", "1.24% VDD, 1.28% VSS"
   "power at TT, lane and block", "52.73 and 498.9 mW", "52.73 and 498.9 mW"
   "coverage, lines and branches (lane, top)", "99.8/99.7%, 99.2/98.9%", "99.8/99.7%, 99.2/98.9%"
   "mutants, all and control (lane, top)", "28/30 19/20, 28/30 17/20", "28/30 19/20, 28/30 17/20"
   "top area, cells and macros", "not recorded", "175,778 um2 (58%)"

Open
====

- The worst lane pin (lane 4) keeps under 0.05 ps of its 420 ps budget at SS, where it kept 0.1 ps in release
  1.5. The ECO routes again every net of a changed cell, the clock leaf nets of the 17 swapped registers among
  them; which change moved the pin by 0.1 ps was not traced. The top's setup keeps 3.0 to 3.1 ps.
- The lane's STATUS bit 4 would be set again by a ring reset after a core reset has cleared it (read from the
  RTL, not simulated).
- Sign-off lists two hold false paths of ``shift`` as inside one clock without a proof or assertion.
