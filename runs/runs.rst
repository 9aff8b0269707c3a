====
Runs
====

One row per run that reached a saved stage. WNS and TNS are setup at SS with 5% OCV and 20 ps of uncertainty,
hold is the worst hold slack at the corners loaded, area is standard cells and macros in um2. Placed figures use
ideal clocks.

=========== ========= ============ =========== ======== ======== ======== ======== ========= ==================
Run         Level     Stage        Commit      WNS (ps) TNS (ps) Hold     Overflow DRC       Area (um2)
=========== ========= ============ =========== ======== ======== ======== ======== ========= ==================
lane-p1     tpf_lane  placed       (working)   -9.3     -36.2    +23.1    n/a      n/a       12,200 (64%)
lane-p2     tpf_lane  placed       8e27020     +22.0    0        +22.7    n/a      n/a       12,130 (64%)
=========== ========= ============ =========== ======== ======== ======== ======== ========= ==================

Records: ``lane_place.rst``.
