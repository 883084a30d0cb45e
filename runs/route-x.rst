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

