Run W: the repaired RTL with corner-scaled memory derates
=========================================================

Run W lays out the RTL of the stream, drain and 32-stage repairs (``runs/stream-repairs.rst``) with the memory
derates of the plan's Timing section: 1.744 late at SS and 0.605 early at FF on the memories' delays and setup
checks, hold checks never under their typical value plus 10%. The flow is unchanged from run V's. Every stage runs
on 8 threads.

First start: f804538, to the placement
--------------------------------------

The first start ran from f804538 and was stopped in its clock-tree stage, once the placement had shown where the
new logic stood. Synthesis took 764 s (154,384 cells), global placement 1,245 s, placement repair 261 s and the
setup repair 462 s (``flow/place_timing.tcl``):

.. code-block:: text

   mode func, corner SS, database 3_7_place_timing
     clk WNS -0.0 ps, TNS -0.0 ps
     ring_clk WNS 376.4 ps, TNS 0.0 ps
     cells 155107, cell area 21615.3 um2, memories 11759.9 um2, core 56425.8 um2
     utilization 59.1% of the core, 48.4% of the area left by the memories, SLVT 2.0% of cells
   mode shift, corner SS, database 3_7_place_timing
     clk WNS 770.3 ps, TNS 0.0 ps

A scratch session on that database with the functional constraints at SS (placement parasitics) listed the worst
paths into and out of the memories:

.. code-block:: text

   setup from macro: slack 0.1 ps  u_bucket_rf/u_ram/rdata_out[27] -> u_admission/a2_elapsed[23]$_DFF_P_/D
   setup to macro: slack 0.1 ps  u_admission/u_request_fifo/read_pointer[1]$_SDFFE_PN0P_/QN -> u_len_mem/u_ram/addr_in[0]

The first is the bucket register file's read data (380.2 ps at SS with the new derate, 240 ps with the old one)
through the refill's 24-bit subtraction. The second ran through the counter unit's new scrub, whose read select
compared the request FIFO's head with the scrubbed stream. The scrub now reads only in cycles where no lookup can
start, so its select comes from registers (aee9789), and the flow was started again from that commit.

``signoff run --early`` on the first start's placed database passed ``sdc`` (23 items), ``constrained`` (19),
``exceptions`` (3) and ``placement``. Its effective constraints show the per-corner memory derates, for example
at SS ``set_timing_derate -cell_delay -late 1.744000`` and ``-cell_check -early 1.744000`` on each memory, and at
FF ``-cell_delay -early 0.605000`` with ``-cell_check -early 1.100000``.

Run W: aee9789
--------------

Synthesis 752 s (153,736 cells), global placement 1,586 s and the two repair stages 313 s and 579 s, with the
CI dry run sharing the machine:

.. code-block:: text

   mode func, corner SS, database 3_7_place_timing
     clk WNS 0.0 ps, TNS 0.0 ps
     ring_clk WNS 326.1 ps, TNS 0.0 ps
     cells 153927, cell area 21522.3 um2, memories 11759.9 um2, core 56425.8 um2
     utilization 59.0% of the core, 48.2% of the area left by the memories, SLVT 1.7% of cells
   mode shift, corner SS: clk WNS 732.0 ps, TNS 0.0 ps

The same scratch session on this database:

.. code-block:: text

   setup from macro: slack 25.7 ps  u_bucket_rf/u_ram/rdata_out[28] -> u_admission/a2_elapsed[22]$_DFF_P_/D
   setup to macro: slack 0.3 ps  u_counter/scrub_stream[0]$_SDFFE_PP0P_/QN -> u_len_mem/u_ram/addr_in[2]

The path into the length memory now starts at the scrub's own pointer, through the 256-way select of its open
flag, and was repaired to 0.3 ps. Its endpoint check is the memory's setup at 1.744 times 50 ps. A registered
open flag of the next stream would take the select off this path; it has not been made, and the RTL stays at
aee9789 for this run.

Run W: tree and global route
----------------------------

The tree stage took 4,098 s (the CI dry run shared the machine for its first half). Its report after the tree
and its repair (``4_1_cts.log``):

.. code-block:: text

   wns max -288.46          (before the repair)
   tns max -48025.63
   [INFO RSZ-0032] Inserted 6459 hold buffers.
   wns max -52.35           (after the repair)
   tns max -13155.67

The first global-route stage was stopped with its session. The stage ran again from the saved tree database of
the same build folder (the stage hashes were unchanged) in 4,627 s on 8 threads, and repeated the first start's
figures wherever both logs reach. Its leaf trim ended at a spread of 59.2 ps over 21,980 clk sinks (452.1 to
511.3 ps, median 470.4 ps). Global routing left no overflow (24.4% of the resources used, 1,614,360 um), and the
stage's repair (``5_1_grt.log``) read:

.. code-block:: text

   worst slack max -90.4     (global-route parasitics, before the repair)
   worst slack min -27.6     678 endpoints
   setup repair:  final  2317 resized (2202 Vt), 64 inserted   WNS -5.929   45 endpoints left
   hold repair:   771 hold buffers                              WNS +10.0 (repair's own figure)
   worst slack max -13.4     (after both repairs and the port buffers)
   worst slack min 2.2

The ends of the setup repair were the staging unit's output data (``pay_out_data``) and the skid groups; the hold
repair ended on scan inputs (``constant_key``, ``key_state``, ``command_key`` in the key-load unit).

A scratch session on the tree database (SS alone, placement parasitics, propagated clocks; the script is not
committed) listed the 401 worst setup endpoints, none positive, by unit:

.. code-block:: text

   endpoints  worst ps  from -> to
          20   -110.7   u_keyload -> u_keyload      (key_state -> substituted_held)
         108    -65.3   u_staging -> u_staging
          36    -64.5   u_keystream -> u_keystream
         193    -53.8   u_counter -> u_counter      (stream_broken among them)
           4    -48.5   u_admission -> u_counter
           1    -19.9   u_bucket_rf -> u_admission  (the memory read with the 1.744 derate)

So after the tree only one memory path stands among the worst 401, and the derate is not what sets the slack;
the key-load unit's substitution, the staging unit and the counter unit's stream flags are. Detailed routing
started from this global route with -13.4 ps of setup and +2.2 ps of hold.

The detailed route started at 02:42 on 10 threads and was stopped in its first pass (10% of the first
iteration reached, no violation count yet), because two more faults had been found in this RTL (a break report
applied to a stream that later requests had moved on, and five-bit fence targets with 33 requests held). The
block is to be laid out once with their mends, so the route of this RTL was not finished. Run X lays out the
mended RTL with the same flow.
