First cell count and the choice of STAGES
=========================================

``scripts/count_cells.sh`` synthesized the flat design with Yosys (``read_slang``, ``synth -flatten``, ABC mapped to
the ASAP7 LVT SS views at a 943 ps target), once for each pipeline size. Flops map to ``DFFHQx4`` here, so the area is
an overstatement of what the flow gives. The macros are black boxes and are not counted.

.. code-block:: text

   count: STAGES=16 cells 105529 area_um2 14109.138900
   count: STAGES=32 cells 149893 area_um2 19349.803260

``STAGES`` = 16 comes nearest to the 50,000 cells of the requirements and is the value used. The count is about twice
that figure and 1.5 to 1.8 times the 60,000 to 70,000 that the plan expected. A synthesis with the hierarchy kept
shows where the cells are:

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - note
   * - keystream pipeline
     - about 33,000
     - 64 flat S-boxes of 351 cells, 16 rounds of 226 cells, 4,887 flops
   * - GHASH
     - 17,977
     - 64-bit digit
   * - admission
     - about 20,800
     - quota pipeline, 64-entry flop arrays, request queue of 16 and IV FIFO of 8
   * - staging
     - about 15,200
     - keystream FIFO of 20 blocks (5,877), tag path, output, retire FIFO
   * - counter issue
     - about 9,300
     - stream checks, issue and staging FIFOs
   * - others
     - about 9,000
     - key loader, BIST, ring, registers, memory wrappers, completion

The flat S-box is the review's fix for round-stage timing (finding 9) and costs about 22,500 cells in the pipeline.
No function was cut or added to reach a size. One change came out of this count: three 64-entry arrays (returned
tags, run epochs, key generations) had an adder per entry, and now share one, which took the count from 106,381 to
105,529. The locked ceiling is 100,000 planned cells, and the size check allows 1.5 times that in the synthesized
netlist, so the count is within the limits. The outline is sized from the measured area.
