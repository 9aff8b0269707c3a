===============================================
Lane pins over budget, and the H-tree clearance
===============================================

The first top of release 1.4 (top-r42, with the rounding in the RTL and the spare groups, beside lane-r11)
passed sign-off's timing groups, but the routed clock check failed at SS: the lane pins saw ``core_clk``
423.0 to 435.0 ps after the port, against the 420 ps budget, where release 1.3 (top-e1) had 407.1 to 415.2 ps.
Sign-off also read +4.0 ps of hold at FF in ``shift`` on ``scan_in[32]``, under the 5 ps that port paths keep.

Cause
=====

``scripts/htree_arrivals.tcl`` on both layouts at SS put the trunk within 0.5 ps of release 1.3 at every buffer,
and each H-tree level about 5 ps later in its wire::

    release 1.3:  clk_h0 Y 260.1   clk_arm A 278.1   clk_h1 A 327.4   clk_h2 A 376.1  (lane 0)
    top-r42:      clk_h0 Y 262.3   clk_arm A 283.7   clk_h1 A 338.3   clk_h2 A 392.6

The wires were as long as before (the same lengths on M6 and M7 from the DEF to the micron), but their load had
grown: the extracted SPEF gave each ``clk_h1`` net 21.0 fF in place of 17.4 fF, of which up to 6.6 fF was
coupling, mostly to slew and rebuffer nets (``net1318`` from ``rebuffer1326`` to ``load_slew14052``, for one)
laid on M6 at 192 nm from the tree for 60 to 90 um. Their cells stood on the rows right beside the H-tree's.

Two scratch tops of the same commit, placed with and without the spare step and routed against release 1.3's
lane views, put the H-tree buffers' inputs at 386.5 to 396.9 ps with spares and 389.1 to 402.7 ps without, so
the spares are not the cause.

Trials
======

.. csv-table::
   :header: "Run", "Change", "Lane pins at SS (ps)", "Outcome"
   :widths: 10, 40, 18, 32

   "top-r42", "first full top", "423.0 to 435.0", "coupling 3 to 7 fF a net"
   "top-r43", "strip signals across the tree's and trunk's rows held to M2-M5", "not run", "coupling gone, total cap up to 22.7 fF (crossings under the tree), final setup +4.2 ps and hold +1.6 ps"
   "top-s7", "trunk rule at 8 times the spacing", "423.5 to 445.3", "the tree's own wires detour"
   "top-s8", "trunk rule at 16 times the spacing", "437.2 to 471.7", "worse, insertion 664.9 ps over 650"
   "top-s9", "trunk nets on a 160 nm rule", "not run", "laid and extracted at 32 nm, as the 64 nm rule was before"
   "top-r44", "soft placement blockage 1.2 um each side of the H-tree's row", "414.1 to 421.1", "lanes 4 and 5 over by 1 ps, setup +4.8 ps in sign-off"
   "top-r45", "the same at 2.0 um", "411.1 to 415.4", "passes, below"

In top-r44 the remaining coupling came from wires that still ran on M6 within 0.5 um of the tree, beside the
pins of cells just outside the blockage, so top-r45 widened it to 2.0 um (``TPF_TREE_CLEARANCE``). The
H-tree's nets came back to 16 to 19 fF. The blockage is soft because the rows' tap cells stand in it; global
placement keeps out and legalization may still use it.

The top's layout constraints time ``func`` alone, so the ECO never repaired hold in ``shift``, and the held
buffers ahead of chains 32 to 35 had left 13 ps there in release 1.3 by their count alone. ``eco-top`` now
starts with a hold-only pass in ``shift.sdc`` with an 8 ps margin.

Result
======

top-r45 (commit 44faf0c) beside lane-r11, against release 1.3 (top-e1 beside lane-r10). Sign-off figures from
``signoff run signoff/tpf_top.toml --only timing``, clock figures from the routed clock check.

.. csv-table::
   :header: "Figure", "top-e1", "top-r42", "top-r45"

   "setup at SS, sign-off", "+6.7 ps", "+7.9 ps", "+9.0 ps (``band_start``)"
   "hold at FF in func, sign-off", "+6.9 ps", "+6.1 ps", "+6.7 ps (``res_ready``)"
   "hold at FF in shift, sign-off", "+13.2 ps", "+4.0 ps", "+13.3 ps"
   "lane pins at SS", "407.1 to 415.2 ps", "423.0 to 435.0 ps", "411.1 to 415.4 ps"
   "lane pins at FF", "309.6 to 317.3 ps", "not recorded", "312.6 to 316.8 ps"
   "spread between lane pins at SS", "8.1 ps", "11.9 ps", "4.3 ps"
   "insertion to any sink at SS", "613.3 ps", "627.2 ps", "617.7 ps"
   "skew across the block at SS, SRAM pins included", "109.7 ps", "114.2 ps", "94.8 ps"
   "flow's final setup at SS and hold at FF", "+7.2 and +6.3 ps", "+6.5 and +6.1 ps", "+6.3 and +6.3 ps"

The worst lane pin keeps 4.6 ps to its budget, about as much as in release 1.3, so the figure stays sensitive to
what routes beside the tree. The insertion to the latest sink is 4.4 ps later than in release 1.3.
