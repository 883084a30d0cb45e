ECO stage on run P's routed block
=================================

Run P (flow of 1dc7a12, RTL of d593cbf) routed with no router violation (``runs/route-p.rst``). Its ECO stage
was run on a copy of that build folder with the ECO scripts of main, outside make's stage stamps, because the
stamps of main's earlier stages no longer match run P's: ``flow/eco.tcl`` of 48d5321 with the fix below, and
``flow/eco_route.tcl`` and ``flow/route_steps.tcl`` of 48d5321, on 6 and 10 threads.

Repair
------

The first try stopped in its own placement check:

.. code-block:: text

   port_buffers: 0 added, 147 older ones removed, 56 moved back to their port
   [WARNING DPL-0004] Placed in rows check failed (3).
   [WARNING DPL-0006] Site aligned check failed (53).
   [ERROR DPL-0033] detailed placement checks failed.

The stage locks every cell whose master did not change before it legalizes, and the port buffers that
``flow/port_buffers.tcl`` had moved back to their ports kept their master, so they stayed off the site grid.
d6c952f locks a cell only if its place is also unchanged. The second try (11 min 50 s, peak 6.3 GiB):

.. code-block:: text

   eco: before repair                   (both corners, extracted)
   worst slack max -26.0
   worst slack min 5.0
   tns max -366.6
   eco: setup endpoints failing 44
   eco: hold endpoints failing 0
   port_buffers: 0 added, 147 older ones removed, 56 moved back to their port
   clock_slew: 3 clock nets split, limit 55.0 ps at SS
   [INFO RSZ-0038] Inserted 5 buffers in 5 nets.                  (slew and capacitance)
       final |       0 |      42 |  ...  |    0.226 |    -7772.9 |        0.0 |      0 |   (setup)
   [INFO RSZ-0032] Inserted 299 hold buffers.
   eco: 307 cells added, 92 moved or resized, 836 nets touched, 529 wires removed
   eco: wrote 5_4_eco_grt.odb in 706 s

The setup figure after repair is the resizer's own, on extracted parasitics for unchanged nets and estimates
for new ones; it was not confirmed by a routed timing.

Detailed route
--------------

``flow/eco_route.tcl`` runs the route stage's schedule with the passes that rip up every net turned into passes
that route only unrouted nets. Its first pass did not fit the session and was stopped by hand after 37 min 38 s,
at a peak of 35.5 GiB resident and still growing, with the machine at 39 of its 47 GiB in use:

.. code-block:: text

   ECO route, first pass (workers of 14 GCells, unrouted nets only)
       Completing 10% with 0 violations.          about 15 min after the pass began
       (no further line in the next 21 min)

   run P's route stage, first pass (workers of 14 GCells, every net)
       Completing 10% with 0 violations.  elapsed time = 00:04:09, memory = 11763.03 (MB).
       Completing 100% with 29366 violations.  elapsed time = 00:59:05
       route_steps: pass 0 ... violations 39066, 59 min, memory 23.1 GB, peak 27.5 GB

So the incremental first pass ran about four times slower than a full first pass and held more memory. Why it
does, with 529 nets unrouted out of 158,078, has not been found. The router's track assignment handled every
net's guides (761,066 vertical and 542,823 horizontal wires), which suggests that the new session treats every
net as new; the router's own incremental mode works within one session, and the ECO stage routes in a session
of its own. The ECO stage therefore has no routed result, and run P's sign-off run was made on the routed
database without it (``FLOW_ECO=0``; ``runs/signoff-p.rst``).

Open: an ECO route that fits, either in the repair's own session, or with the guides of untouched nets
dropped so that only the touched nets are routed, or by a full re-route of the repaired placement at the route
stage's cost (4 h 24 min, 36.7 GiB on run P).

Second attempt: workers of 7 GCells
-----------------------------------

A scratch session (not part of the flow) read the same ``5_4_eco_grt.odb`` and ran only the first pass with the
router's own worker size, unrouted nets only (``drt::detailed_route_step_drt 7 0 3 8 0 8 0.95 3 1``), on 6
threads beside run S's global route and a CI dry run, with a watchdog set to stop it at 20 GiB resident:

.. code-block:: text

   trial: init done 1568 s          (pin access and track assignment of every net's guides, 4.2 GB)
   [INFO DRT-0195] Start 0th optimization iteration.
   watch: rss 20 GiB, killing       (about 4 min into the pass, before its 10% line)

The router's source (the worker's net set-up, read in its public repository, not traced in a run) suggests the
reason for both attempts: in the incremental mode a worker skips the guides of nets that already have wires and
routes only the others, but it still builds a net with all its wire objects for every routed net inside its
box. A pass over a routed block therefore loads the whole block's wiring, whatever the worker size, where run
P's full first pass, on a block with no wires yet, held 11.8 GB at 10%. An ECO route on this block therefore needs
the untouched nets out of the workers, not a different schedule: as fixed shapes (special nets, in a scratch
session, with the routed nets spliced back) or by a full re-route at the route stage's cost. Neither has been
written. Until then the ECO stage has no routed result, and ``FLOW_ECO`` defaults to 0 (the routed database
goes to the final stage unchanged, and the record of each run says so).
