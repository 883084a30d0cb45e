Run X: the RTL with the late-break and fence mends
==================================================

Run X lays out c72a423: the RTL of run W with the late-break and six-bit fence mends (7c4a1c8,
``runs/stream-repairs.rst``), under the same flow and the per-corner memory derates. Every stage runs on 8
threads, in its own build folder, and the detailed route on 10.

Synthesis and placement
-----------------------

Synthesis took 956 s and counts 162,626 cells, 8,890 more than run W. ``signoff run --only size`` on its netlist
passed, with 145,715 logic cells against the ceiling of 150,000 once buffers and ties are set aside (23,601
registers). Global placement took 1,681 s, its repair 522 s and the setup repair 452 s:

.. code-block:: text

   mode func, corner SS, database 3_7_place_timing
     clk WNS -20.7 ps, TNS -20.9 ps
     ring_clk WNS 368.6 ps, TNS 0.0 ps
     cells 162825, cell area 22777.6 um2, memories 11759.9 um2, core 56425.8 um2
     utilization 61.2% of the core, 51.0% of the area left by the memories, SLVT 2.1% of cells
   mode shift, corner SS: clk WNS 699.0 ps, TNS 0.0 ps

A scratch session on that database (SS alone, placement parasitics, ideal clocks; the script is not committed)
lists three failing or zero-slack endpoints:

.. code-block:: text

   slack -20.7  u_core_reset/stage[1]$_DFF_P_/QN -> key_ready
   slack -0.2   u_counter/break_read[0]$_SDFF_PP0_/QN -> u_counter/lookup_message[3]$_DFF_P_/D
   slack -0.0   u_staging/u_ghash/operand[77]$_DFF_P_/QN -> u_staging/pay_out_data[98]$_DFFE_PP_/D

The first is an output port whose budget counts from the ideal clock edge; the port budgets follow the tree, and
the repair after the tree times them with it. The second is new: the break queue's read pointer selects the
queued stream, which then selects that stream's message number out of 256. A registered head of the queue would
take the first select off the path; it has not been made, and the run goes on at c72a423.

Tree
----

The tree stage took 1,835 s with the machine to itself (run W's 4,098 s shared it with a CI dry run). From
``4_1_cts.log``:

.. code-block:: text

   wns max -297.06          (before the repair; run W -288.46)
   tns max -73829.74
   [INFO RSZ-0032] Inserted 6246 hold buffers.     (run W 6,459)
   wns max -52.54           (after the repair; run W -52.35)
   tns max -5815.75         (run W -13,155.67)
   worst slack min 7.76

So after the tree the mended RTL stands where run W did in worst setup slack, with less than half of its total.
The global-route stage started from this database.

Global route: stopped by the router in the setup repair
-------------------------------------------------------

Global routing left no overflow (25.4% of the resources used, 1,684,777 um, run W 1,614,360). The leaf trim
ended at a spread of 49.8 ps over 23,511 clk sinks (445.9 to 495.7 ps, median 470.9; run W 59.2). The setup
repair of ``flow/post_grt.tcl`` then ran for about an hour and the stage ended after 4,583 s with an error of
the incremental global router:

.. code-block:: text

   worst slack max -55.5            (global-route parasitics, before the trim)
   worst slack min -37.4
          0*    -73.132   u_staging/out_groups[4]$_DFFE_PP_/D        (setup repair, first line)
       1380*    -39.369   u_staging/out_groups[13]$_DFFE_PP_/D
       1440*    -61.898   u_staging/u_retire_fifo/g_slot[0].u_icg/ENA
       1450*    -72.525   u_staging/u_retire_fifo/g_slot[0].u_icg/ENA
       1488*    -39.369   u_staging/out_groups[13]$_DFFE_PP_/D       (back where it stood)
       1520*    -39.369   u_staging/out_groups[13]$_DFFE_PP_/D
   [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (480, 148) usage=65535 limit=3300
   Error: global_route.tcl, 121 GRT-0228

A usage of 65535 is an edge count that went below zero. It came after the repair had undone a batch of moves
(1440 to 1488), which restores the global routes of the nets it had touched. A public OpenROAD report,
"grt: routing congestion with 3D edge usage underflow" in the OpenROAD project's issue tracker, describes
the same underflow in incremental routing during repair_timing and names the restoring of guides as the likely
cause; whether the build on this machine carries its fix was not checked. The global-route database was not
written, so the tree database of this run is the last one saved.

The repair itself was also short of run W's: after 1,380 passes it stood at -39.4 ps on the staging unit's
output groups, where run W's ended at -5.9 ps, from -73.1 ps against run W's -90.4 ps. The break-queue path of
the placement did not appear among the repair's worst endpoints. The same scratch session as for run W, on run X's tree database (SS alone, placement parasitics, propagated
clocks), groups the worst 401 setup endpoints:

.. code-block:: text

   endpoints  worst ps  from -> to
          30   -111.1   u_keyload -> u_keyload
          61    -56.7   u_staging -> u_staging         (setup_record -> retire FIFO slot clock-gate enables)
          42    -49.2   u_core_reset -> u_counter      (the reset of the streams' message numbers)
          18    -47.6   pay_out_ready -> u_completion
          31    -38.1   u_keystream -> u_keystream
          60    -29.5   u_admission -> u_counter       (request FIFO read pointer -> lookup registers)

The third group is new: the synchronous reset of the 1,024 message-number flops hangs on the core reset. The
message numbers need no reset, because a report is only compared with a number that a decision has written; the
RTL stays at c72a423 so that the next run can start from this tree. Not yet tried: the same stage with the setup
repair split into bounded rounds, each closing the incremental route before the next, so that a round that is
undone does not restore routes across rounds; and reading the staging unit's output-group paths at global route.

