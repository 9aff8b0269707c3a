=====================================
Spare cells in both levels (lane-r11)
=====================================

From release 1.4 both levels carry groups of spare cells for later metal-only fixes. The step
(``flow/common/spares.tcl``, with ``flow/tpf_top/spares.tcl`` at the top) runs after global placement and before
detailed placement and the clock tree, so the groups are legalized with the rest and the trees and repairs see
them. The specification (Spare cells) gives the contents of a group, the tiles, the counts and the distances.
This record gives what the full runs made of it: lane-r11, the first top (top-r42, commit 6ea5961) and the top
after the H-tree clearance (top-r45, commit 44faf0c, ``top_tree_clearance.rst``).

Groups
======

From the placement step's log (``3_3_place_gp.log``)::

    spares: 34 groups of 20 cells, 680 cells, on 6 by 6 tiles of 23.36 by 22.50 um, beside 43004 logic cells
    spares: 32 groups of 20 cells, 640 cells, on 31 by 7 tiles of 39.55 by 35.49 um, beside 17118 logic cells

From the spare check on the final layouts (``make -f scripts/checks.mk check-spares-lane check-spares-top``):

.. csv-table::
   :header: "Figure", "Lane (lane-r11)", "Top (top-r45)"

   "groups", "34", "32"
   "each kind (INVx1, BUFx2, NAND2x1, NOR2x1, AO21x1, OA21x2, XOR2x1, XNOR2x1 in LVT and SLVT, TIELOx1, TIEHIx1)", "34", "32"
   "spare flops (SDFHx1)", "68", "64"
   "spare cells", "680", "640"
   "share of the level's standard cells", "1.38% of 49,353", "2.14% of 29,884"
   "inputs on their group's tie net", "1,360", "1,280"
   "gates and ties dont_touch, flops not", "612 and 68", "576 and 64"
   "greatest distance to a complete group", "25.97 um (limit 30)", "233.06 um (limit 240)"

Every group reached the final database whole, the lane's each within 6.5 x 1.4 um and the top's within
10.0 x 3.5 um (``spare_g03``, which legalization spread the most). The lane's farthest cell stands on the east edge
beside list SRAM 1 (``_61958_`` at 138.5, 87.9 um), and the top's is a slew buffer in the link rows above lane
7, at the north-east corner of the core (``load_slew10639`` at 1,218.7, 246.4 um), about 100 um east and 140 um
north of group ``spare_g31``. top-r42 had 33 groups and 232.1 um; the clearance beside the H-tree moved the
placement, and one tile under the lanes fell below the 60 cells that a group needs.

.. image:: lane_spares.png
   :width: 500
   :alt: placed lane with its 34 spare groups marked

.. image:: top_spares.png
   :width: 800
   :alt: placed top with its 32 spare groups marked

The pictures (``make spare-pictures``) mark each group in red on the placed layout, with the SRAMs and lanes as
boxes and the logic as a density map. In the top the groups run along the lanes' south edges, between the
trunk's and the taps' rows or just under the lanes, and round the SRAMs and the result logic at the centre.

Timing at placement
===================

The lane's RTL is release 1.3's, so lane-r10 is the placement without spares. For the top, with the rounding
in its RTL, two scratch runs of the same commit placed it with and without the step (``TPF_SPARE_MIN_CELLS``
set out of reach), both against release 1.3's lane views, at six threads as in the flow. Figures are setup at
SS with ideal clocks and hold, from the placement reports (``3_6_place_repair_timing``).

.. csv-table::
   :header: "Figure", "Without spares", "With spares"

   "lane, worst setup at flops and SRAMs", "+36.8 ps (lane-r10)", "+19.7 ps (lane-r11)"
   "lane, worst hold", "+22.3 ps", "+22.2 ps"
   "lane, area and utilization", "12,523 um2, 66%", "12,596 um2, 67%"
   "top, worst setup (an input port path)", "+14.3 ps", "+14.3 ps"
   "top, worst setup inside core_clk", "+43.4 ps", "+40.9 ps"
   "top, worst hold", "+31.0 ps", "+31.2 ps"

The lane's worst path at placement lost 17 ps. It is the engine's ``scan_valid`` to ``best_count[5]``, 25
levels deep, and every cell on it lies 9 to 18 um from the nearest group, within 0.3 um of its place in
lane-r10 but for one cell that moved 2.8 um. Global placement is the same in both runs, so the difference comes
from the repair after placement, which stops at zero slack and left different buffers on the path's fan-outs,
not from cells that the groups pushed aside. After the tree, routing and the ECO the lane came out at +13.9 ps
of setup at flops and SRAMs (lane-r10 +12.8 ps) and +9.5 ps of hold at FF (+10.0 ps), and the lane's sign-off
run passed with 29 checks.

In the top the step cost 2.5 ps inside ``core_clk`` at placement and nothing at the ports.

Not covered
===========

The top's link buffers above the lanes, the relay ends and the channels get no group, so the greatest distance
in the top is set by them. The check's limits (30 and 240 um) and group counts are the figures of these runs,
so a change to the floorplan or the tile settings must change them too. The bad inputs of the spare check are
made from the lane's layout only.
