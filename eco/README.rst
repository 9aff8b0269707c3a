============================================
ECOs that the current layout no longer needs
============================================

Nothing in this folder is part of the build or of CI: no make file includes it, and the sign-off command reads
no configuration from it. The files are kept as they stood at the commit that ran them, and run only from a
checkout of that commit, beside the locked limits.

``range_rounding/``: the range rounding ECO on release 1.2's routed top (run top-e1), release 1.3. It runs at
commit 72bbd99, where ``make signoff`` builds the lane, release 1.2's top and the ECO on it, and signs off the
lane and the ECO; ``make eco-range-rounding`` alone lays the ECO on a built top. The folder holds the RTL and
bench patches, the netlist patch (``patch.tcl``, written by ``scripts/eco_patch.py``), the layout stage
(``layout.tcl``) and the make file that joins them. At that commit four of its files lay elsewhere in the
tree, and they are kept here under the same relative paths: ``scripts/eco_patch.py``,
``scripts/synthesis_difference.py``, ``designs/tpf_top_range_rounding.json`` and
``signoff/tpf_top_range_rounding.toml``. Release 1.4 carried the rounding into the RTL (commit f03ed89), so
later layouts build it from the sources. The ECO's record is ``runs/eco_range_rounding.rst``.
