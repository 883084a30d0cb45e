Clock tree and global route of run K
====================================

Run K's placement (RTL of 7204285, flow of baab55d, -0.0 ps placed at SS) went through the clock tree on 8
threads with the flow of fcca4db: the tree now starts from the setup-repaired placement, and the ring reset
synchronizer's clock wire is buffered after the tree (``flow/ring_clock.tcl``). The global route used the flow of
6128bf0, resistance-aware with M5 to M7 at full capacity (``flow/pre_grt.tcl``, ``runs/grt-gap.rst``).

Clock tree
----------

The ring reset synchronizer's first stage was 74.3 um from its driver and got its buffer. Setup with estimated
wires and the built tree, before and after the repair in ``post_cts.tcl`` (23 minutes for the step):

.. code-block:: text

   before repair                 wns max -288.96    tns max -46660.62
   [INFO RSZ-0046] Found 13150 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 15144 hold buffers.
   after repair                  wns max -67.30     tns max -5385.38     worst slack min -77.53

Timed again in a session of its own with the sign-off constraints (func, SS, read after the parasitics), the worst
setup endpoints by register were:

.. code-block:: text

     -66.9 ps     1  u_keyload/command_gate
     -48.5 ps     6  u_completion/retire_seq_next
     -30.2 ps    29  u_staging/pay_out_data
     -29.8 ps   123  u_keystream/stage
     -29.4 ps     7  u_counter/owner_epoch
     -28.6 ps    15  u_counter/decide_stream_blocks

The worst is a clock-gating check. ``key_valid`` arrives 515 ps after the mean register clock (445.1 ps), and the
gate that loads the key loader's command register took it as its enable, while the gate's own clock pin sits
high in the tree at 197.2 ps and needs 66.3 ps of setup. Commit c87d1a8 enables that gate from the ``key_ready``
flop instead: a word is accepted only while ``key_ready`` is high, and it drops after the word, so the register
still holds the accepted word. The worst hold path (-77.5 ps) is a scan input between two slots of the retire
FIFO, whose clock gates sit in branches 172 ps apart.

Compared with run I (-57.5 ps after the same step, 13,817 hold buffers), the total negative slack fell from
-12.8 ns to -5.4 ns.

Global route
------------

The resistance-aware route with M5 to M7 at full capacity finished in 6 minutes (after 7.5 minutes of pin access)
with no overflow and 1,571,073 um of wire. With global-route parasitics, before the repair in ``post_grt.tcl``:

.. code-block:: text

   worst slack max -53.6
   worst slack min -73.1

Run I had read -313.7 ps at the same point with the stock route, 256 ps below its tree step; run K reads 13.7 ps
better than its tree step. ``repair_design`` then fixed 7 slew misses with 13 buffers, and hold repair started on
4,942 endpoints. It ran at about 30 iterations a minute, at -37.3 ps after 260 iterations, and the run was
stopped there to give the cores to run L (the RTL of c87d1a8). The 3,000 iterations that ``post_grt.tcl`` allows
would take about 100 minutes at that pace. Detailed routing was not reached.

Run L
-----

Run L (RTL of c87d1a8, placed at -12.8 ps) went through the same steps with the flow of c87d1a8. The key loader's
command gate no longer appears among the failing paths.

.. code-block:: text

   after the tree, before repair    wns max -257.17    tns max -35578.92
   [INFO RSZ-0046] Found 12409 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 13858 hold buffers.
   after the tree and its repair    wns max -62.98     tns max -3718.69     worst slack min -87.17
   at global route                  worst slack max -52.9                   worst slack min -86.5

The global route had no overflow and 1,589,221 um of wire. The worst path after the tree (-62.9 ps) ran from
``pay_out_ready`` through a ripple of eight OR3 cells into ``u_completion/retire_seq_next``, because synthesis had
folded the retire strobe into the incrementer's carry input; 33e681b keeps the sum as a net of its own. After global
routing ``repair_design`` fixed 6 slew misses with 9 buffers, hold repair started on 4,708 endpoints, and the run
was stopped there for run M.

Run M
-----

Run M (RTL of 33e681b, scan chains by clock net from 56a1858, placed at +0.3 ps) went through the same steps:

.. code-block:: text

   after the tree, before repair    wns max -243.82    tns max -24312.72
   [INFO RSZ-0046] Found 4825 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 11792 hold buffers.
   after the tree and its repair    wns max -43.71     tns max -1877.54     worst slack min 9.76

With the new scan order the tree left 4,825 hold endpoints instead of 12,409 (run L), and the repair after the
tree met hold (+9.8 ps with its 10 ps margin) where runs K and L ended at -77.5 and -87.2 ps. Setup after the
tree is inside 5% of the period for the first time.

The global route had no overflow and 1,534,430 um of wire (3.4% less than run L's). With global-route parasitics,
before the repair in ``post_grt.tcl``:

.. code-block:: text

   worst slack max -63.1
   worst slack min -19.9
   [INFO RSZ-0034] Found 4 slew violations.
   [INFO RSZ-0046] Found 353 endpoints with hold violations.

Run L had 4,708 hold endpoints at this point, at -86.5 ps. Setup lost 19.4 ps between the tree and the global
route.

The repair in ``post_grt.tcl`` inserted 346 hold buffers and ended the stage (25 minutes in all) at:

.. code-block:: text

   worst slack max -63.1
   worst slack min 6.0

Run M's ``5_1_grt.odb`` is the first database of the current RTL that is ready for detailed routing, with setup
63.1 ps short at SS on global-route parasitics and hold met. Detailed routing, the ECO stage and sign-off of it
were not run.

Run N
-----

Run N (RTL of d593cbf, flow of 419f992, placed at +0.0 ps) went through the same steps, the tree in 20 minutes and
the global route in 25:

.. code-block:: text

   after the tree, before repair    wns max -193.04    tns max -33477.03
   [INFO RSZ-0046] Found 6706 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 13082 hold buffers.
   after the tree and its repair    wns max -42.36     tns max -2405.04     worst slack min 9.60

The global route had no overflow and 1,542,832 um of wire. With global-route parasitics, before and after the
repair in ``post_grt.tcl``:

.. code-block:: text

   worst slack max -64.0
   worst slack min -4.7
   [INFO RSZ-0034] Found 6 slew violations.
   [INFO RSZ-0046] Found 234 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 235 hold buffers.
   worst slack max -64.0
   worst slack min 9.6

The figures are within 2 ps of run M's at every step, so the dropped-beat counters of d593cbf cost no timing.
Setup lost 21.6 ps between the tree and the global route. Run N's ``5_1_grt.odb`` went on to detailed routing.

