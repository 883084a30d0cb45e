Power grid for the drop limit
=============================

Run F's whole sign-off read 7.14% of static drop on VDD and 7.99% on VSS at 67.5 mW, against 2.4%
(``runs/signoff-first.rst``). The drop was 5 to 14 mV below the top pad row and up to 50 mV above it. Two causes
showed in the voltage and current files of the ``ir`` check:

* Nothing fed the band between the top pad row (y = 125 um, pads up to 135 um) and the core's top edge at 173 um
  except thin M7. The VDD M9 straps ended at 129 um.
* The core's M5 straps crossed the M4 supply pins of ``u_bucket_rf`` only once, so that register file's 8.3 mA
  went through 18 vias. The two register files draw 17 mA of the block's 96 mA, inside 8 by 28 um each.

Method
------

Each trial took run F's routed database, removed the supply wires and pad pins, and built the grid again from the
trial's ``flow/pdn.tcl`` and ``flow/bumps.tcl``; signal wires were left as they were. The sign-off command's own
drop script of run F was then run on the trial database for quick comparison, and the chosen grid was confirmed by
``signoff run --only power,ir`` with a scratch configuration naming the trial database. Rebuilding the old grid this
way gave 7.14% and 7.99% again.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - VDD
     - VSS
   * - run F
     - as routed
     - 7.14%
     - 7.99%
   * - t1
     - M9 fingers from the top-row pads, 5 band pairs of M8 2 um apart
     - 2.54%
     - 3.94%
   * - t2
     - with M5 at 1.08 um pitch over the register files
     - 1.91%
     - 2.73%
   * - t3
     - with extra M7 over the register files
     - 1.80%
     - 2.60%
   * - t4
     - band pairs 1 um apart
     - 1.63%
     - 2.45%
   * - t7
     - M9 teeth over the band straps, mesh M9 cut back to the top pad row
     - 1.54%
     - 1.92%
   * - t8
     - VDD fingers end at 156 um, so that VSS teeth cross the VDD columns
     - 1.60%
     - 1.76%
   * - t10
     - t8 without the register files' M7
     - 1.79%
     - 1.96%
   * - final
     - t8, tooth vias kept off the finger columns, every pad drawn as 2 um fingers
     - 1.61%
     - 1.75%

Trials t5, t6, t9, t11 and t12 (VSS-only band straps, fingers to 150 um, 1.6 um band straps, M7 at 8.7 um pitch)
were worse and were dropped. The first version of the teeth stacked their vias on the fingers' vias, and the rule
deck, run on the power metal alone, found V8 spacing and width markers there; the teeth now leave the finger
columns to the fingers' vias. On the final grid the deck found no new judged marker on the power metal.

The pads themselves broke ``M9.W.5`` in run F (M9 at most 2 um). Each pad is now up to seven 2 um fingers on a
3 um pitch, which fill the 20 um square that the plan models, and each finger is a pin shape. The first version
left the east finger of the two VDD pads in the last column with no strap under it, and the command's ``ir`` check
stopped there (``VDD is not in one piece``, with ``PSM-0038`` on the two fingers); a finger with no strap of its
supply under it is now left out. The final grid, by the command itself:

.. code-block:: text

   signoff run signoff/ir_trial3.toml --only power,ir -j 2      (files.odb: run F rebuilt with this grid)
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
     drop/VDD: 1.6077 % (at most 2.4), 11.3 mV at u_bucket_rf/u_ram (107.104, 159.216)
     drop/VSS: 1.7539 % (at most 2.4), 12.3 mV at u_tagcnt_rf/u_ram (127.462, 159.216)
     static, with ideal supplies: VDD over its 75 pin shapes on M9; VSS over its 70 pin shapes on M9
   figures: power_mw=67.408

Cost
----

M8 grows from 3,704 to 11,085 um2 (6.0% to 17.9% of the die), and M9 from 10,831 to 19,674 um2; neither carries
signals. M7 grows by 48 um2, over the register files only (about 26% of their M7 tracks, 13% before), and M5 by
76 um2, also over the register files. On run F's routing, three signal segments overlap the new power metal (two
M5 wires ending over ``u_bucket_rf`` and one M7 wire at x = 123.6 um), so the grid needs a new route, which has not
been made. The band straps and teeth stand exactly 1.0 um apart, the minimum of ``M8.S.8`` and ``M9.S.8``. The
register files' currents are Liberty estimates.
