Placement repair and placed timing
==================================

Detailed placement (run E)
--------------------------

Runs B to D failed in the round-key bank channels. The cause was the channels' partial placement blockages
(70% density), which steer global placement as intended, but which the detailed placer treats as hard
blockages. Every cell left in a channel then had no legal site, and the row-edge cells inside the channels were
reported as outside rows. With the two blockages removed from the run D database, ``check_placement`` passed at
once. The flow now removes them right after global placement (``flow/post_global_place.tcl``), and the 120 um
legalizer allowance is gone again.

Run E took commit 7cb2d9b through ``make flow-place-timing`` in a build folder of its own, on 4 threads.
Detailed placement legalized every cell at the default displacement limit:

.. code-block:: text

   post_global_place: removed 2 partial blockages
   average displacement        0.2 u
   max displacement           16.4 u

Scan enable
-----------

The first timing of the repaired placement was useless: the worst paths carried a slew of 180 ns. The flow read
the functional SDC, whose case analysis holds ``scan_en`` at 0, and repair skips a constant net, so the
scan-enable net went unbuffered to its 19,000 loads. Any gate with ``scan_en`` on one input then passed that slew
to its output, whichever input the path used. The flow now reads ``constraints/dpe_flow.sdc``, which is the
functional mode with ``scan_en`` left free and given the whole period. With ``scan_en`` free but no fanout limit,
repair strung its buffers in one chain of 26 stages (2.7 ns). With ``set_max_fanout 24`` it built a tree of
8 levels (1.0 ns before any sizing). Sign-off still holds ``scan_en`` by case analysis in each mode.

Placed timing (run E)
---------------------

``flow/place_timing.tcl`` repairs setup on the legalized placement with the flow's constraints and legalizes
again. ``flow/report_place.tcl`` then reads the sign-off SDC of each mode at SS, with estimated wires and ideal
clocks.

.. code-block:: text

   place_timing: before repair
   wns max -566.77
   [WARNING RSZ-0062] Unable to repair all setup violations.
   mode func, corner SS, database 3_7_place_timing
     clk WNS -298.8 ps, TNS -368594.1 ps
     ring_clk WNS 388.0 ps, TNS 0.0 ps
   mode shift, corner SS, database 3_7_place_timing
     clk WNS 683.3 ps, TNS 0.0 ps
     ring_clk WNS 388.0 ps, TNS 0.0 ps
     cells 150863, cell area 20330.6 um2, memories 11759.9 um2, core 55037.6 um2
     utilization 58.3% of the core, 47.0% of the area left by the memories, SLVT 3.3% of cells

