Runs
====

One row per run that decided something. Each run has a record beside this file. Slack figures are in ps at the SS
corner with the ``func`` constraints. The commit is the one the run was made from.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - cells
     - area (um2)
   * - :doc:`synth-count`
     - fb464bd
     - generic synthesis, both ``STAGES``
     - not timed
     - not timed
     - not timed
     - no route
     - no layout
     - 105,529 (16), 149,893 (32)
     - 14,109 (16), 19,350 (32)
