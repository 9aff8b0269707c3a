==========================================
The top's last setup misses, closed by ECO
==========================================

top-r48 (release 1.5) missed setup at SS in ``func`` by 0.9 ps in the project's flat timing, on ``res_ready``
to ``u_band_buffer.res_data[0]``, and by 0.7 ps on ``u_arbiter.after_last[4]`` to ``u_arbiter.out_data[36]``;
the flow's final report read -1.0 ps on the first. Sign-off's own timing of the top passed at +1.5 ps.

The two paths
=============

Both were read on top-r48's final database with its extraction, in the layout tool with both corners loaded, as
the ECO times them (-0.9 and -0.8 ps there).

``res_ready`` to ``res_data[0]``: the input delay of 300 ps counts from the port reference register, and the
path then runs through the input buffer, the shared fan-out of ``res_ready`` (a hold buffer and a rebuffer
driving 37 loads), an OA332 and an OAI21, and two hold buffers of the register's own branch (21.2 and 17.7 ps at
SS). Its hold at FF was 22.5 ps, where the port margin is 6 ps: the hold repair at the tree and at global route
had padded the branch on estimated wires with a 15 ps margin. Every buffer of the path was SLVT already, so the
ECO's port setup step had nothing to swap, and repair_timing takes out no hold buffer.

``after_last[4]`` to ``out_data[36]``: 618 ps of SLVT cells, ten of them a slew-buffer chain across the arbiter's
select net, and a capture register clocked 85 ps before the launch register (58.6 ps of hold at FF). A third
repair pass of the ECO (top-r49, at the default repair price and at a price of 20) changed no cell.

Moves tried on that database before the run, each alone (setup of ``out_data[36]`` at SS, from -0.8 ps):

.. csv-table::
   :header: "Move", "Setup (ps)", "Hold at FF (ps)"
   :widths: 60, 20, 20

   "capture register to its SLVT twin", "+3.3", "60.0"
   "launch register to its SLVT twin", "-0.1", "58.6"
   "AND3x1 on the path to AND3x4", "+1.7", "58.6"
   "OA331x1 at the register to OA331x2", "-3.2", "60.1"
   "last rebuffer BUFx3 to BUFx4f or BUFx6f", "-1.1, -1.3", "58.6"
   "a slew buffer BUFx6f to BUFx12f", "-0.4", "58.6"

On ``res_data[0]``, taking out one of its two hold buffers gave +13.7 ps of setup and left 14.8 ps of
hold at FF.

The change
==========

The last ECO pass (``6_1_fill``), which times the wires that the finish step keeps, runs two new moves after the
repair and the port steps (commit d308867):

- ``eco_hold_surplus.tcl``: on an input port path still under the 6 ps setup floor, one buffer of the path's own
  branch is taken out, the one nearest the register whose hold at FF keeps the 6 ps port margin once its own
  delay at FF and 3 ps of room are taken off; its nets are routed again;
- ``eco_capture_vt.tcl``: a register that ends a path under the floor takes its SLVT twin, on the same footprint,
  where hold at FF keeps 6 ps at its data pins and 12 ps through its outputs.

Runs
====

top-r50 is the ECO stage run again from top-r48's routed database (its placement, tree and routing up to the ECO
stage are release 1.5's, the lane is lane-r14); its first two passes run as in top-r48. The last pass took out two
hold buffers (on ``res_data[0]`` and ``res_data[5]``) and swapped 17 registers (7 of ``u_band_buffer.res_data``, 4
of ``u_arbiter.out_data`` and 6 of ``u_calibration.out_offset``), and the router left no DRC marker. The routed
clock check reads lane 4's pin at 420.0 ps at SS, 0.1 ps later than in top-r48 and under 0.05 ps inside its
budget: the pass routes the nets of every changed cell again, the clock leaf nets of the swapped registers among
them.

.. csv-table::
   :header: "Run", "Change", "Flow, setup SS (ps)", "Flow, hold FF (ps)", "Flat, setup SS (ps)", "Flat, hold FF (ps)", "Sign-off setup, hold (ps)"
   :widths: 10, 30, 12, 12, 12, 12, 12

   "top-r48", "release 1.5", "-1.0", "+7.0", "-0.9", "+7.0", "+1.5, +9.9"
   "top-r49", "a third repair pass", "no cell changed", "", "", "", ""
   "top-r50", "hold surplus and capture flavour moves", "+3.0", "+6.6", "+3.0", "+6.6", "+3.1, +9.0"

The flat figures are at flops and SRAMs in ``func``, the sign-off figures from ``signoff run --only
slack,electrical`` on the working build. The release run of release 1.6 (``release_1.6.rst``) built the same
layout again from a clean checkout.