The limit is -47 ps, so the placed design misses it by 252 ps. Commit c8a6c8a had already cut three path
families that failed by 300 to 570 ps after ``repair_design`` (the counter's context bypass into the stream
checks, ``pay_out_ready`` into the beat processing, and the key loader's SM4 round). The worst endpoints after
repair in run E, grouped by register:

.. list-table::
   :header-rows: 1

   * - endpoints
     - worst slack (ps)
     - path
   * - ``u_staging`` status, retire FIFO, output queue, GHASH operand and accumulator
     - -299 to -258
     - ``pay_in_valid`` (budget 375 ps) into the tag and length decisions; the GHASH product into the 128-bit
       tag comparison and the request status in the same cycle
   * - ``u_admission/b_refill``, ``result``, request FIFO
     - -293 to -267
     - the 24 by 8 bit refill product, and stage C's forwarding multiplexer, token sum, cap and charge in one
       cycle
   * - ``u_completion`` record FIFO and ``cpl_data``
     - -283 to -235
     - the retire FIFO's head, through the retire decision, into the completion record
   * - ``u_counter/decide_stream_blocks``, ``outstanding``
     - -273 to -186
     - the newest-context multiplexer into a 32-bit sum; ``pay_in_valid`` through the staging unit's keystream
       pops into the credit count

Commit fe2e6da (the RTL freeze) removes the ``pay_in_valid`` term from the tag and length decisions and moves
the counter's ``blocks - 2`` one stage earlier. The GHASH tag comparison, the admission stage C and refill
product and the completion record are left as they are; their fixes change the quota and credit timing that
the bench asserts, and they stay open.

After the freeze
----------------

The bench's new checks (1169321) then failed two runs on the frozen RTL. ``quota``: a tag whose beat left at edge
3825 was not counted for a descriptor accepted at 3826, because the retire step of c8a6c8a waited for the count of
accepted last beats. ``abort``: a request whose three output beats all waited in the three-beat output queue when
its interface left run completed with status 0 and real data. Both runs pass on 242da26. Commit 4f8f4d8 retires
on the edge the last beat is accepted again and goes back to a two-beat output queue, whose room is still judged on
the registered count. The ``pay_out_ready`` path into the retire step is back, and the placed timing of 4f8f4d8 has
not been measured.

Clock tree trial
----------------

The clock tree step ran once on the working tree of 7cb2d9b with the RTL of 242da26, to try the hooks. It took
the 12 memory clock pins off the tree and hung each on the nearest ungated leaf net of the register tree (3.4 to
47.1 um away). Setup repair after the tree then ran for 20 minutes and moved the worst slack only from -472 to
-401 ps, so it was stopped, and ``flow/post_cts.tcl`` now bounds it to 600 passes.

.. code-block:: text

   post_cts: 623 ungated leaf nets of the clk tree
   Clock clk
    484.61 source latency u_regs/bist_busy_delayed$_SDFF_PN0_/CLK ^
   -171.45 target latency u_keyload/key_gate/CLK ^
   --------------
    341.16 setup skew

The 341 ps is between a register and a clock gate's own clock pin, which the tree builder drives from the
upper tree. Skew and insertion at the registers come from ``flow/clock_report.tcl`` on the finished tree.

Picture
-------

``runs/place.png`` is the global placement of 24f8054 on the frozen outline, from ``make ci`` on a clean clone
(``func`` at SS before placement repair: clk WNS -508.7 ps; 150,120 cells, 56.7% of the core).

Placed timing after the freeze (runs G, H)
------------------------------------------

Run G took 4f8f4d8 through ``make flow-place-timing`` on 6 threads, and run H took 47a776f on 4. Both used the
frozen outline and the same flow. ``flow/report_place.tcl`` now groups the failing endpoints by register, which
gives the families directly:

.. code-block:: text

   run G (4f8f4d8)                                     run H (47a776f)
   clk WNS -268.1 ps, TNS -245979.8 ps                 clk WNS -110.5 ps, TNS -38088.8 ps
   failing endpoints 1505 in 58 registers              failing endpoints 1138 in 48 registers
     -268.1 ps    128  u_staging/u_ghash/operand         -110.5 ps     24  u_staging/u_retire_fifo/g_slot.word
     -264.8 ps     15  u_staging/pay_out_side            -106.6 ps    126  u_staging/pay_out_data
     -263.9 ps    128  u_staging/expected_tag            -106.2 ps      3  u_staging/active_status
     -263.2 ps     11  u_completion/retire_seq           -103.6 ps    128  u_staging/u_ghash/operand
     -260.2 ps     14  u_keystream/intake_block           -96.8 ps      7  u_completion/retire_seq
     -257.1 ps      3  u_staging/active_status            -96.8 ps     15  u_staging/pay_out_side
     -256.3 ps    128  u_staging/skid_data                -90.7 ps      1  scan_out
     -255.2 ps     32  u_admission/result                 -88.6 ps     28  u_keystream/stage.previous_state
     -255.0 ps      6  u_counter/outstanding              -86.9 ps      1  u_completion/record_data
     -249.7 ps     25  u_admission/b_refill               -82.8 ps     10  u_counter/decide_ctr_blocks

Run G confirmed that the same-edge retire of 4f8f4d8 cost nothing against run E (-298.8 ps); the staging unit's
accept decision fanned out into the GHASH operand, the output queue and the expected tag, the completion unit's
retire step followed, and the keystream intake was fed by a ripple sum after the counter's task FIFO head (the
start block plus the issued count, then an 11-gate carry chain). The RTL changes after the freeze, each with run E
or run G as its reason:

.. list-table::
   :header-rows: 1

   * - commit
     - units
     - change
   * - 47a776f
     - admission, counter, GHASH, staging, completion
     - refill product in carry-save form over two stages, registered forwarding picks, registered counter bypass
       selects, partial tag written a cycle later, running hash kept between requests of a stream, completion
       record registered ahead of its FIFO
   * - b241529
     - admission, counter
     - the head task's counter block held in a register, stage C's checks prepared a cycle early, per-entry
       incrementers
   * - 35cef41
     - staging, GHASH, completion, FIFO
     - wide selects driven from registered state, tag compared in 16 registered byte groups against expected tag
       XOR J0, one-hot FIFO reads

