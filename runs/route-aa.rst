Run AA: the current RTL with the port budgets read on each repair's own tree and parasitics
===========================================================================================

Run AA lays out the RTL of c72a423 (unchanged since) from synthesis, since run Z's build folder was gone. It
repeats run Z's flow (04ef135) with the mend of 76a04c7: every session that repairs timing after the tree reads
the constraints again once its tree and parasitics are those that it repairs against, so that the port budgets
count from the register nearest the mean clock arrival as sign-off's do (``flow/port_budgets.tcl``). Synthesis to
the setup repair from the placement ran from 4837973, whose inputs to those stages are 76a04c7's; the tree and
every later stage ran from 76a04c7. Every stage runs on 8 threads, and the detailed route on 10.

The cause
---------

On run Z's finished block sign-off read -3.0 ps of setup at SS on ``desc_data[31]`` to
``u_admission/p_stage[56]``, where the ECO stage had read +5.1 ps as its worst path and so made no swap there.
Both read the same 425 ps descriptor budget: ``constraints/dpe_flow.sdc`` sources ``constraints/dpe_func.sdc``
and changes only ``scan_en``. The budget counts from the register clock pin that ``at_mean_arrival`` picks as the
one nearest the mean arrival, and the pick is made when the constraints are read. The ECO session read them right
after loading the routed database, with no parasitics yet, and then extracted and trimmed 78 leaf buffers; the
tree stage read them before its slew and balance steps and before its estimate, and the global-route stage took
the tree stage's constraints as written, before its own leaf trim. Sign-off reads them on the finished block after
its extraction.

Run Z's finished block was no longer at hand to measure the difference on. It shows in this run instead:

- In the tree stage, the picked register read 452.0 ps at the slow corner, 0.09 ps from the mean, once the
  constraints were read after the balance steps and the estimate.
