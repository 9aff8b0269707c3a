====
Runs
====

One row per run that reached a saved stage. WNS and TNS are setup at SS with 5% OCV and 20 ps of uncertainty,
hold is the worst hold slack at the corners loaded, area is standard cells and macros in um2. Placed figures use
ideal clocks. The lane's worst setup slack ends at a lockup latch that borrows time, and so reads 0.0 whatever
the margin elsewhere: where it does, the worst setup slack at the data pins of the flops and the SRAMs' inputs
follows in brackets, from the final report's line for it (recorded from lane-r10 on; the top's two figures are
the same in every run that has both).

=========== ========= ============ =========== ============= ======== ======== ======== ========= ==================
Run         Level     Stage        Commit      WNS (ps)      TNS (ps) Hold     Overflow DRC       Area (um2)
=========== ========= ============ =========== ============= ======== ======== ======== ========= ==================
lane-p1     tpf_lane  placed       (working)   -9.3          -36.2    +23.1    n/a      n/a       12,200 (64%)
lane-p2     tpf_lane  placed       8e27020     +22.0         0        +22.7    n/a      n/a       12,130 (64%)
lane-r1     tpf_lane  routed       30d9e47     +10.8         0        +8.8     13 edges 0         not recorded
lane-r4     tpf_lane  routed       01e6dcd     0.0           0        +8.0     28 edges 0         12,881 (68%)
lane-r5     tpf_lane  ECO          fb1f2eb     0.0           0        +10.2    28 edges 0         12,881 (68%)
lane-r6     tpf_lane  ECO          5e4a8c2     0.0           0        +9.7     11 edges 0         12,907 (68%)
lane-r7     tpf_lane  ECO          6a9e2b5     0.0           0        +9.3     n/r      0         n/r
lane-r8     tpf_lane  ECO          (working)   0.0           0        n/r      n/r      0         n/r
lane-r9     tpf_lane  ECO          341088d     0.0           0        +9.9     75 edges 0         n/r
lane-r10    tpf_lane  ECO          aa41fbf     0.0 [+12.8]   0        +10.0    75 edges 0         13,042 (69%)
top-r1      tpf_top   routed       4893091     -5.4          -5.4     -3.0     1 edge   0         not recorded
top-r2      tpf_top   routed       (working)   -23.8         -311.6   -16.3    1 edge   0         not recorded
top-r3      tpf_top   routed       2241083     -3.5          -4.8     +4.3     1 edge   0         not recorded
top-r4      tpf_top   ECO          2241083     +5.2          0        +4.3     1 edge   0         175,332 (57%)
top-r5      tpf_top   ECO          47f87ed     +1.9          0        +9.6     1 edge   0         not recorded
top-r6      tpf_top   ECO          01e6dcd     +0.2          0        +7.1     4 edges  0         175,231 (57%)
top-r7      tpf_top   ECO          fb1f2eb     -26.1         -1340.7  +5.6     3 edges  0         not recorded
top-r8      tpf_top   GRT (failed) (working)   n/a           n/a      n/a      n/a      n/a       n/a
top-r9      tpf_top   ECO          6d68033     -0.6          -1.5     +8.0     3 edges  0         not recorded
top-r10     tpf_top   ECO          c817c46     -0.5          -1.5     +8.0     3 edges  0         175,143 (57%)
top-r11     tpf_top   ECO          f8c2fdd     +1.7          0        -12.6    2 edges  0         175,325 (58%)
top-r12     tpf_top   ECO          1d3c37e     +1.8          0        +6.1     2 edges  0         175,325 (58%)
top-r13     tpf_top   ECO          (working)   -28.0         -920.3   n/a      n/a      n/a       n/a
top-r14     tpf_top   CTS          (working)   n/a           n/a      n/a      n/a      n/a       n/a
top-r15     tpf_top   ECO          637a54a     -77.6         -24848.5 +13.1    69 edges 0         175,223 (58%)
top-r16     tpf_top   ECO          54e21cc     +4.3          0        +5.1     1 edge   0         175,439 (58%)
top-r17     tpf_top   ECO          (branch)    -13.0         -439.0   +7.3     7 edges  0         175,470 (58%)
top-r18     tpf_top   ECO          (branch)    -35.1         n/r      +2.0     15 edges 0         not recorded
top-r19     tpf_top   ECO (failed) (branch)    -100.7        -3581.3  n/a      n/a      n/a       n/a
top-r20     tpf_top   ECO          (branch)    -9.0          -269.4   +5.6     3 edges  0         175,403 (58%)
top-r21     tpf_top   ECO          (branch)    -5.0          -40.0    +1.3     4 edges  0         175,565 (58%)
top-r22     tpf_top   ECO          8a3d9fd     +4.3          0        +5.4     1 edge   0         175,439 (58%)
top-s1      tpf_top   ECO          (branch)    +1.5          0        +4.3     n/r      0         175,628 (58%)
top-s2      tpf_top   ECO          (branch)    +2.0          0        -2.9     n/r      n/r       175,732 (58%)
top-s3      tpf_top   ECO          (branch)    +7.0          0        -18.8    n/r      n/r       175,473 (58%)
top-s4      tpf_top   ECO          (branch)    -0.1          -0.1     +3.2     2 edges  0         175,457 (58%)
top-s5      tpf_top   ECO          (branch)    -8.4          -8.4     +4.0     n/r      n/r       175,599 (58%)
top-s6      tpf_top   ECO          (branch)    -11.7         -41.5    +2.7     n/r      n/r       175,485 (58%)
top-r23     tpf_top   ECO          (working)   +5.2          0        -16.7    n/r      0         n/r
top-r24     tpf_top   ECO          (working)   +5.2          0        -10.6    n/r      0         n/r
top-r25     tpf_top   ECO          (working)   +4.3          0        -6.7     n/r      0         n/r
top-r26     tpf_top   ECO          (working)   +4.8          0        +1.9     n/r      0         n/r
top-r27     tpf_top   ECO          (working)   +5.6          0        +6.1     n/r      0         n/r
top-r28     tpf_top   ECO          (working)   -2.7          -5.8     -2.6     n/r      0         n/r
top-r29     tpf_top   ECO          (working)   +1.0          0        +0.6     n/r      0         n/r
top-r30     tpf_top   ECO          (working)   -1.3          -5.2     +2.1     n/r      0         n/r
top-r31     tpf_top   ECO          (working)   -0.4          -0.4     +3.7     n/r      0         n/r
top-r32     tpf_top   ECO          51bc024     +2.9          0        +1.4     1 edge   0         n/r
top-r33     tpf_top   ECO          aa41fbf     +3.5          0        +6.0     8 edges  0         n/r
top-r34     tpf_top   ECO          248c606     +0.9          0        +0.8     10 edges 0         n/r
top-r35     tpf_top   ECO          60e910d     +3.3          0        +4.9     10 edges 0         n/r
top-r36     tpf_top   ECO          b298e92     +5.8          0        +6.2     10 edges 0         n/r
top-r37     tpf_top   ECO          4211326     +8.2          0        +5.0     10 edges 0         175,529 (58%)
top-r38     tpf_top   ECO          (working)   +3.1          0        +7.3     9 edges  0         175,561 (58%)
top-r39     tpf_top   ECO          (working)   +5.3          0        +6.5     17 edges 0         175,478 (58%)
top-r40     tpf_top   ECO          (working)   +3.3          0        +6.5     17 edges 0         n/r
top-r41     tpf_top   ECO          22f4440     +7.3          0        +6.5     17 edges 0         175,478 (58%)
top-e1      tpf_top   range ECO    fc7f9ff     +7.2          0        +6.3     none     0         175,487 (58%)
lane-r11    tpf_lane  ECO          6ea5961     0.0 [+13.9]   0        +9.5     55 edges 0         13,081 (69%)
top-r42     tpf_top   ECO          6ea5961     +6.5          0        +6.1     n/r      0         n/r
top-r43     tpf_top   ECO          (working)   +4.2          0        +1.6     n/r      0         n/r
top-s7      tpf_top   ECO          (working)   -5.0          n/r      +4.8     n/r      n/r       n/r
top-s8      tpf_top   ECO          (working)   +5.2          n/r      +2.6     n/r      n/r       n/r
top-s9      tpf_top   ECO          (working)   +5.8          n/r      +5.2     n/r      0         n/r
top-r44     tpf_top   ECO          (working)   +2.9          0        +6.0     n/r      0         n/r
top-r45     tpf_top   ECO          44faf0c     +6.3          0        +6.3     1 edge   0         175,511 (58%)
lane-r12    tpf_lane  ECO          (working)   -20.8         -818.0   +9.5     n/r      0         n/r
lane-r13    tpf_lane  ECO          (working)   -15.9         -64.2    +10.2    n/r      0         n/r
lane-r14    tpf_lane  ECO          c4dd32a     0.0 [+12.3]   0        +10.4    n/r      0         n/r
top-r46     tpf_top   ECO          (working)   -78.9         -2234.8  -124.9   n/r      n/r       n/r
top-r47     tpf_top   ECO          (working)   -10.6         -41.3    n/r      n/r      n/r       n/r
top-s10     tpf_top   ECO          (working)   +2.9          0        +7.1     n/r      n/r       n/r
top-s11     tpf_top   ECO          (working)   -24.1         n/r      +6.6     n/r      n/r       n/r
top-r48     tpf_top   ECO          c4dd32a     -1.0          -1.6     +7.0     n/r      0         n/r
top-r50     tpf_top   ECO          d308867     +3.0          0        +6.6     n/r      0         175,778 (58%)
=========== ========= ============ =========== ============= ======== ======== ======== ========= ==================

