Run Z: the current RTL from synthesis, with the incremental route's small overflow left to the detailed router
==============================================================================================================

Run Z lays out the RTL of c72a423 (unchanged since) from synthesis, since the build folder that held runs X and
Y was gone. Synthesis to the clock tree ran from 68d6c6e, whose inputs to those stages are those of run X, so
they should repeat run X's figures; the global-route stage ran from e5c642f. Every stage runs on 8 threads, and
the detailed route on 10.

The close of the incremental route
----------------------------------

On run Y the incremental route after the repairs at global route closed with six GCells each one track over
capacity (GRT-0116), and the full route of every net that the stage then ran cleared them, but setup fell from
-14.5 to -48.6 ps and hold to -14.9 ps (``runs/route-y.rst``). Two ways out were tried on the kit's gcd design
after its clock tree, with the routing capacity of M2 to M7 cut so that the routes overflow:

- Routing only the nets of the congested GCells again. The router's congestion report names them, and one pin
  of each was disconnected and connected again inside a new incremental route. The router then printed
  ``rerouting 0 nets``: it routes again only the nets whose pins have moved. With one cell moved by a few sites
  it rerouted that cell's two nets. The incremental close also writes no congestion report and leaves the
  database's congestion markers as the full route left them, so the stage could not even name the GCells
  after it. This way was dropped.
