Detailed route of run N: memory
===============================

Run N's global-routed database (RTL of d593cbf, setup -64.0 ps and hold +9.6 ps at SS on global-route
parasitics, no overflow, ``runs/tree-third.rst``) went to ``make flow-route`` on 10 threads, alone on the
machine (48 GB, no swap). The router's first pass grew as run F's had, and the kernel stopped it 80% into that
pass:

.. code-block:: text

   [INFO DRT-0194] Start detail routing.
   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 10% with 0 violations.
       elapsed time = 00:02:06, memory = 15909.32 (MB).
       Completing 20% with 0 violations.
       elapsed time = 00:05:10, memory = 31322.24 (MB).
       Completing 50% with 13122 violations.
       elapsed time = 00:14:10, memory = 40406.28 (MB).
       Completing 80% with 34980 violations.
       elapsed time = 00:27:23, memory = 47499.98 (MB).
   Command terminated by signal 9
   Out of memory: Killed process 23351 (openroad.bin) total-vm:49700732kB, anon-rss:48945052kB

Run F (frozen RTL, 147,202 cells) had peaked at 47.8 GB in the same pass and finished. Run N is within 1% of it
in cells and wire, so the block sits at the edge of this machine whatever its RTL. Before detailed routing the
process held 4.7 GB, and pin access took 7 minutes.

Two allocator settings were tried, each in a run of its own from the same database:

.. list-table::
   :header-rows: 1

   * - setting
     - result
   * - ``MALLOC_ARENA_MAX=2``
     - pin access about nine times slower (20,000 instance groups in 23 minutes); stopped before routing
   * - ``MALLOC_MMAP_THRESHOLD_`` and ``MALLOC_TRIM_THRESHOLD_`` at 128 kB
     - 15.9 GB at 10% and 31.1 GB at 20% of the first pass, as without it; stopped there

The growth is therefore memory in use, not memory that malloc keeps, and it grows with the wire already routed:
run F's ECO route, on a fully routed database with 17,570 nets ripped up, held 37.5 GB at 10% of its first pass
on 4 threads (``runs/eco-first.rst``). The flow keeps neither setting.

A probe in a scratch session then read run N's ``5_1_grt.odb`` and ran only the first pass with workers of 3
GCells instead of 7 (GCells of 0.57 um), through the router's single-step mode on 10 threads:

.. code-block:: text

   detailed_route -single_step_dr -verbose 1
   drt::detailed_route_step_drt 3 0 3 8 0 8 0.95 1 1
       Completing 10% with 8196 violations.
       elapsed time = 00:03:18, memory = 27720.36 (MB).

Its cost values are not the router's own, so only the memory counts: 27.7 GB at 10%, against 15.9 GB with the
default workers. Smaller workers make it worse. It was stopped there.

The same probe with workers of 14 GCells ran the whole first pass, next to a CI run on the same machine:

.. code-block:: text

   drt::detailed_route_step_drt 14 0 3 8 0 8 0.95 1 1
       Completing 10% with 0 violations.
       elapsed time = 00:02:21, memory = 10524.01 (MB).
       Completing 50% with 8359 violations.
       elapsed time = 00:15:43, memory = 19256.98 (MB).
       Completing 80% with 23946 violations.
       elapsed time = 00:26:55, memory = 25017.46 (MB).
   [INFO DRT-0199]   Number of violations = 40942.
   [INFO DRT-0267] cpu time = 05:48:18, elapsed time = 00:36:49, memory = 23751.54 (MB), peak = 27806.55 (MB)

.. list-table:: First pass on 10 threads
   :header-rows: 1

   * - workers
     - memory at 10% / 50% / 80%
     - peak
     - time
     - violations after the pass
   * - 7 GCells (router's schedule), run N
     - 15.9 / 40.4 / 47.5 GB
     - killed at 48.9 GB
     - not reached
     - not reached
   * - 7 GCells (router's schedule), run F
     - 15.8 / 39.9 / 47.0 GB
     - 47.8 GB
     - 34 min
     - 65,440
   * - 3 GCells (probe)
     - 27.7 GB at 10%
     - stopped
     - not reached
     - not reached
   * - 14 GCells (probe)
     - 10.5 / 19.3 / 25.0 GB
     - 27.8 GB
     - 37 min
     - 40,942

Larger workers cut the first pass's memory by about 40%, at about the same time. The probe's cost values are not
the router's own, and run F's later passes also held 40 to 47 GB, so a usable route needs larger workers in every
pass that rips up all nets, with a schedule written out in the router's single-step mode. That is the next step.

Not done: a detailed route, the ECO stage, GDS and sign-off of the current RTL. Run N's ``5_1_grt.odb`` with its
stage stamp stays in the build folder.
