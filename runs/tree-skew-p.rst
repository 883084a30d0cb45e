Where run P's clock skew arises
===============================

Run P's tree (flow of 1dc7a12, RTL of d593cbf, database ``4_cts``) reads 137.6 ps of ``clk`` skew at SS in the
own clock report, against the 50 ps budget of the plan's Clocking section. This record finds where the spread
comes from and gives the trials made on that database to reduce it. None of the trials changed the flow.

All figures are at SS with placement parasitics, read by OpenROAD on run P's ``4_cts.odb``, latest rising
arrival at each of the 21,207 ``clk`` sink pins (registers and the twelve memory clock pins; the clock gates'
own pins are not sinks). The analysis script was a scratch script and is not kept; the trial script is
``scripts/clock_trim_trial.tcl``.

Spread
------

.. code-block:: text

   arrival (ps)  sinks
   410-439          20
   440-449         472
   450-459       3,657
   460-469       6,016
   470-479       5,665
   480-489       2,990
   490-499       1,387
   500-509         853
   510-539         146
   553.3             1   u_tag_mem/u_ram/clk

   ungated   7,914 sinks, mean 465.2, 422.1 to 553.3
   gated    13,293 sinks, mean 476.4, 415.7 to 510.6

21,040 of the 21,207 sinks (99.2%) lie within 440 to 510 ps, a spread of 70 ps. The rest of the 137.6 ps comes
from two tails.

* Early tail, 20 sinks below 440 ps: single registers of the keystream's stage 0 and 1 gated branches and of its
  recirculation branch on leaves of one or two sinks, one buffer level shallower than the rest (415.7 to
  433.7 ps), and the core reset synchronizer's second stage hung on the trunk net ``clknet_6_11_0_clk_regs``
  (422.1 ps).
* Late tail, 147 sinks at 510 ps and later: the leaves under ``clkbuf_6_46_0_clk_regs`` (``u_staging``
  ``tag_wdata``, 533.0 to 534.5 ps) and the tag memory's clock pin (553.3 ps). That buffer's net drives nine
  leaf buffers and the tag memory's clock buffer up to 46 um away. The far leaf's input sees 145.6 ps of slew,
  and the stage takes 90 ps (388.0 to 478.0 ps at the leaf buffer's input) against 34 to 42 ps for every other
  stage of the same path. The memory's clock buffer stands beside the memory pin and is fed from that net, so
  its feed wire is part of the slow net.

The port of ``clk`` feeds three delay buffers that the tree builder put ahead of the register tree's root
(``delaybuf_28_clk`` to ``delaybuf_30_clk``, 39.4 to 149.8 ps). They are common to every sink and add insertion
delay, not skew.

Trials
------

Each trial started from the same database and was not written back.

.. list-table::
   :header-rows: 1

   * - trial
     - arrival range (skew)
     - what it showed
   * - slow loads of tree buffers split as ``flow/clock_slew.tcl`` splits slow register pins (321 loads over
       55 ps, each group on a new BUFx12 fed one level up)
     - 390.9 to 591.9 ps (201.0)
     - slews fall (worst sink 88.6 to 53.8 ps), but each new branch hangs on a long wire from the level above
       and arrives far from its old level
   * - drivers of slow trunk nets made BUFx24 instead, register pins split as in the flow
     - 422.1 to 568.9 ps (146.8)
     - the late end moves to a round-key bank's clock pin (``u_rk_bank1``)
   * - first trial, then eight rounds of leaf trim (sizes down the buffer ladder or delay buffers for early
       leaves, sizes up for late ones)
     - 449.4 to 595.3 ps (145.9)
     - the early tail goes (1,100 resizes, 133 delay buffers); the late end stays where the trunk set it
   * - second trial, then the leaf trim with each memory clock buffer fed once from one level up
     - 450.4 to 587.7 ps (137.3)
     - the memories come in, but their feed wires now load the level above and a leaf under it
       (``clknet_leaf_469_clk_regs``) becomes the latest
   * - memory clock buffers moved beside the nearest leaf buffer on their feed net, nothing else
     - 415.7 to 547.6 ps (131.9)
     - the memory pins lie 32 to 50 um from that leaf buffer; the long wire then sits after the buffer, with up
       to 96.8 ps of slew at the memory pin
   * - leaf trim alone (``scripts/clock_trim_trial.tcl``, eight rounds)
     - 450.7 to 573.2 ps (122.5)
     - the early tail goes in two rounds (438.1 ps after the first, 408 resizes and 17 delay buffers in all);
       the memory clock buffers fed from one level up (four of them) make the late end later, 553.3 to 573.2 ps

Conclusion
----------

The early tail can be trimmed at the leaves, to about 445 ps. The late tail is set by the trunk: nets of the
upper levels that run 40 um or more to far leaves, and the memory clock pins, which are hung on the tree after
it is built, 32 to 50 um from the nearest ungated leaf. Edits at the leaves or single trunk buffers only move
that lateness to a neighbour. Meeting the 50 ps budget needs a branch of its own for the memory clock pins,
built to the registers' insertion (the builder's own macro tree clocked them well before the registers, which is
why ``flow/pre_cts.tcl`` takes them off), and the upper levels limited in length, before a leaf trim.
Neither is done; the skew stays in ``signoff/pending``.
