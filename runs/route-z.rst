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
