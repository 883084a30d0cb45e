Run Y: run X's tree with the setup repair in rounds
===================================================

Run Y takes run X's tree database (RTL of c72a423, ``runs/route-x.rst``) through the global-route stage again,
with the setup repair of ``flow/post_grt.tcl`` split in two bounded rounds. The first makes no new nets
(threshold-voltage swaps and sizing), the second leaves out gate cloning, since run X's repair had undone a batch
that held a cloned gate shortly before the router's GRT-0228. Every stage before the global route is reused
unchanged (the stage hashes of synthesis to the tree match), on 8 threads, and the detailed route runs on 10.

First start: d91f3cc, closing the incremental route between the rounds
-----------------------------------------------------------------------

In the first start the incremental route was closed and opened again after each round. The global route and
the leaf trim repeated run X's figures exactly (-55.5 ps setup and -37.4 ps hold before the trim). Both rounds
ran without a router error:

.. code-block:: text

   DPE setup round 1: repair_timing -setup ... -sequence vt_swap,sizeup -max_iterations 500
       final |  0 removed | 3213 resized | 0 inserted |  WNS  -33.990 |  926 endpoints left
   worst slack max -34.0
   DPE setup round 2: repair_timing -setup ... -skip_gate_cloning -max_iterations 600
       final | 13 removed | 2316 resized | 66 inserted | 58 pin swaps | WNS -14.540 | 168 endpoints left
   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
   Error: global_route.tcl, 121 GRT-0116

So the rounds took setup from -55.5 to -14.5 ps in about 35 minutes, against run X's -39.4 after an hour, and
run W's -5.9 from -90.4. The error came from closing the incremental route after the second round, before the
repaired cells had been legalized; the stage had always closed it after the hold repair and the detailed
placement, which no run had seen fail. The stage ended after 3,911 s without a database. Of the 926 endpoints
left after round 1 the worst were the retire FIFO's slot clock-gate enable in the staging unit; after round 2,
the GHASH operand clock-gate enable.

Second start: 5a8f9bf, one incremental route for both rounds
-------------------------------------------------------------

Both rounds then ran in one incremental route, to be closed after the hold repair and the legalization as
before. They repeated the first start's figures to the last line (-34.0 ps after round 1, -14.5 ps after round
2), so closing and reopening the route between them had changed nothing in the repair. The hold repair
followed:

.. code-block:: text

   [INFO RSZ-0046] Found 911 endpoints with hold violations.
       final |   809 inserted |  +0.2% area |  hold WNS +10.011 (with the 10 ps margin)
   port_buffers: 24 added, 0 older ones removed, 31 moved back to their port
   Total Placement Failures:          0          (legalization, max displacement 33.3 um)
   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The incremental route's congestion report lists six GCells, each one track over its capacity: one at
(216.0, 53.0) um and five in a row at (189.2 to 192.1, 34.8) um, on nets that include the read data of the
first round-key memory (``u_rk_bank1/rdata[51]``). The first global route had left no overflow on any layer
(25.4% of the resources used), and the incremental router only reroutes the nets that the repairs touched, so
it cannot move the others out of the way. The stage ended after 4,887 s without a database.

Third start: 05fb53b, a full route when the incremental one ends congested
---------------------------------------------------------------------------

When the incremental route closes with GRT-0116, the stage now routes every net again with the full router and
its 30 congestion iterations, which left no overflow on the tree's database; overflow after that still stops the
stage. Any other error stops it as before.

The third start ran for 5,696 s. The incremental route closed with GRT-0116 again, and the full route that
followed left no overflow (25.4% of the resources used, 1,688,750 um), but timing fell back:

.. code-block:: text

   worst slack max -14.5     after setup round 2 (incremental global routes)
   [INFO RSZ-0032] Inserted 809 hold buffers.
   [ERROR GRT-0116] Global routing finished with congestion.
   DPE after the repairs: every net routed again
   M6   17.52% used (19.82% in the first route)     M7   3.23% (5.08%)
   worst slack max -48.6
   worst slack min -14.9

The full route put wires that the first route and the incremental routes had on M6 and M7 back on the lower
layers, so nets that the repairs had sized for their incremental routes now carry more resistance. That reading
comes from the layer totals and has not been traced net by net.

The detailed route started from this database and was stopped in its first pass (40% of it, 8,949 violations
so far, 22 GiB), because -48.6 ps setup and -14.9 ps hold are not near enough to the target to route on. The
global-route database of this start is kept in the build folder.

A scratch session on this database (SS alone, global-route parasitics, propagated clocks; the script is not
committed) gives the same worst setup slack and shows that clock-gate enables lead the worst endpoints:

.. code-block:: text

   u_staging/u_ghash/operand_gate/ENA               required 1153.9  arrival 1202.5  slack -48.6
   u_staging/expected_tag_gate/ENA                  required 1148.9  arrival 1193.1  slack -44.2
   u_staging/u_retire_fifo/g_slot[7].u_icg/ENA      required 1171.6  arrival 1213.0  slack -41.4
   u_completion/near_valid$_SDFF_PN0_/D             required 1296.9  arrival 1336.0  slack -39.2
   u_counter/lookup_broken$_DFF_P_/D                required 1342.2  arrival 1380.1  slack -38.0

A gate's enable is required about 150 ps earlier than a register's input, since the gate's clock pin sits near
the root of its branch. Seven of the twelve worst endpoints are such enables in the staging unit.

Next
----

The repairs must end on routes that the detailed router will keep. Two ways have not yet been tried: repair
again after the full route (setup rounds and hold in a second incremental route, which may end congested once
more), or close the incremental route with the six GCells left over by one and let the detailed router clear
them. The stage scripts stay at 05fb53b until one of them is chosen from the paths of this database.