Run H (the first of these) removed 158 ps of the worst slack and 85% of the total. The bench passed all 8 runs
after each change, the mutant check passed at 47a776f (bench, coverage and mutants on 3 threads, 762 s), and the
workload rate went from 46.29 to 45.51 Gb/s on seed 1 with 47a776f (the completion record leaves a cycle later,
and the bench sends a new descriptor only when a record returns), then stayed at 45.51. The scan_out endpoint
at -90.7 ps is the last scan flop's output in the functional mode, where the port's 40% budget applies.

Placed timing at the limit (run I)
----------------------------------

Run I took 35cef41 (all three changes) through ``make flow-place-timing`` on 4 threads. Its first report put
``scan_out[0]`` at -85.5 ps in the functional mode: the flop ``u_counter/check_read[120]`` drove the port's
63.9 fF wire directly, with a 781 ps slew. Setup repair had taken out the port buffers that the resize step puts
in, since a port buffer lies in a path. ``flow/place_timing.tcl`` now puts them back after the repair
(``flow/port_buffers.tcl``, 21 ports) and repairs slew once more; the same script runs after the clock tree and
after global routing. With that, from a rerun of the stage (the power grid and placement were redone too, since
the bump pads changed):

.. code-block:: text

   mode func, corner SS, database 3_7_place_timing
     clk WNS -34.0 ps, TNS -1309.7 ps
     ring_clk WNS 393.5 ps, TNS 0.0 ps
     failing endpoints 127 in 24 registers; worst 20:
          -34.0 ps     18  u_keyload/substituted_held
          -30.1 ps      1  u_staging/u_ghash/fresh_pending
          -29.2 ps      1  u_counter/lookup_open
          -27.0 ps      1  u_staging/u_ghash/operand_gate
          -25.9 ps     45  u_staging/pay_out_data
   mode shift, corner SS, database 3_7_place_timing
     clk WNS 750.9 ps, TNS 0.0 ps
     cells 142028, cell area 19825.5 um2, memories 11759.9 um2, core 56425.8 um2
     utilization 56.0% of the core, 44.4% of the area left by the memories, SLVT 1.9% of cells

The worst slack at SS with ideal clocks is -34.0 ps, inside the -47 ps (5% of 943 ps) that the placed netlist is
held to, at ``STAGES`` = 16. The clock tree and routed parasitics are still to come. On nearly the same RTL, run E placed at -298.8 ps and
run F's routed database read -343.3 ps in sign-off, and hold repair after the tree added 10,757 buffers.

Run J took 4c9fc1e (the leave-run fix of d7c86d8 and the new power grid) through the same stages on 4 threads:

.. code-block:: text

   mode func, corner SS, database 3_7_place_timing
     clk WNS -18.2 ps, TNS -333.0 ps
     ring_clk WNS 357.0 ps, TNS 0.0 ps
     failing endpoints 58 in 13 registers; worst 20:
          -18.2 ps     25  u_staging/pay_out_data
          -13.8 ps      2  u_staging/u_ghash/operand
          -12.6 ps      6  u_staging/skid_groups
          -12.6 ps      1  u_counter/lookup_open
          -12.6 ps      3  u_staging/u_retire_fifo/count
   mode shift, corner SS, database 3_7_place_timing
     clk WNS 759.5 ps, TNS 0.0 ps
     cells 142734, cell area 19888.2 um2, memories 11759.9 um2, core 56425.8 um2
     utilization 56.1% of the core, 44.5% of the area left by the memories, SLVT 2.0% of cells

The RTL of d7c86d8 places 18.2 ps short at SS with ideal clocks, inside the -47 ps limit.

Run K took the RTL of 7204285 (spare input entry, deeper counter lookahead, earlier setup) through the same
stages on 8 threads, in the default build folder. The first try (flow of fcca4db) read -159.0 ps. Every one of
its worst paths started at ``u_staging/u_ghash/hash_key[4]``, whose fanout the slew repair after the setup pass
had given to a BUFx2 with 24 loads and 254 ps of slew:

.. code-block:: text

   fanout39689/Y (BUFx2_ASAP7_75t_L)     fanout 24   slew 254.4   delay 122.1   at 284.9
   _167551_/Y (OR2x2_ASAP7_75t_R)                    slew  23.3   delay  98.9   at 383.8
   ...
   u_staging/out_groups[11]$_DFFE_PP_/D                                         at 1050.7   slack -159.0

