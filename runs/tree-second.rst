Clock tree and global route of run I
====================================

Run I's placement (35cef41) went on through ``make flow-grt`` on 4 threads, with the flow of 0572497: the clock
tree, the memory clock pins hung on the register tree, port budgets against the built tree and bounded setup
repair (``flow/post_cts.tcl``), then global routing with slew and hold repair on global-route parasitics
(``flow/post_grt.tcl``). It was the first run of the RTL changes after the freeze past placement.

Clock tree
----------

The 12 memory clock pins joined ungated leaf nets 6.0 to 40.8 um away. Setup with estimated wires and the built
tree, before and after the repair in ``post_cts.tcl``:

.. code-block:: text

   before repair                 wns max -246.44    tns max -58949.47
   [INFO RSZ-0046] Found 12322 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 13817 hold buffers.
   after repair                  wns max -57.47     tns max -12795.24    worst slack min -50.17

Run F, on the frozen RTL, had left the same step at -318.8 ps. The clock report on the tree (placement wires),
from ``make flow-clock-report`` with ``FLOW_CLOCK_STAGES=4_cts``:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - clk insertion min / mean / max (ps)
     - clk skew (ps)
     - ring_clk skew (ps)
   * - func SS
     - 383.1 / 450.2 / 514.7
     - 131.7
     - 38.3
   * - func TT
     - 292.8 / 349.4 / 410.7
     - 117.9
     - 35.0
   * - func FF
     - 243.0 / 293.4 / 353.3
     - 110.3
     - 33.4
   * - shift SS (12,032 registers behind held clock gates not timed)
     - 419.3 / 441.9 / 514.7
     - 95.4
     - 38.3

Global route
------------

With global-route parasitics, before the repair in ``post_grt.tcl``, setup read -313.7 ps and hold -48.6 ps. Run F
read -318.8 ps after its tree and -343.3 ps in sign-off on its routed database, so this step's reading is far more
pessimistic than the tree step's for this RTL, and which of the two the routed database will follow is not known
until it is routed. ``repair_design`` then inserted 134 buffers in 122 nets with slew misses, and hold repair
started on 4,202 endpoints. It brought hold TNS to about -420 ps by 1,700 iterations and then added about 20
buffers an iteration with no gain, at -20.0 ps on ``u_bist/read_data[200]`` (a scan input); it had added 5,394
buffers by iteration 3,500, when the run was stopped. The hold repair there is now bounded to 3,000 iterations
(0497878). The run did not reach detailed routing.

Run J's clock tree
------------------

Run J's placement (the RTL of d7c86d8) went into the clock tree step on 4 threads with the flow of 0497878. Before
the repair in ``post_cts.tcl``, setup read -255.6 ps (TNS -71.1 ns); the repair had brought it to -93.1 ps
(TNS -30.7 ns) after 3,250 iterations and 55 minutes, on ``u_staging`` ``pay_out_data``, ``skid_groups`` and
``out_groups``, when the run was stopped for lack of time. Hold repair, global routing
and routing were not reached. The staging unit's output queue, which also led run J's placement report at -18.2 ps,
is where the next RTL or placement work on timing should start.
