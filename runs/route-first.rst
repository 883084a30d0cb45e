First run to routing
====================

Run F took the frozen RTL (fe2e6da) with the flow of 4bdda00 through ``make flow-final FLOW_THREADS=10``, from
synthesis on the 346.8 by 178.8 um outline.

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - result
   * - synthesis
     - 543
     - 29,862 um2 of instances, macros 11,760 um2
   * - floorplan to power grid
     - 197
     - 53.4% at the floorplan, 21 bump pads
   * - global placement, scan stitching
     - 860
     - chains 0 to 6 of 2,690 or 2,691 flops, chain 7 of 65
   * - placement repair and detailed placement
     - 208
     - every cell legal
   * - clock tree and repair
     - 1,744
     - setup -318.8 ps, hold -82.1 ps at the flow's corners
   * - global route
     - 769
     - no overflow on any layer
   * - detailed route
     - 10,028
     - 0 violations after 9 passes

Clock tree
----------

The tree step took the 12 memory clock pins off the tree and hung each on the nearest ungated leaf net of the
register tree, 4.6 to 42.8 um away. After the tree the flow's constraints gave -507.0 ps of setup slack. Setup
repair, now bounded, left -318.8 ps, and hold repair inserted 10,757 buffers and stopped at -82.1 ps:

.. code-block:: text

   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0046] Found 10621 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 10757 hold buffers.
   wns max -318.77
   worst slack min -82.10

The hold misses are on scan inputs (SI), the shift paths between neighbouring flops of a chain. The worst
(``u_keystream/stage[1].pass``) did not move in the last 130 iterations of hold repair.

``flow/clock_report.tcl`` on the tree, ``func`` mode, over every register and memory clock pin (clock gates left
out), with placement-estimated wires:

.. list-table::
   :header-rows: 1

   * - corner
     - clock
     - sinks
     - insertion min / mean / max (ps)
     - spread (ps)
   * - SS
     - clk
     - 19,673
     - 394.1 / 470.2 / 563.1
     - 169.0
   * - SS
     - ring_clk
     - 102
     - 205.1 / 210.1 / 263.5
     - 58.4
   * - TT
     - clk
     - 19,673
     - 305.1 / 364.6 / 442.7
     - 137.6
   * - TT
     - ring_clk
     - 102
     - 165.3 / 170.0 / 219.6
     - 54.3
   * - FF
     - clk
     - 19,673
     - 255.7 / 306.8 / 378.4
     - 122.7
   * - FF
     - ring_clk
     - 102
     - 143.9 / 148.4 / 196.2
     - 52.3

In the ``shift`` mode the first run of the script reported no rising arrival at the registers behind clock
gates: OpenSTA passes no rising edge through a clock gate whose test enable is held at 1. The script now counts
those registers apart in the ``shift`` mode.

Global route
------------

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1295405        606879           46.85%             0 /  0 /  0
   M3             1738566        692509           39.83%             0 /  0 /  0
   M4             1339531        496028           37.03%             0 /  0 /  0
   M5             1412131        203451           14.41%             0 /  0 /  0
   M6             1018119        205033           20.14%             0 /  0 /  0
   M7             1025122         18996            1.85%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1584283 um

Detailed route
--------------

The router's first pass left 65,440 violations and took 34 minutes on 10 threads with a peak of 47.8 GB, the
whole memory of the machine, so the later passes ran partly in swap (a 32 GB swap file was added during the run).
The later passes converged, and detailed routing ended clean after 2 h 36 min:

.. list-table::
   :header-rows: 1

   * - pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
   * - violations
     - 65,440
     - 11,207
     - 8,908
     - 334
     - 21
     - 3
     - 2
     - 2
     - 0

.. code-block:: text

   [INFO DRT-0198] Complete detail routing.
   Total wire length = 1291158 um.
   Total number of vias = 1893841.
   [INFO ANT-0002] Found 0 net violations.
   Design area 34025 um^2 60% utilization.

Checks of the routed database
-----------------------------

``signoff run --only placement,macros,grid,antenna`` on ``6_final.odb`` of this run (from main at 85cd727, whose
RTL differs, which these checks do not read) passed placement (4 of 4 items), grid (7 of 7) and macros (19 of
19); antenna is not applicable on ASAP7. Its figures: die 62,008 um2, core 56,426 um2, cells 22,092 um2.

The flow's own drop analysis in the final report, vectorless at the slow corner, read a total power of 258 mW
and a worst drop of 95.2 mV on VDD:

.. code-block:: text

   Total power      : 2.58e-01 W
   Supply voltage   : 6.30e-01 V
   Worstcase IR drop: 9.52e-02 V
   Percentage drop  : 15.11 %

This is not the sign-off figure (which uses the workload's activity and the bump pads alone as sources), but it is
six times the 2.4% limit, so the grid and the power estimate in the plan need a closer look before the
sign-off run.

The finishing stage (final report, GDS) was still running when the run was stopped, so no sign-off run of
the routed block exists yet, and the routed timing, DRC, LVS, power and IR drop are not known. The next run
should give the router fewer threads, since its memory grows with them, and starts from the RTL of 4f8f4d8,
which differs from the frozen RTL in the staging unit.