The setup pass itself had ended at -93 ps. Commit baab55d repairs setup a second time after the slew repair
and legalization, without buffer removal so that the port buffers stay. The second try:

.. code-block:: text

   mode func, corner SS, database 3_7_place_timing
     clk WNS -0.0 ps, TNS -0.0 ps
     ring_clk WNS 517.5 ps, TNS 0.0 ps
     failing endpoints 2 in 1 registers; worst 20:
           -0.0 ps      2  u_staging/pay_out_data
   mode shift, corner SS, database 3_7_place_timing
     clk WNS 757.5 ps, TNS 0.0 ps
     cells 146665, cell area 20547.7 um2, memories 11759.9 um2, core 56425.8 um2
     utilization 57.3% of the core, 46.0% of the area left by the memories, SLVT 2.3% of cells

The RTL of 7204285 places at -0.0 ps at SS with ideal clocks (two endpoints a few hundredths of a ps short),
inside the -47 ps limit. It has 3,931 more cells than run J. The spare input entry and the four extra entries of
each counter queue account for about 1,160 flops of them, the rest is synthesis and repair.

Run L took the RTL of c87d1a8 (the key loader's command gate enabled from ``key_ready``, after run K's tree) through
the same stages on 8 threads, with the flow of c87d1a8:

.. code-block:: text

   mode func, corner SS, database 3_7_place_timing
     clk WNS -12.8 ps, TNS -22.2 ps
     ring_clk WNS 463.2 ps, TNS 0.0 ps
     failing endpoints 2 in 1 registers; worst 20:
          -12.8 ps      2  u_completion/retire_seq_next
   mode shift, corner SS, database 3_7_place_timing
     clk WNS 755.7 ps, TNS 0.0 ps
     cells 148262, cell area 20680.7 um2, memories 11759.9 um2, core 56425.8 um2
     utilization 57.5% of the core, 46.3% of the area left by the memories, SLVT 2.8% of cells

The current RTL places 12.8 ps short at SS with ideal clocks, inside the -47 ps limit. Before the first setup pass
it read -241.8 ps. Its synthesized netlist has 146,022 cells besides the ten memories (instances counted in
``1_2_yosys.v``; the sign-off size check was not run on it), under the ceiling of 150,000.

Run M took the RTL of 33e681b (the retire count's increment kept apart from its strobe, after run L's tree) with
the scan chains stitched by clock net (56a1858), on 8 threads in the default build folder:

.. code-block:: text

   mode func, corner SS, database 3_7_place_timing
     clk WNS 0.3 ps, TNS 0.0 ps
     ring_clk WNS 514.2 ps, TNS 0.0 ps
     failing endpoints 0 in 0 registers
   mode shift, corner SS, database 3_7_place_timing
     clk WNS 761.0 ps, TNS 0.0 ps
     cells 145901, cell area 20473.5 um2, memories 11759.9 um2, core 56425.8 um2
     utilization 57.1% of the core, 45.8% of the area left by the memories, SLVT 1.6% of cells

The current RTL meets 943 ps at SS with ideal clocks after placement repair. The stitch left 124 scan hops across
clock nets. The picture below was made by ``flow/save_image.py`` from the DEF of run M's ``3_7_place_timing.odb``
(the commands of ``scripts/flow_report.sh``, run by hand on that database).

.. image:: place-m.png

Run N took the RTL of d593cbf (beats of admission-rejected requests dropped at the port) with the flow of
419f992, whose port buffers name their nets apart from themselves, on 8 threads from a clean build folder:

.. code-block:: text

   mode func, corner SS, database 3_7_place_timing
     clk WNS 0.0 ps, TNS 0.0 ps
     ring_clk WNS 488.1 ps, TNS 0.0 ps
     failing endpoints 0 in 0 registers
     u_staging/pay_out_data[36]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  886.62  886.58    0.05 (MET)
   mode shift, corner SS, database 3_7_place_timing
     clk WNS 750.8 ps, TNS 0.0 ps
     cells 147047, cell area 20594.4 um2, memories 11759.9 um2, core 56425.8 um2
     utilization 57.3% of the core, 46.1% of the area left by the memories, SLVT 1.1% of cells

The current RTL meets 943 ps at SS with ideal clocks after placement repair, by 0.05 ps on the output data
register of the staging unit. The new beat counters added 1,146 cells against run M. The picture was made the same
way as run M's, from ``3_7_place_timing.odb`` of run N.

.. image:: place-n.png