Routed rows come from the flow's final report at SS (setup) and FF (hold), with the extracted parasitics of the
flow, and ECO rows from the same report after the scripted ECO. From lane-r7 and top-r23 on, the flow's
parasitics are those of OpenROAD's extractor, as sign-off's are; earlier rows were read with the router's own
extraction, which gave the top's clock about 6% too little delay (``top_port_timing.rst``). The rows top-s1 to
top-s6 of ``top_clock_spacing.rst`` were read the earlier way. Overflow is the count of gcell edges over the
capacity less the global router's 25% adjustment at the end of global routing; none was short of real tracks.
DRC is the router's violation count after detailed routing. Area is standard cells and macros at the final
stage. The sign-off command's figures for these runs are in the records. Row top-e1 is the range rounding ECO on
top-r41's final database (``eco_range_rounding.rst``), whose incremental global route left no overflow.

Rows lane-r11 to top-r45 are release 1.4's: the lane with its spare groups, and the top with the rounding in its
RTL, its spare groups and, from top-r44, the clearance beside the H-tree (``spare_cells.rst``,
``top_tree_clearance.rst``). top-s7 to top-s9 were scratch runs of the top from top-r42's placement, and top-r43
and top-s9 were not given the routed clock check.

``signoff.csv`` is written by ``signoff run --record``, last by the release run of release 1.6, for tpf_lane from
run lane-r14 and for tpf_top from run top-r50, and holds the figures that later runs are compared with.

Rows lane-r12 to top-r48 are this round's: the lane with its queue waits bounded (``queue_waits.rst``), and the
top with its ring reset synchronizer and named ring/core exceptions (``top_ring_exceptions.rst``). top-s10 and
top-s11 were scratch tops, and top-r49, two trials of a third ECO pass on top-r48, changed nothing.

Row top-r50 is release 1.6's: top-r48's routed database through the ECO stage again, whose last pass now takes
out surplus hold buffers on short input port paths and gives the registers that end short paths their SLVT
twins (``top_last_eco.rst``); its lane is lane-r14.

Records: ``lane_place.rst``, ``first_full_pass.rst``, ``lane_boundary_fence.rst``, ``top_floorplan.rst``,
``top_output_queue.rst``, ``top_clock_rule.rst``, ``top_clock_spacing.rst``, ``top_port_timing.rst``,
``capture_and_insertion.rst``, ``top_lane_pins.rst``, ``eco_range_rounding.rst``, ``spare_cells.rst``,
``top_tree_clearance.rst``, ``queue_waits.rst``, ``top_ring_exceptions.rst``, ``release_1.5.rst``,
``top_last_eco.rst``, ``release_1.6.rst``.
