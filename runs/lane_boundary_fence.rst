=========================
Lane boundary registers
=========================

In lane-r5 the lane's floorplan check failed on all 51 ``pix_`` and ``band_`` pins. Nothing held the result
registers near the south edge, and the placer left most of the read-out's registers about 68 um up::

   pins with a register beyond 20.0 um      51     0  FAIL
   farthest register from its pin (um)   102.2  <= 20.0  FAIL
     102.2 um  pix_ready to u_readout.skid_data[18]$_DFFE_PP_ (107 registers)
      86.2 um  pix_data[45] to u_readout.pix_data[45]$_DFFE_PP_ (1 registers)

``pix_ready`` reaches 107 registers through logic: the 47 output and 47 skid registers, the valid and count
registers of the read-out, and ``band_done`` and the state of the band control. Each ``pix_data`` register must
therefore stand within 20 um of its own pin and of ``pix_ready``, which is 25.9 um from ``pix_data[0]``.

The floorplan script now finds these registers from the pins after the scan swap, as the check does, and puts
them in inclusive fences whose corners lie within 19.5 um of every pin of their registers. The 47 output
registers stand in four slices 4.05 um deep along the south edge, west to east in the order of their pins, from
x = 53.1 to 77.9 um. The other 61 registers stand in a band from 4.05 to 8.91 um, from x = 60.3 to 79.3 um.
lane-r6 is the whole lane flow from the floorplan on, at commit 5e4a8c2 (synthesis unchanged)::

   boundary fence boundary_data0: 12 registers in 53.08 0.00 58.21 4.05
   boundary fence boundary_control: 61 registers in 60.32 4.05 79.27 8.91
     18.6 um  pix_ready to u_band.state[1]$_SDFFE_PP0P_ (107 registers)

Setup figures are the worst path to ``core_clk`` in the flow's final report at SS. Both runs read 0.0 ps on the
scan lockup latch ``scan_lockup_3_0``, which borrows time. Hold is the flow's final report at FF, and shift hold is
the ECO's shift pass.

======================================= ============ ============
Figure                                  lane-r5      lane-r6
======================================= ============ ============
Pins with a register beyond 20 um       51           0
Farthest register from its pin (um)     102.2        18.6
Setup, core_clk at SS (ps)              +15.1        +17.7
Hold at SS (ps)                         +23.8        +25.2
Hold at FF (ps)                         +10.2        +9.7
Shift hold before the ECO (ps)          -18.8        +9.4
Shift hold after the ECO (ps)           +10.2        +9.7
Cells changed by the shift ECO          1,174        340
Global route overflow (gcell edges)     28           11
Router violations after the ECO         0            0
Cells and macros (um2)                  12,977       12,907
======================================= ============ ============

The floorplan, routing, scan, SLVT and flow-end checks of the lane pass on lane-r6, and so does the scan shift
simulation of its four chains. Hold at FF is 0.5 ps worse, 0.3 ps short of the 10 ps margin of the flow's hold
repair, while the ECO repairs hold to 5 ps. Not run on lane-r6: sign-off, and flat timing with the top, which has
not been built against the new views.