- Leaving a small overflow to the detailed router. The close's own overflow table (``Max H / Max V / Total
  Overflow``), captured from the router's log, decides: at most one track over on any edge and 16 in all go on
  to the detailed router, whose guides are not hard limits; more, or a close that the router stops (GRT-0232,
  seen on gcd when the moved cell's nets could not be routed), still routes every net again
  (``flow/grt_close.tcl``, e5c642f).

``make grt-close-selftest`` (in CI) repeats the trial on gcd. Its five cases read, on OpenROAD 26Q2:

.. code-block:: text

   0.70 move 0: clean, as expected (no overflow)
   0.72 move 0: left, as expected (2 tracks over, at most 1 on an edge)
   0.74 move 0: over, as expected (2 tracks over, 2 on one edge)
   0.78 move 0: over, as expected (23 tracks over, at most 3 on an edge)
   0.80 move 1: over, as expected (the router stops the close with GRT-0232)

With the edge bound loosened by one in a scratch copy of ``flow/grt_close.tcl``, the 0.74 case read ``left``
and the self-test failed.

Leaving overflow to the detailed router departs from starting the detailed route only with none. The bound
keeps it to a few tracks; run Y's six tracks would pass it.

Synthesis to the tree
---------------------

The stages from synthesis to the tree repeated run X's figures: 162,626 cells after synthesis, -20.7 ps setup
at SS after the setup repair from the placement (162,825 cells, 61.2% of the core), and -52.5 ps setup and
+7.8 ps hold after the tree. This machine ran them faster than run X's: synthesis 358 s (956), global placement
836 s (1,681), the tree 987 s.

First start of the global-route stage: e5c642f
-----------------------------------------------

The stage repeated run Y to the close of the incremental route: -55.5 ps setup and -37.4 ps hold after the first
route, -34.0 ps after setup round 1 and -14.5 ps after round 2, 809 hold buffers. The close's table, read off
the log:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M3             1738566        748555           43.06%             0 /  1 /  2
   Total          9289047       2360615           25.41%             0 /  1 /  2
   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
   DPE incremental route closed with congestion: 2 tracks over in all, at most 0 on a horizontal and 1 on a vertical edge
   DPE overflow left to the detailed router (bounds: 1 on an edge, 16 in all)
   [ERROR EST-0005] Run global_route before estimating parasitics for global routing.

So the overflow that run Y's record gave as six GCells one track over is two tracks over on vertical M3 edges
in the router's own count. The verdict was right, but a close that ends in GRT-0116 leaves the router with no
routes, and the next parasitic estimate stopped the stage after 3,173 s. The same happens on gcd. Since 04ef135
the close runs with ``-allow_congestion`` and its table is judged afterwards; the self-test now also estimates
parasitics after each close, and fails when the close runs without ``-allow_congestion``.

Second start of the global-route stage: 04ef135
------------------------------------------------

The stage repeated the first start to the close (3,527 s in all), which now ends with the router's warning in
place of its error:

.. code-block:: text

   worst slack max -14.5      after setup round 2
   [INFO RSZ-0032] Inserted 809 hold buffers.
   M3             1738566        748555           43.06%             0 /  1 /  2
   Total          9289047       2360615           25.41%             0 /  1 /  2
   [INFO GRT-0018] Total wirelength: 1690955 um
   [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
   DPE incremental route closed with congestion: 2 tracks over in all, at most 0 on a horizontal and 1 on a vertical edge
   DPE overflow left to the detailed router (bounds: 1 on an edge, 16 in all)
   worst slack max -27.8
   worst slack min 3.3

So the hold repair, the port buffers, the legalization and the incremental routes of the touched nets cost
13.3 ps of setup after round 2, and hold is met with its 10 ps margin spent to +3.3 ps. M6 and M7 keep their
share (19.2% and 4.6% used, against 17.5% and 3.2% after run Y's full route). -27.8 ps is 2.9% of the period,
within what the ECO stage's Vt swaps took back on run S (-30.4 to +5.4 ps), so the detailed route was started
from this database on 10 threads.

Detailed route
--------------

The detailed route of the global-route database above, on 10 threads with the schedule of
``flow/route_steps.tcl``, left no violation after 7 of its 49 planned passes:

.. code-block:: text

   route_steps: pass 0 (14 0 3 8 0 8 0.95 1 1) violations 45315, 35 min, memory 25.3 GB, peak 29.0 GB
   route_steps: pass 1 (14 -5 3 8 8 8 0.95 1 1) violations 9477, 67 min, memory 26.2 GB, peak 31.7 GB
   route_steps: pass 2 (7 0 8 8 32 16 0.95 0 0) violations 323, 85 min, memory 35.1 GB, peak 39.7 GB
   route_steps: pass 3 (7 -1 8 8 32 16 0.95 0 0) violations 28, 88 min, memory 35.1 GB, peak 39.7 GB
   route_steps: pass 6 (7 -4 8 8 32 16 0.95 0 0) violations 0, 91 min, memory 35.1 GB, peak 39.7 GB
   route_steps: 49 passes planned, 7 run, 0 violations left, peak memory 39.7 GB

The stage took 6,019 s; ``/usr/bin/time`` gives a peak of 41,670,404 KB (39.7 GiB), 8.3 GiB under the
machine's 48 GiB, against run S's 36.4. The first pass met 45,315 violations against run S's 38,770; where the
two overflowed M3 edges lay among them was not looked up. The passes that rip up every net cleared them like
the rest.

ECO and final stages
--------------------

The Vt-swap ECO stage (``FLOW_ECO=swap``, ``flow/eco_swap.tcl``) read the routed block at SS with its own
extraction and made 1,827 flavor swaps, which change no footprint and need no route:

.. code-block:: text

   eco: worst setup path -43.4 ps, worst hold path 0.5 ps
   eco_swap: clock trim moved 78 buffers
   eco_swap: slew round 1, 3 pins over the limit at SS
   eco_swap: 0 pins over the slew limit at SS after the driver swaps
   eco_swap: setup round 1, 263 endpoints under 5 ps at SS, 1730 cells to SL, worst path now -9.7 ps
   eco_swap: setup round 3, 1 endpoints under 5 ps at SS, 3 cells to SL, worst path now 4.5 ps
   eco_swap: setup round 6, 0 endpoints under 5 ps at SS, 0 cells to SL, worst path now 5.1 ps
   eco_swap: hold slowing round 1, 4 endpoints under 2 ps, 4 cells one flavor slower, worst hold path now 2.0 ps, setup 5.1 ps
   eco_swap: swaps kept: {R to SL} 1354 {L to SL} 447 {L to R} 26

So the detailed route cost 15.6 ps of setup from the global route's -27.8 ps, and the swaps took it to +5.1 ps
at SS in the stage's own reading (SS alone); the sign-off run below is the judge at every corner. The final
stage then wrote the GDS. ``runs/route-z.png`` is drawn by ``flow/save_image.py`` from ``6_final.def``.

Sign-off run (not finished in this record)
------------------------------------------

``signoff run signoff/dpe.toml --record -j 10`` was started on the finished block at 04ef135's worktree, with
``make own-checks`` beside it. When this record was written, 47 minutes in, it had not ended and so has no row in
``runs/signoff.csv``. Its log, read so far:

.. code-block:: text

   PASS  lock, design, size, structure, equiv, bench (16 of 16), placement, coverage, crossings, grid,
         gatesim (24 of 24), lvs, drc, mutants, power, parasitics, corners, ir, macros, exceptions,
         constrained, clocks (16 of 16), sdc
   FAIL  electrical   13 of 14 items passed
         fail pending/*: nothing fails under the pending row dpe:electrical: remove the row
   FAIL  slack        35 of 36 items passed
         fail setup/func/SS: -0.00302 ns (at least 0), desc_data[31] to u_admission/p_stage[56]$_DFFE_PP_/D;
         2 of 49056 endpoints miss, by 0.003889 ns in all

So the slew misses of run T are gone: every electrical item passes, and the ``dpe:electrical`` row has left
``signoff/pending``. The setup miss is an input-port path through the admission unit's carry chain (the input
budget counts from the port registers' clock, 450.5 ps, plus 425.0 ps of external delay). The ECO stage times
the block with ``constraints/dpe_flow.sdc`` and read +5.1 ps, so it never saw this path; it is listed in
``signoff/pending`` as ``dpe:slack``. The project's clock report on the finished block gives clk skew 62.0 ps
at SS, 61.8 at TT and 62.2 at FF against the plan's 50 ps (166.2 ps at SS on the tree before the global-route
stage's leaf trim); it stays in ``signoff/pending`` as ``clock_report``. The other own checks had not ended.

Next
----

Read the two sign-off results that were not finished; let the ECO stage time the port paths under each mode's
sign-off constraints, run it again on this routed database with the final stage, and make a whole recorded
sign-off run on that block.