- In the global-route stage, reading the constraints again after the leaf trim, on global-route parasitics, took
  the worst setup slack from -54.5 ps (after the first route, with the tree stage's pick) through the trim to
  -69.3 ps, and the repairs started from there. Run Z's record gives -55.5 ps after its first route and no
  figure after its trim.
- On the kit's gcd design after its tree (scratch trial), the pick moved from a register at 78.6 ps to one at
  77.7 ps at the slow corner once placement parasitics were estimated, and the slack of a path from an input
  port moved by 0.9 ps with it.

With both repair corners loaded, ``at_mean_arrival`` picks the register whose worst offset over the two corners is
least, where sign-off, one corner a session, picks the one nearest that corner's mean. The stages log that
offset; in this run it stayed within 0.22 ps at both corners.

Synthesis to the global route
-----------------------------

Synthesis to the setup repair from the placement repeated run Z: 162,825 placed cells, -20.7 ps setup at SS,
61.2% of the core. Stage times: synthesis 474 s, global placement 910 s, the tree 1,112 s, global route 3,315 s.

After the tree and its repair: setup -48.5 ps and hold +7.8 ps (run Z: -52.5 and +7.8), with 6,167 hold buffers.

Global-route stage (``5_1_grt.log``):

.. code-block:: text

   worst slack max -54.5      after the first route (run Z: -55.5)
   worst slack min -37.4
   port budgets (after the trim): clk counts from u_keystream/stage[6].keys[19]$_DFF_P_/CLK, 441.3 ps at corner slow, -0.03 ps from the mean
   port budgets (after the trim): clk counts from u_keystream/stage[6].keys[19]$_DFF_P_/CLK, 259.0 ps at corner fast, +0.05 ps from the mean
   worst slack max -69.3      after the trim, constraints read again
   worst slack min -26.8
   worst slack max -32.2      after setup round 1 (run Z: -34.0)
   worst slack max -20.1      after setup round 2 (run Z: -14.5)
   [INFO RSZ-0032] Inserted 1179 hold buffers.   (run Z: 809; hold at +10.0 after the repair)
   Total          9289047       2361998           25.43%             0 /  0 /  0
   worst slack max -21.9      at the end of the stage (run Z: -27.8)
   worst slack min -8.3       (run Z: +3.3)

The incremental route closed with no overflow. Hold lost 18.3 ps between the hold repair's +10.0 ps and the end
of the stage, across the port buffer step (24 buffers added at ``key_data[112]`` to ``key_data[134]`` and
``scan_in[6]``, 31 moved back to their ports), the legalization and the incremental route of 4,686 nets; run Z
lost 6.7 ps there. Which paths set the -8.3 ps was not read at this stage.

Detailed route
--------------

The detailed route on 10 threads left no violation after 7 passes, in 5,645 s, at a peak of 41.0 GB (run Z:
6,019 s and 39.7 GiB):

.. code-block:: text

   route_steps: pass 0 (14 0 3 8 0 8 0.95 1 1) violations 44882, 31 min, memory 24.7 GB, peak 28.4 GB
   route_steps: pass 1 (14 -5 3 8 8 8 0.95 1 1) violations 9756, 61 min, memory 27.0 GB, peak 31.8 GB
   route_steps: pass 6 (7 -4 8 8 32 16 0.95 0 0) violations 0, 86 min, memory 34.7 GB, peak 41.0 GB
   route_steps: 49 passes planned, 7 run, 0 violations left, peak memory 41.0 GB

ECO and final stages
--------------------

The Vt-swap ECO stage (1,586 s) read the routed block with its own extraction, the constraints read again after
each extraction (``5_4_eco_swap.out``):

.. code-block:: text

   eco: worst setup path -42.6 ps, worst hold path -0.8 ps
   eco: worst input-port setup path at SS before the swaps: 8.3 ps, desc_data[31] to u_admission/p_stage[58]$_DFFE_PP_/D
   eco_swap: clock trim moved 74 buffers
   eco_swap: slew round 2, 0 pins over the limit at SS
   eco_swap: setup round 8, 1 endpoints under 5 ps at SS, 3 cells to SL, worst path now 3.9 ps
   eco_swap: hold slowing round 1, 1 endpoints under 2 ps, 1 cells one flavor slower, worst hold path now 3.7 ps, setup 3.9 ps
   eco_swap: swaps kept: {L to SL} 330 {R to SL} 1048 {L to R} 16
   eco: worst setup path 3.9 ps, worst hold path 3.7 ps
   eco: worst input-port setup path at SS after the stage: 8.4 ps, desc_data[31] to u_admission/p_stage[58]$_DFFE_PP_/D
   clock_vt_trim: after the stage: 23511 sinks, 430.3 to 485.3 ps (spread 55.0) at the slow corner

So the -8.3 ps of hold at the end of the global-route stage read -0.8 ps on one endpoint once routed and
extracted, and the stage left +3.7 ps. The setup rounds stopped at their bound of 8 with one endpoint still under
the 5 ps margin, at +3.9 ps. Setup at SS lost 20.7 ps in the detailed route (run Z: 15.6). The final stage
(669 s) wrote the GDS. ``runs/route-aa.png`` is drawn by ``flow/save_image.py`` from ``6_final.def``.

The ECO stage's reading against sign-off's
------------------------------------------

``scripts/eco_port_check.py`` on this block and the sign-off run below (worst setup slack at SS, mode func, over
the endpoints whose worst path starts at an input port):

.. code-block:: text

   eco_port_check: sign-off: 8.2 ps, desc_data[31] to u_admission/p_stage[58]$_DFFE_PP_/D
   eco_port_check: ECO stage: 8.4 ps, ...; +0.2 ps from sign-off, agrees within 5 ps
   eco_port_check: ECO reading: 8.4 ps, ...; +0.2 ps from sign-off, agrees within 5 ps
   eco_port_check: PASS

The same reading with the session set-up of 04ef135 (``flow/eco_common.tcl`` before the mend, which reads the
constraints before its extraction) gave 5.7 ps on this finished block, 2.5 ps from sign-off: within the margin,
so on this block the check does not fail before the mend. On the finished block the tree is already the ECO
stage's last one, so only the extraction's share of the cause is left there; run Z's stage also read the
constraints before its 78-buffer trim, and read the path at least 8.1 ps above sign-off. The check was seen to
fail on run Z's figures written as a test case (``make eco-port-check-selftest``), not on a real block.

Sign-off run
------------

``signoff run signoff/dpe.toml --record -j 10`` on the finished block at ed4da5a's worktree took 52 minutes and
wrote its figures to ``runs/signoff.csv``. It ends ``SIGNOFF FAIL``: 27 checks pass, and ``rtl`` ended in an error
that this session caused. Its ``read_slang`` session was stopped with SIGTERM a minute in: a ``pkill -f`` meant
for a flow make started by mistake in the same folder matched the sign-off's own Yosys process as well (exit -15,
no output; the check's fallback reader then fails on SystemVerilog it does not parse). The check says nothing
about the design in this run. ``signoff run --only rtl`` was started again on the same block with its own
``--out``; its result is given in the README where it ended before this record was written.

.. code-block:: text

   PASS  lock, design, size, structure, equiv, bench (16 of 16), coverage, placement, crossings, grid,
         gatesim (24 of 24), lvs, drc, electrical, parasitics, slack (36 of 36), corners, mutants, power,
         exceptions, clocks (16 of 16), constrained, sdc, macros, ir, routing, goals
   ERROR rtl          read_slang: yosys exited with -15

Figures of the run:

- slack, func: setup +3.9 ps at SS, +122.6 at TT, +186.3 at FF; hold +13.6 at SS, +8.5 at TT, +3.7 at FF. Shift:
  setup +393.6, +553.0, +630.9; hold as in func.
- electrical: no pin over the 320 ps slew limit at any corner (worst 316.2 ps at SS, on
  ``u_keystream/recirculation_keys[24]``).
- clocks: port registers within 19.1 ps of the mean at SS (16.5 at TT, 15.4 at FF); clock-pin slew 39.0 ps at TT.
- ir: VDD 1.90%, VSS 1.77% against 2.4%. power: 102.4 mW at TT over the workload (35.7 mW in the macros, 15.5 mW
  in the clock). drc: no judged marker (98,810 markers in 15 rules that stock blocks break too).
- size: 162,616 cells after synthesis (145,715 logic cells). coverage 99.2% of lines, 98.8% of branches.
  mutants 93.3% (95.0% in control), survivors 10, 15 and 101.

The sign-off's own ``clock_skew_ns`` figure is 68.0 ps; the ECO stage's reading of the sinks' spread at SS is
55.0 ps, against the plan's 50 ps.

Accident in the build folder
----------------------------

While the sign-off run was going, ``make own-checks FLOW_THREADS=4`` was started in the same build folder. The
thread count is part of every stage's hash, so it began synthesis again; it was stopped after a minute, but the
mistaken restore of the synthesis stamp that followed ran synthesis to its end (10:31 to 10:39) and wrote
``1_2_yosys.v`` and ``1_synth.odb`` again, with the same size of netlist (23,012,756 bytes). The sign-off run had
read ``1_2_yosys.v`` at 10:28, before that, so its checks are of the netlist that the layout was made from. The
synthesis stamp was then written for the inputs of the stages as run, and every stage reports its inputs
unchanged.
