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

Not done: a detailed route, the ECO stage, GDS and sign-off of the current RTL. A route of this block needs a
smaller footprint in the router's first passes (for example smaller workers through its single-step mode) or a
machine with more memory. Run N's ``5_1_grt.odb`` with its stage stamp stays in the build folder.
