First whole sign-off run (run F)
================================

The whole sign-off command ran once on the routed block of run F, from a checkout of 4bdda00, the commit that run F
was made from (frozen RTL fe2e6da). Its GDS was written by the flow's ``do-gds`` step after the final report; the
flow had routed the block before (``runs/route-first.rst``). The configuration was that commit's ``signoff/dpe.toml`` with
``patience = 4`` added, as main has since 7bcc35e. It ran on 6 threads next to other work and took 91 minutes.

.. code-block:: text

   signoff run signoff/dpe.toml -j 6 --record --out build/signoffF

   PASS  design, size, equiv, bench, grid, coverage, lvs, placement, power, parasitics, corners, macros, rtl,
         routing, sdc, exceptions, constrained, lock
   FAIL  gatesim      0 of 16 items passed
   FAIL  structure    4 of 6 items passed
   FAIL  crossings    1 of 2 items passed
   FAIL  electrical   6 of 13 items passed
   FAIL  drc          3 of 4 items passed
   FAIL  slack        29 of 36 items passed
   FAIL  clocks       11 of 16 items passed
   FAIL  ir           0 of 2 items passed
   OPEN  mutants      1 of 2 items passed
   OPEN  goals        1 of 2 items passed
   N/A   frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL dpe (not signed off): 18 passed

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run F
   * - synthesized cells (``size``, ceiling 150,000)
     - 147,202
   * - placed cells, cell area
     - 169,102, 22,092 um2 (utilization 60.3% with taps and memories)
   * - die, core
     - 346.8 x 178.8 um (62,008 um2), 335.99 x 167.94 um
   * - wire, vias, router violations
     - 1,291,159 um, 1,893,841, 0
   * - setup slack, func (SS, TT, FF)
     - -343.3, +4.2, +133.7 ps
   * - setup slack, shift (SS, TT, FF)
     - +531.6, +652.3, +704.1 ps
   * - hold slack, both modes (SS, TT, FF)
     - -80.5, -70.0, -76.9 ps (1,041, 1,406 and 2,071 endpoints)
   * - clock arrival at the registers, clk (SS, TT, FF)
     - mean 391.9, 291.7, 236.8 ps; skew 199.4 ps at SS
   * - power on the workload run (TT)
     - 67.5 mW, of which memories 35.6, clock 11.9, leakage 1.5
   * - static drop, fed at the bump pads
     - 7.14% on VDD, 7.99% on VSS (limit 2.4%)

Misses
------

Each miss is in ``signoff/pending`` with its figure.

* ``slack``: setup at SS misses by 343 ps (2,866 of 41,365 endpoints, the GHASH operand behind the staging unit's
  accept decision first); placed timing is still open (``runs/place-repair.rst``). Hold misses by 70 to 80 ps
  at every corner in both modes, on scan inputs (``SI``) and on memory write data (``u_hk_mem`` ``wd_in``). The flow
  repaired hold after the tree with estimated wires only, and skipped repair after global routing.
* ``electrical``: 253 to 362 pins over the 320 ps Liberty slew limit in each mode and corner, the worst on the
  select of the hash-key memory's write-data multiplexer (577 ps), for the same reason. Four scan ports
  (``scan_in[5]``, ``scan_in[7]``, ``scan_out[5]``, ``scan_out[6]``) meet logic with no buffer: timing repair
  after the tree had removed their port buffers.
* ``clocks``: 527 of the 1,677 registers at ports are clocked more than 47 ps (5% of the period) from the mean
  arrival (107 ps at worst, SS), and three ``ring_clk`` register clock pins of the ring reset synchronizer have a
  108 ps slew against 60 at TT.
* ``drc``: 15 markers of ``M9.W.5`` (M9 at most 2 um wide), one on each bump pad in the 126 windows that the deck
  ran on. The pads were drawn as 20 um squares of M9.
* ``ir``: 7.1% and 8.0%. The drop is worst above the top pad row (y = 125 um), where nothing feeds the band up to
  the core's top edge; below it the drop stays between 5 and 14 mV. A coarse map of VDD (mV, 35 by 30 um tiles,
  top row at the top of the die):

  .. code-block:: text

     16.3  25.2  39.1  49.9  37.1  23.6  16.3  14.4  10.9   7.4
     13.9  22.9  33.7  39.4  31.0  20.6  12.2  10.6   8.9   6.6
      9.1  13.5  14.3  12.4  11.3  10.8   6.4   6.0   5.9   5.3
      7.2   8.1   8.1   8.8   8.4   7.1   6.5   6.6   6.2   5.8
      6.5   8.4   6.7   7.1   6.3   7.2   6.8   6.5   6.5   5.0
      5.2   7.6   5.8   4.9   6.3   6.2   5.7   8.4   5.5   4.7

* ``gatesim``: every run failed. From random and all-ones register starts, the bench took a completion record at
  edge 2 and ring bytes at edge 235, before the power-on resets had acted. The bench now waits for each domain's
  first reset (df955f4); on the same netlists 48 of 64 runs then pass. The quota and abort runs still fail from
  every start: these are the two faults of the frozen RTL that 4f8f4d8 fixed, and the netlist predates that fix.
* ``structure`` and ``crossings``: the configuration of 4bdda00 listed no crossing and no reserved port bit. With
  the entries of 7bcc35e both checks pass on this netlist (``--only crossings,structure``).
* ``mutants``: 23 of 30 with the bench of 4bdda00. On the RTL and bench of d7c86d8 the check passes with 27 of 30
  and 18 of 20 (a different draw, since the RTL changed).
* ``goals``: payload 44.8 Gb/s on this RTL (50 wanted).

What was not judged
-------------------

Antenna is not applicable to ASAP7, and no LVS deck exists for it: the command traced the GDS's metal and vias to
the cells' pins. The memories are black boxes with their LEF pins, typical-only timing views and the power that
Liberty gives. DRC ran on 126 of the die's 630 windows, and 64,845 markers in 16 rules that stock blocks break too
were not judged. ``runs/signoff.csv`` was written by this run's ``--record`` and is the first record.
