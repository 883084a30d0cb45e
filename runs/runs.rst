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
   * - :doc:`place-first` A
     - 57c7e18
     - global placement, CI checks pass
     - -4,844.6 (before repair)
     - -622,813.8
     - not timed
     - no route
     - no layout
     - 140,426
     - 19,143.5 cells, 11,759.9 memories
   * - :doc:`place-first` B
     - 0478a51
     - detailed placement failed (723 cells)
     - not timed
     - not timed
     - not timed
     - no route
     - no layout
     - not counted
     - not measured
   * - :doc:`place-first` C
     - 0478a51, 40 um channels
     - detailed placement failed (1,001 cells)
     - not timed
     - not timed
     - not timed
     - no route
     - no layout
     - not counted
     - not measured
   * - :doc:`workload-rate`
     - 0478a51
     - bench ``workload``: 45.43 Gb/s on seed 1
     - not timed
     - not timed
     - not timed
     - no route
     - no layout
     - not counted
     - not measured
   * - :doc:`place-first` D
     - 20ab681
     - detailed placement check failed (870 tap and row-edge cells)
     - not timed
     - not timed
     - not timed
     - no route
     - no layout
     - not counted
     - not measured
   * - :doc:`place-repair` E
     - 7cb2d9b
     - detailed placement legal, setup repair on the placement
     - -298.8 (SS, ideal clocks)
     - -368,594.1
     - not timed
     - no route
     - no layout
     - 150,863
     - 20,330.6 cells, 11,759.9 memories
   * - :doc:`route-first` F
     - 4bdda00 (RTL fe2e6da)
     - detailed route clean; GDS written from the final database
     - -318.8 after the tree (flow constraints, placement wires)
     - not recorded
     - -82.1 after the tree
     - 0 (global route)
     - 0 router violations
     - not counted
     - not measured
   * - :doc:`signoff-first` F
     - 4bdda00 (RTL fe2e6da)
     - whole sign-off run: FAIL, 18 checks pass
     - -343.3 (SS, extracted)
     - -375,400
     - -80.5 (SS), -76.9 (FF)
     - 0 (global route)
     - 15 (M9.W.5 on the bump pads)
     - 169,102 placed
     - 22,092 cells, 11,759.9 memories
   * - :doc:`place-repair` G
     - 4f8f4d8
     - setup repair on the placement
     - -268.1 (SS, ideal clocks)
     - -245,979.8
     - not timed
     - no route
     - no layout
     - 150,372
     - 20,272.4 cells, 11,759.9 memories
   * - :doc:`place-repair` H
     - 47a776f
     - setup repair on the placement
     - -110.5 (SS, ideal clocks)
     - -38,088.8
     - not timed
     - no route
     - no layout
     - 147,895
     - 20,221.4 cells, 11,759.9 memories
   * - :doc:`place-repair` I
     - 35cef41, flow of this record
     - setup repair on the placement, port buffers put back
     - -34.0 (SS, ideal clocks)
     - -1,309.7
     - not timed
     - no route
     - no layout
     - 142,028
     - 19,825.5 cells, 11,759.9 memories
   * - :doc:`eco-first` F
     - 0572497 flow on run F's database
     - ECO repair and incremental global route; detailed route stopped for memory
     - -343.3 before (no setup repair)
     - -388,987.2 before
     - -80.5 before, +10.0 estimated after hold repair
     - 0 (incremental global route)
     - not routed
     - 10,125 cells added
     - +2.1% over run F
   * - :doc:`place-repair` J
     - 4c9fc1e (RTL of d7c86d8)
     - setup repair on the placement, port buffers put back
     - -18.2 (SS, ideal clocks)
     - -333.0
     - not timed
     - no route
     - no layout
     - 142,734
     - 19,888.2 cells, 11,759.9 memories
   * - :doc:`place-repair` K
     - baab55d (RTL of 7204285)
     - setup repair on the placement, twice, port buffers put back
     - -0.0 (SS, ideal clocks)
     - -0.0
     - not timed
     - no route
     - no layout
     - 146,665
     - 20,547.7 cells, 11,759.9 memories
   * - :doc:`tree-second` I
     - 35cef41 RTL, 0572497 flow
     - clock tree and global route; hold repair after global routing stopped
     - -57.5 after the tree (placement wires), -313.7 at global route
     - -12,795.2 after the tree
     - -50.2 after the tree, -20.0 during repair at global route
     - 0 (global route)
     - no layout
     - not counted
     - not measured
   * - :doc:`place-repair` L
     - c87d1a8
     - setup repair on the placement, twice, port buffers put back
     - -12.8 (SS, ideal clocks)
     - -22.2
     - not timed
     - no route
     - no layout
     - 148,262
     - 20,680.7 cells, 11,759.9 memories
   * - :doc:`place-repair` M
     - 56a1858 (RTL of 33e681b)
     - setup repair on the placement, twice, scan chains by clock net
     - +0.3 (SS, ideal clocks)
     - 0.0
     - not timed
     - no route
     - no layout
     - 145,901
     - 20,473.5 cells, 11,759.9 memories
   * - :doc:`place-repair` N
     - 419f992 (RTL of d593cbf)
     - setup repair on the placement, twice, scan chains by clock net
     - +0.0 (SS, ideal clocks)
     - 0.0
     - not timed
     - no route
     - no layout
     - 147,047
     - 20,594.4 cells, 11,759.9 memories
   * - :doc:`grt-gap` I, copy
     - 35cef41 RTL, 6128bf0 settings
     - global route of run I's tree again, stock and with the new settings
     - -313.7 stock, -74.1 resistance-aware with M5 to M7 undrated
     - -39,648 stock, -12,864 new
     - not timed
     - none
     - no layout
     - not counted
     - not measured
   * - :doc:`scan-order` K, copies
     - 5c4a159 flow, RTL of 7204285
     - scan chains stitched again by clock net, clock tree on both copies, hold repair stopped
     - -67.2 after the tree, both orders
     - -11,784 old order, -11,547 new
     - 13,198 hold endpoints before repair with the old order, 5,292 with the new
     - no route
     - no layout
     - as run K
     - as run K
   * - :doc:`tree-third` K
     - baab55d, 6128bf0 (RTL of 7204285)
     - clock tree, global route, hold repair stopped
     - -67.3 after the tree, -53.6 at global route
     - -5,385.4 after the tree
     - -77.5 after the tree, -73.1 at global route
     - none
     - no layout
     - not counted
     - not measured
   * - :doc:`tree-third` L
     - c87d1a8
     - clock tree, global route, hold repair stopped
     - -63.0 after the tree, -52.9 at global route
     - -3,718.7 after the tree
     - -87.2 after the tree, -86.5 at global route
     - none
     - no layout
     - not counted
     - not measured
   * - :doc:`route-memory` N
     - 419f992 to 2c76567 (RTL of d593cbf)
     - detailed route, killed for memory 80% into the first pass (48.9 GB)
     - -64.0 at global route
     - not timed
     - +9.6 at global route
     - none
     - 34,980 router violations when stopped
     - not counted
     - not measured
   * - :doc:`tree-third` N
     - 419f992 (RTL of d593cbf)
     - clock tree, global route and its repair
     - -42.4 after the tree, -64.0 at global route
     - -2,405.0 after the tree
     - +9.6 after the tree, -4.7 at global route (234 endpoints), +9.6 after its repair
     - none
     - no layout
     - not counted
     - not measured
   * - :doc:`tree-third` M
     - 56a1858 (RTL of 33e681b)
     - clock tree, global route and its repair
     - -43.7 after the tree, -63.1 at global route
     - -1,877.5 after the tree
     - +9.8 after the tree, -19.9 at global route (353 endpoints), +6.0 after its repair
     - none
     - no layout
     - not counted
     - not measured
   * - :doc:`tree-second` J
     - 4c9fc1e RTL, 0497878 flow
     - clock tree step, stopped during setup repair
     - -255.6 before repair, -93.1 when stopped (placement wires)
     - -30,688.7 when stopped
     - not reached
     - no route
     - no layout
     - not counted
     - not measured
   * - :doc:`tree-design` e1 to e12
     - 373bc3c placement, scratch tree sessions
     - clock tree only, on the global placement
     - not repaired
     - not repaired
     - 765 to 1,730 hold endpoints at SS before repair
     - no route
     - no layout
     - 3,073 to 4,290 tree cells
     - not measured
   * - :doc:`tree-design` O
     - 399c8ab (RTL of d593cbf)
     - clock tree and its repair
     - -34.7 after the tree
     - -3,932.4 after the tree
     - +9.55 after the tree (7,034 hold buffers)
     - no route
     - no layout
     - 147,047 placed, 3,114 tree cells
     - not measured
   * - :doc:`route-o` O
     - 399c8ab (RTL of d593cbf)
     - global route and its repair, detailed route
     - -47.3 at global route, -1.4 after its repair
     - -7,969.2 after the repair (start-point TNS)
     - -10.9 at global route, +7.3 after its repair (375 buffers)
     - none
     - see the record
     - not counted
     - not measured
   * - :doc:`route-o` O, detailed route
     - 399c8ab (RTL of d593cbf)
     - detailed route, 10 threads, peak 36.5 GB
     - not timed
     - not timed
     - not timed
     - none
     - 0 router violations after 10 passes
     - not counted
     - not measured
   * - :doc:`route-p` P
     - 1dc7a12 (RTL of d593cbf)
     - placement and its repair, clean build on a new machine
     - -28.2 (one port path, ``key_ready``)
     - -28.2
     - not timed
     - no route
     - no layout
     - 147,434 placed
     - 20,634.0 cells, 11,759.9 memories
   * - :doc:`route-p` P
     - 1dc7a12 (RTL of d593cbf)
     - clock tree and its repair
     - -41.6 after the tree
     - -6,255.9 after the tree
     - +6.44 after the tree (5,344 hold buffers)
     - no route
     - no layout
     - not counted
     - not measured
   * - :doc:`route-p` P
     - 1dc7a12 (RTL of d593cbf)
     - global route and its repair
     - -55.6 at global route, -7.0 after its repair, -25.2 after the port buffer chains
     - -8,043.8 after the repair (start-point TNS)
     - +1.3 at global route, +9.8 at the end of the stage (327 buffers)
     - none
     - no layout
     - not counted
     - not measured
   * - :doc:`ir-grid-peak`
     - cbfb978 (pdn stage on, placement of 1dc7a12)
     - placement, grid rebuilt with M8 straps every 6.25 um
     - not timed
     - not timed
     - not timed
     - no route
     - no layout
     - 152,915 instances, as the old grid's run
     - unchanged
   * - :doc:`route-p` Q
     - 9f22e72 (RTL of d593cbf)
     - placement and its repair, with the grid of cbfb978 and the port buffer fix
     - +0.0
     - 0.0
     - not timed
     - no route
     - no layout
     - 147,386 placed
     - 20,629.1 cells, 11,759.9 memories
   * - :doc:`route-p` P, detailed route
     - 1dc7a12 (RTL of d593cbf)
     - detailed route, 10 threads, peak 36.7 GB
     - not timed
     - not timed
     - not timed
     - none
     - 0 router violations after 8 passes
     - not counted
     - not measured
   * - :doc:`route-p` Q
     - 48d5321 (RTL of d593cbf; stages from the tree on)
     - clock tree and its repair, five clock nets split by ``flow/clock_slew.tcl``
     - -146.0 before the repair, -34.7 after it
     - -4,298.7 after the repair
     - +6.44 (5,394 hold buffers)
     - no route
     - no layout
     - not counted
     - not measured
   * - :doc:`route-p` Q
     - 48d5321 (RTL of d593cbf)
     - global route and its repair; detailed route stopped by hand after 63 min for the sign-off run's memory
     - -46.1 at global route, -10.0 at the end of the stage (17 port buffers added, 38 moved)
     - not read
     - +1.1 at global route, +6.7 at the end (314 buffers)
     - none (1,513,075 um)
     - no layout
     - not counted
     - not measured
   * - :doc:`eco-p` P, ECO
     - d6c952f (ECO scripts) on run P's routed database
     - ECO repair; its detailed route stopped after 37 min at 35.5 GiB
     - -26.0 before, +0.2 by the resizer's estimate after
     - -366.6 before
     - +5.0 before, 299 hold buffers added
     - not routed
     - no layout
     - 307 cells added
     - not measured
   * - :doc:`signoff-p` P, final
     - 1dc7a12 to routing, final report with 2cf9599, sign-off from d6c952f
     - GDS without the ECO stage, whole sign-off run: 21 checks pass, ``rtl`` fails, slack, clocks and electrical open
     - -26.0 (43 of 44,448 endpoints); TT and FF met
     - -362.1
     - +19.5, +14.6, +5.0 at SS, TT, FF
     - none
     - pass
     - 145,787 synthesized
     - 21,723.3 cells in a 62,007.8 die
   * - :doc:`route-r` R
     - 2972ca7 (RTL of d593cbf, admission arrays mapped one entry a word)
     - placement and its repair, from an empty build folder
     - +0.4
     - 0.0
     - not timed
     - no route
     - no layout
     - 145,944 synthesized, 145,505 placed
     - 20,455.6 cells, 11,759.9 memories
   * - :doc:`route-r` R
     - 2972ca7 (RTL of d593cbf)
     - clock tree and its repair, six clock nets split
     - -170.3 before the repair, -18.0 after it
     - -983.7 after the repair
     - +8.76 (5,323 hold buffers)
     - no route
     - no layout
     - not counted
     - not measured
   * - :doc:`route-r` R
     - 2972ca7 (RTL of d593cbf)
     - global route and its repair
     - -48.0 at global route, -35.4 after its repair (GHASH operand paths)
     - -881.3 after the repair (start-point TNS)
     - -2.5 at global route, +6.8 at the end (506 buffers)
     - none (1,517,737 um)
     - no layout
     - not counted
     - not measured
   * - :doc:`route-s` S
     - 07aad14 (RTL of d593cbf; run R's stages through the tree reused)
     - global route and its repair, with the clock tree kept out of the repair
     - -48.0 at global route, 0.0 at the end (+0.010 after the setup repair)
     - 0.0
     - +6.3 at the end (424 buffers); +20.2 at SS timed again
     - none (1,517,737 um)
     - no layout
     - not counted
     - not measured
   * - :doc:`route-s` S
     - 07aad14 to routing, final stage at 16ba6c3 (same stage inputs)
     - detailed route (6 passes, 0 violations, 3 h 41 min, 36.4 GiB) and final stage without the ECO: GDS
     - not timed by the flow; sign-off run not finished when recorded
     - not timed
     - not timed
     - none
     - router: 0 violations
     - 363,789 instances with fill (21,297 flip-flops, 10 macros)
     - 54,347.2 with fill, 11,759.9 memories
   * - :doc:`eco-swap` T
     - run S's routed database (07aad14, RTL of d593cbf), ECO stage and final stage of eae6b4c
     - Vt-swap ECO (642 cells to SL, no new wire) and final stage: GDS; whole sign-off run
     - +5.4 (sign-off, SS); the flow's extraction read -30.4 before the stage
     - 0.0
     - +2.8 at FF (sign-off)
     - none
     - sign-off drc: pass
     - 363,789 instances with fill (21,297 flip-flops, 10 macros)
     - 54,347.2 with fill, 11,759.9 memories
   * - :doc:`route-u` U
     - 745504f (run S's stages through the tree reused)
     - global route with a 100 um wire bound in the repair after it: stopped (RSZ-3006, then GRT-0183)
     - -48.0 at global route, before the repair
     - not read
     - -2.5 at global route, before the repair
     - none before the repair (1,517,737 um)
     - no layout
     - not counted
     - not measured
   * - :doc:`route-u` U2
     - 7135089 (run S's stages through the tree reused)
     - global route with the long wires buffered before it (1,572 buffers on 1,480 wires)
     - -49.0 at global route, -2.6 at the end
     - not read
     - +7.8 at the end (483 buffers)
     - none
     - no layout
     - not counted
     - not measured
   * - :doc:`route-u` U5
     - 6271009 (run S's stages through the tree reused)
     - global route with the long wires buffered before it and the tree's leaves trimmed (clk sinks' spread
       132.4 to 57.9 ps at global route)
     - -49.0 at global route, -5.4 at the end
     - not read
     - -0.1 at the end (696 buffers)
     - none
     - no layout
     - not counted
     - not measured
   * - :doc:`route-u` V
     - 96c65eb (run U5 routed, then the ECO stage)
     - detailed route (0 violations after 7 passes, 3 h 21 min, peak 37.1 GiB), ECO stage, final; its whole
       sign-off run was not read before the build folder was lost
     - -28.7 routed, +5.1 after the ECO stage (ECO's own extraction)
     - not read
     - +4.0 after the ECO stage
     - none
     - 0 router violations; sign-off not read
     - not counted
     - not measured
   * - :doc:`route-w` W, first start
     - f804538 (repaired RTL, corner-scaled memory derates)
     - setup repair after placement; stopped in the tree step
     - -0.0 placed
     - -0.0
     - not timed
     - no route
     - no layout
     - 155,107
     - 21,615.3 cells, 11,759.9 memories
   * - :doc:`route-w` W
     - aee9789 (repaired RTL, corner-scaled memory derates)
     - global route and its repair; detailed route stopped in its first pass
     - 0.0 placed, -52.4 after the tree, -13.4 at global route
     - 0.0 placed, -13,155.7 after the tree
     - +2.2 at global route (771 hold buffers there, 6,459 in the tree)
     - 0 (global route)
     - no layout yet
     - 153,927
     - 21,522.3 cells, 11,759.9 memories
   * - :doc:`route-x` X
     - c72a423 (late-break and fence mends)
     - global route; its setup repair stopped by GRT-0228 (edge usage underflow), database not written
     - -20.7 placed (an output port on the ideal clock), -52.5 after the tree, -39.4 in the repair at global route
     - -20.9 placed, -5,815.8 after the tree
     - -37.4 at global route before repair
     - 0 (global route, before the repair)
     - no layout
     - 162,825
     - 22,777.6 cells, 11,759.9 memories
   * - :doc:`route-y` Y
     - 05fb53b (run X's tree; setup repair at global route in two rounds, full route when the incremental one ends congested)
     - global route; detailed route stopped in its first pass (timing too far off to route on)
     - -14.5 after the setup rounds, -48.6 at the end of global route (after the full route)
     - not read
     - -14.9 at the end of global route (809 hold buffers)
     - 0 after the full route (six GCells over by one after the incremental one)
     - no layout
     - not counted
     - not measured
   * - :doc:`route-z` Z
     - 68d6c6e to the tree, 04ef135 from global route (RTL of c72a423; incremental route closed with congestion allowed, small overflow left to the detailed router)
     - final (GDS); sign-off run started, not ended in the record
     - -52.5 after the tree, -27.8 at the end of global route, -43.4 routed, +5.1 after the ECO stage (its own reading); sign-off log: -3.0 at SS on one input-port path
     - not read
     - +7.8 after the tree, +3.3 at the end of global route (809 hold buffers)
     - 2 tracks on M3, at most 1 on an edge, left to the detailed router
     - 0 router violations after 7 passes; drc passes in the sign-off log
     - 162,626 after synthesis, 162,825 placed
     - not measured
   * - :doc:`route-aa` AA
     - 4837973 to the placement repair, 76a04c7 from the tree (RTL of c72a423; port budgets read again in each repair session after the tree); sign-off at ed4da5a
     - final (GDS); recorded sign-off run: 27 checks pass, rtl ended in an error that the session caused (its Yosys process stopped)
     - -48.5 after the tree, -69.3 after the trim at global route, -21.9 at its end, -42.6 routed, +3.9 in sign-off at SS
     - not read
     - +7.8 after the tree, -8.3 at the end of global route, -0.8 routed, +3.7 in sign-off (FF)
     - none
     - 0 router violations after 7 passes; drc passes
     - 162,616 after synthesis, 162,825 placed, 176,002 at global route
     - 24,270 cells (sign-off figure)
