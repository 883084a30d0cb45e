Whole sign-off run on run P's routed block
==========================================

Run P (flow of 1dc7a12, RTL of d593cbf) routed with no router violation (``runs/route-p.rst``). Its ECO stage
did not route within the session (``runs/eco-p.rst``), so the block went to the final stage without it, as
``FLOW_ECO=0`` does: ``5_3_fillcell.odb`` copied to ``5_route.odb``, then ORFS's fill, final report and GDS with
``flow/config.mk`` and ``flow/pre_final_report.tcl``, run directly on a copy of run P's build folder (16 min 56 s).
The final report sourced ``flow/port_names.tcl`` (2cf9599), whose cause is below. The sign-off command then ran
from a checkout of d6c952f, whose ``signoff/`` and design files are those of main at 2cf9599:

.. code-block:: text

   signoff run signoff/dpe.toml --record -j 8 --out build/signoff-p2      (1 h 28 min 36 s, peak 14.5 GiB)

   PASS  lock, design, size, structure, bench, equiv, grid, crossings, coverage, lvs, placement, parasitics,
         corners, macros, power, mutants, exceptions, constrained, sdc, routing, goals
   FAIL  gatesim      20 of 21 items passed
           fail pending/*: nothing fails under the pending row dpe:gatesim: remove the row
   FAIL  ir           2 of 3 items passed
           fail pending/*: nothing fails under the pending row dpe:ir: remove the row
   FAIL  drc          3 of 4 items passed
           fail pending/*: nothing fails under the pending row dpe:drc: remove the row
   FAIL  rtl          4 of 6 items passed
           fail registers: 1865 of 19548 registers' next states differ from the RTL: u_admission.if_slot[0], ...
           fail macros: 1 of 1966 macro inputs differ from the RTL: u_bucket_rf.u_ram/wdata_in[48]
   OPEN  slack        34 of 36 items passed
           fail setup/func/SS: -0.025966 ns, u_keystream/stage[8].state[37]$_DFF_P_/QN to
                u_keystream/stage[10].previous_state[7]$_DFF_P_/D; 43 of 44448 endpoints miss, by 0.3621 ns in all
           fail output_setup/func/SS: -0.008122 ns, u_core_reset/stage[1]$_DFF_P_/QN to key_ready
   OPEN  clocks       14 of 16 items passed
           fail slew/func/TT: 69.696 ps (at most 60), u_keystream/stage[15].slot[2]$_DFF_P_/CLK; 6 of 21297 pins over
           fail slew/shift/TT: the same
   OPEN  electrical   7 of 13 items passed
           fail slew/func/SS: 9 pins over; worst _211982_/A2 0.3971 ns (at most 0.32)
           (7 pins at TT and FF, and the same in the shift mode)
   N/A   frozen, rebuilt, antenna, levels, faults, record
   SIGNOFF FAIL dpe (not signed off): 21 passed; failed: gatesim, rtl, ir, drc; open: slack, clocks, electrical

``runs/signoff.csv`` holds this run's figures: 145,787 synthesized cells, 21,723.3 um2 of cells in the 62,007.8 um2
die, 1,232,820 um of wire, 96.1 mW at TT, setup -26.0 ps and hold +5.0 ps, payload 50.47 Gb/s in the bench's
workload run.

By class
--------

* ``gatesim``, ``ir``, ``drc``: pass. Each fails only on its pending row, which no longer has a miss under it;
  the rows are removed. Every gate-level run passes on the routed netlist from every start. The static drop fed
  at the bump pads is 16.3 mV (2.32%) on VDD and 15.6 mV (2.23%) on VSS against 2.4%, with the grid of run P
  (before the M8 straps of cbfb978). The bump pads drawn as 2 um fingers (7ece5c4) leave no marker in the 126
  windows that the deck ran on; 88,585 markers lie in 15 rules that stock blocks break too and are not judged.
* ``structure`` and ``equiv`` failed in a first attempt of this run, before ``flow/port_names.tcl``, on 91
  outputs with two drivers and a loop through each. ``flow/port_buffers.tcl`` had put buffers in front of output
  ports by moving the port to a new net, so the old net kept the port's name; ``write_verilog`` then wrote that net
  as the port bit and an assign from the new net (99 port bits in all, scan outputs included). ``flow/port_names.tcl``
  gives each port's net its port's name in the final report and after every port buffer step, and
  ``flow/port_buffers.tcl`` now leaves an output port on its own net. With that, both pass.
* ``slack``: setup misses by 26.0 ps at SS in ``func``, on 43 of 44,448 endpoints, in the keystream's round stages
  and from the GHASH operand into the staging unit's output groups, and by 8.1 ps on ``key_ready``. TT and FF meet
  setup, and hold is met at every corner in both modes (worst +19.5, +14.6 and +5.0 ps at SS, TT and FF). The ECO
  stage found the same -26.0 ps on its own extraction and repaired it by its own estimate, but did not route.
* ``clocks``: every port register lies within the 47 ps window at every corner. Six clock pins of the keystream's
  stage 15 slots, on a leaf far from its buffer, see 69.7 ps of slew at TT against 60.
  ``flow/clock_slew.tcl`` (653f438) splits such leaves after the tree and in the ECO stage; it was not in run P's
  flow.
* ``electrical``: nine pins over the 320 ps slew limit at SS (worst 397 ps), left after the repair at global
  route; the ECO stage's slew repair put buffers on five nets, not routed.
* ``rtl``: the comparison of the final netlist with the RTL leaves 1,865 of 19,548 registers unproved: 46 that
  differ (``u_admission`` ``if_state`` and ``if_slot`` bits) and 1,819 without a partner, and one macro input.
  2,111 registers of the RTL and 2,035 of the netlist have no partner: 2,432 of them are the admission unit's
  two-dimensional arrays (``if_epoch``, ``returned``, ``slot_generation`` 512 each, ``if_slot`` 384, ``if_state``
  88), which the synthesized netlist names by other indices (``u_admission/if_epoch[0..1][0..255]`` for the RTL's
  ``if_epoch[0..63][0..7]``), and the core's ``bist_clear`` register, of which the synthesized netlist has no
  register by that name. Synthesis had inferred these arrays as memories and mapped them to flip-flops named by
  memory word. Its ``mem.json`` after the coarse step lists, besides the S-box tables:

  .. code-block:: text

     u_admission/if_epoch         2 words x 256 bits,  2 read ports,  3 write ports
     u_admission/if_slot          2 words x 192 bits,  2 read ports,  3 write ports
     u_admission/if_state        64 words x   2 bits, 65 read ports, 96 write ports
     u_admission/result           4 words x  82 bits,  5 read ports, 14 write ports
     u_admission/returned         2 words x 256 bits,  5 read ports,  3 write ports
     u_admission/slot_generation  2 words x 256 bits,  2 read ports,  3 write ports

  so that 64 entries of 8 bits became two words of 256. The equivalence of the synthesized and the final netlists
  (``equiv``) passes, and so do all gate-level runs. The same check passed on run F with the same synthesis settings and the frozen RTL. The
  command's help names keeping the flip-flops' names in synthesis as the way to quicker and clearer proofs.
  In a scratch elaboration of the RTL (``read_slang``, ``proc``, then yosys's ``memory -nowiden -nomap``), the
  same arrays stay 64 words deep: ``if_epoch`` 64 x 8, ``if_slot`` 64 x 6, ``if_state`` 64 x 2, ``returned`` and
  ``slot_generation`` 64 x 8, so that mapped flip-flops would carry the RTL's indices. The widening most likely came
  with the timing changes of 47a776f and b241529, which replaced indexed reads of these arrays by reductions over every
  entry, so that every port has a constant address. ad5af93 maps the admission unit's arrays without widening
  in the canonicalize step of synthesis, before the memory pass: a synthesis of the RTL with it names the flip-flops
  ``u_admission/if_epoch[0..63][0..7]`` and counts 145,944 cells (145,797 for run P's synthesis, both from the
  flow's ``synth_stat``). Whether the check then passes, and whether the 46 bits that differ are more than a pairing
  fault, waits for a routed run.

The project's own checks on the same final database
---------------------------------------------------

Run from the same checkout, each on run P's ``6_final``:

.. code-block:: text

   make flow-clock-report FLOW_CLOCK_STAGES=6_final      (flow/clock_report.tcl of 085f923)
   clock_report: func SS clk sinks 21207 insertion min 337.8 mean 399.9 max 442.4 ps skew 104.5 ps
   clock_report: func SS clk port registers 1785, mean arrival 374.1 ps, worst offset -34.8 ps, 0 outside 47.2 ps
   clock_report: func SS clk worst clock-pin slew 78.1 ps at u_keystream/stage[15].slot[2]$_DFF_P_/CLK
   clock_report: func SS hold buffers 5671
   clock_report: FAIL clk skew 104.5 ps over the budget of 50.0 ps

   scripts/scan_shift.sh 6_final.v 8          SCAN PASS (7 chains of 3,022 or 3,023 flops on clk, 65 on ring_clk)
   scripts/reset_xcheck.sh 6_final.v          RESET PASS
   make bist-netlist                          all ten macros pass; with a stuck cell planted in macro 7
                                              (u_len_mem): BIST FAIL macro 7 u_len_mem, as planted
   make views views-check                     check_lef_pins: PASS (605 pins, 562 north and 41 south in order)
                                              check_timing_model: PASS (tolerance 3.0 ps): setup and hold
                                              within 0.0 ps, clock to output within 1.3 ps, 585 ports
   make ir-peak                               FAIL: VDD 22.69 mV (3.24%), VSS 21.55 mV (3.08%) against
                                              21.00 mV (3%), at 114.51 mW (1.25 times 91.61 mW), worst at a
                                              keystream clock buffer near (170, 48) um; grid from before cbfb978

The first clock report on this database gave 82.3 ps of skew at SS and 26.0 ps of clock-pin slew. It had timed
the clock with no wire load: ``extract_parasitics`` leaves the timer without the parasitics until they are read
back as SPEF, and the report never read them. On one keystream clock pin at TT the arrival was 193.4 ps without
the SPEF and 305.2 ps with it, and the slew 9.2 and 69.7 ps, the latter equal to the command's. 085f923 reads
the SPEF back. Run F's own figures (mean insertion 275.5 ps at SS) were made the same way and are void; its
difference from the command's mean arrival of 391.9 ps was at least mostly this. The clock report's
figures on routed databases before 085f923 should not be used.
