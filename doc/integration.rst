DPE integration notes
=====================

The DPE is a flat ASAP7 block of about 147,000 cells and 10 SRAM macros that encrypts and authenticates DMA
payload with SM4-GCM. Its die is 346.8 by 178.8 um with the long edge north, facing the DMA fabric. What the ports
and registers do is specified in the DPE interface specification, and the reasons behind the sizes are in the DPE
plan.

The block is not signed off. Figures taken from a routed block come from run T, the current RTL (d593cbf) routed
by the flow of 07aad14 and finished by the Vt-swap ECO stage of eae6b4c, from run P, an earlier routed block of
the same RTL, or from run F, which was made from an earlier RTL. Each such figure below says where it comes from.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - functional period
     - shift period
     - registers
   * - ``clk``
     - 943 ps (1.06 GHz)
     - 10 ns
     - everything but the ring slave
   * - ``ring_clk``
     - 4 ns
     - 10 ns
     - ring slave and scan chain 7

The two clocks are asynchronous. They meet only in the ring handshake, where each toggle crosses through a
two-flop synchronizer and the data is held stable while it crosses. The block contains its own clock gates,
mapped to the kit's ICG cell with the test enable on ``scan_en``.

The block has two modes, each with its own constraint file. Use them, not ``constraints/dpe_flow.sdc``, which
exists for the implementation flow only.

.. list-table::
   :header-rows: 1

   * - mode
     - file
     - held by case analysis
   * - ``func``
     - ``constraints/dpe_func.sdc``
     - ``scan_en`` at 0
   * - ``shift``
     - ``constraints/dpe_shift.sdc``
     - ``scan_en``, ``rst_n`` and ``ring_rst_n`` at 1

Both modes use 28 ps of setup and 8 ps of hold uncertainty and a 5% derate on cells and nets. The macros have
typical views only, so their delays and setup checks are scaled to the corner from the kit's spread (1.744 late
at SS, 0.605 early at FF, 10% either side at TT), and their hold checks are never taken below the typical value
plus 10% (the plan's Timing section). Every figure that involves a macro is an estimate. Inputs are driven by ``BUFx4_ASAP7_75t_R`` and outputs load 4 fF. The block
is timed at SS (0.63 V, 100 C). The input and output budgets count from the mean arrival of the clock at the
block's registers, so you should budget the chip's side of each interface against that arrival.

.. list-table:: Functional budgets
   :header-rows: 1

   * - ports
     - clock
     - input and output delay, max
   * - ``key_*``
     - ``clk``
     - 515 ps
   * - ``desc_*``
     - ``clk``
     - 425 ps
   * - ``pay_in_*``, ``pay_out_*``
     - ``clk``
     - 375 ps
   * - ``cpl_*``
     - ``clk``
     - 470 ps
   * - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 1,600 ps
   * - ``scan_en``, ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``clk``
     - 377.2 ps
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``ring_clk``
     - 1,600 ps
   * - ``rst_n``, ``ring_rst_n``
     - ``clk``
     - 377.2 ps

Every minimum delay is 0. The resets are bounded to 943 ps from the port and have no hold check, because they
enter through synchronizers. Paths between ``clk`` and ``ring_clk`` are bounded to 943 ps in both directions
without clock latency, with no hold check. In the shift mode every port has 4,000 ps (40% of 10 ns) against the
clock of its chain or interface, and the same bound of 943 ps holds between the clocks.

Resets
------

Both resets are active low, asynchronous to assert and synchronized in their own domain, so each acts two of its
own edges after it changes. Keep both clocks running while a reset is low.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - clears
   * - ``rst_n``
     - 16 ``clk`` edges
     - every request, the interface states, key slots, streams and the quota pipeline
   * - ``ring_rst_n``
     - 4 ``ring_clk`` edges
     - the ring slave and any ring access in flight

A shorter reset is not supported. After ``rst_n`` rises the two register files are swept for 64 cycles.
``desc_ready``, ``key_ready`` and ``pay_in_ready`` stay low for at least 64 edges and ``desc_ready`` and
``key_ready`` are high again by 80 edges. ``ring_in_ready`` is low while either reset is active and rises within 6
ring edges after both are released. A ring reset alone leaves the core's traffic and registers running. The
interface specification (section Resets) gives the full rules.

Pins
----

Every signal pin is on M5, 0.024 by 0.192 um, on an M5 track at the die edge. The 562 pins of the five wide
interfaces are on the north edge and the 41 others on the south edge, each list west to east with buses most
significant bit first. The pins are spread evenly over the edge except where the bump via stacks come down, and
stay at least 10.1 um from each column of bumps (x = 25 + 50\ *i* um) and 6 um from the corners. The north pitch is
0.336 um and the south pitch 4.704 um. The interface specification keeps the north order (the fabric's port order)
open until you confirm it.

The positions below were read from the placed database of 373bc3c. ``flow/pins.tcl`` places the pins at the
floorplan and holds both lists and the keep-out rule.

.. list-table:: North edge, y = 178.7 um
   :header-rows: 1

   * - pins, west to east
     - x (um)
   * - ``key_valid``, ``key_ready``, ``key_data[135:0]``
     - 6.2 to 93.7
   * - ``desc_valid``, ``desc_ready``, ``desc_data[95:0]``
     - 94.0 to 147.7
   * - ``pay_in_valid``, ``pay_in_ready``, ``pay_in_data[127:0]``, ``pay_in_side[15:0]``
     - 148.0 to 238.3
   * - ``pay_out_valid``, ``pay_out_ready``, ``pay_out_data[127:0]``, ``pay_out_side[15:0]``
     - 238.6 to 308.7
   * - ``cpl_valid``, ``cpl_ready``, ``cpl_data[31:0]``
     - 309.1 to 340.6

.. list-table:: South edge, y = 0.1 um
   :header-rows: 1

   * - pins, west to east
     - x (um)
   * - ``ring_in_valid``, ``ring_in_ready``, ``ring_in_data[7:0]``
     - 8.4 to 91.2
   * - ``ring_out_valid``, ``ring_out_ready``, ``ring_out_data[7:0]``
     - 95.9 to 158.6
   * - ``clk``
     - 163.3
   * - ``rst_n``, ``ring_clk``, ``ring_rst_n``, ``scan_en``
     - 188.2 to 202.4
   * - ``scan_in[7:0]``
     - 207.1 to 260.3
   * - ``scan_out[7:0]``
     - 285.2 to 338.5

Scan
----

The flops are on eight scan chains. Chains 0 to 6 hold the ``clk`` flops and chain 7 holds the ``ring_clk``
flops, so no chain crosses a clock. Flops that sample the other clock or a reset port stay plain and off the
chains (74 in the placed netlist of 373bc3c). They are the synchronizers' first stages and the data registers of
the ring crossing. To shift, hold ``scan_en`` high, both resets high and run
both clocks at 10 ns. With ``scan_en`` high the macros' enables are held low, so shifting leaves the memories
untouched. The chains are stitched after global placement by clock net, from ``scan_in[i]`` to ``scan_out[i]``
(``flow/scan_stitch.tcl``).

The lengths below come from the placed netlist of 373bc3c, where a scan shift simulation of all eight chains
passed. No routed netlist of the current RTL has been traced. A chain links each flop's QN to the next SI, so some chains come out inverted. Polarity 1 means that
``scan_out`` gives the complement of the bit shifted in.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - flops
     - polarity
   * - 0, 2, 4
     - ``clk``
     - 3,022 each
     - 0
   * - 1, 3, 5
     - ``clk``
     - 3,023 each
     - 1
   * - 6
     - ``clk``
     - 3,023
     - 1
   * - 7
     - ``ring_clk``
     - 65
     - 1

The chains hold 21,223 flops in all. ``scripts/scan_shift.sh`` traces and shifts the chains of any netlist of the
block and prints these figures.

Memory BIST
-----------

The ten macros are tested by a March C- engine inside the block, which you start and read over the register ring.
A ring request is a command byte (0x00 read, 0x01 write), an address byte and, for a write, four data bytes least
significant first. The response is a status byte (0x00 done, 0x01 error, 0x02 no such register), followed for a
read by four data bytes least significant first.

.. list-table:: Registers used
   :header-rows: 1

   * - address
     - name
     - fields
   * - 0x01
     - STATUS
     - [0] sweep running, [1] BIST running, [2] key loader busy, [3] block idle, [4] an interface is in run
   * - 0x02
     - BIST
     - write: [9:0] macro select, [31] start. Read: [9:0] fail, [16] done, [17] running

.. list-table:: Macros
   :header-rows: 1

   * - bit
     - instance
     - macro
     - words
   * - 0 to 3
     - ``u_rk_bank0`` to ``u_rk_bank3``
     - ``fakeram7_64x256``
     - 64
   * - 4
     - ``u_hk_mem``
     - ``fakeram7_64x256``
     - 64
   * - 5
     - ``u_ctr_mem``
     - ``fakeram_256x128``
     - 256
   * - 6
     - ``u_tag_mem``
     - ``fakeram_256x128``
     - 256
   * - 7
     - ``u_len_mem``
     - ``fakeram_256x64``
     - 256
   * - 8
     - ``u_bucket_rf``
     - ``fakeregfile_64x64``
     - 64
   * - 9
     - ``u_tagcnt_rf``
     - ``fakeregfile_64x64``
     - 64

To run BIST:

1. Take every interface out of run and wait until STATUS reads 0x08 (block idle, nothing else busy).
2. Write 0x800003FF to BIST for all ten macros, or bit 31 with a smaller select. Status 0x01 means that the start
   was refused because the block was not idle.
3. Poll BIST until bit 16 is set and bit 17 is clear.
4. Read the fail bits in [9:0]. A set bit names a failing macro.

March C- takes 10 ``clk`` cycles per word, so 640 cycles for a 64-word macro, 2,560 for a 256-word macro and
12,160 (11.5 us) for all ten. The register files are then swept for 64 cycles. While BIST runs, ``desc_ready``,
``key_ready`` and ``pay_in_ready`` are low. A start clears every key slot's valid bit, closes every stream and sets every
interface to unlocked, bound to slot 0, with rate, burst and tag limit 0. Ring writes made while BIST runs are
kept, and so are key generations. You must load the keys again before traffic.

``scripts/bist_netlist.sh`` runs this sequence on a gate netlist of the block and ``make bist-netlist`` runs it on
the finished netlist with a stuck-cell self-test. On the placed netlist of 373bc3c every macro passed and BIST read
done 12,186 cycles after the start frame (record Memory BIST on the gate netlist).

Bumps and supply
----------------

Power enters through 21 flip-chip bumps on M9 at (25 + 50\ *i*, 25 + 50\ *j*) um from the die's lower-left
corner, 7 columns and 3 rows. A bump is VDD where *i* + *j* is even and VSS where it is odd, which gives 11 VDD
and 10 VSS bumps. The chip's bump map must put its bumps on these centres.

.. list-table:: Bump supplies, y by x (um)
   :header-rows: 1

   * - y
     - 25
     - 75
     - 125
     - 175
     - 225
     - 275
     - 325
   * - 125
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
   * - 75
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
   * - 25
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD

Each pad is a 20 um square drawn as seven M9 fingers 2 um wide on a 3 um pitch, because the rule deck allows M9
at most 2 um wide. The fingers are the pin shapes of the block pins ``VDD`` and ``VSS`` (``flow/bumps.tcl``).
In each bump row, 1.6 um M8 straps alternate VDD and VSS every 6.25 um, ten pairs centred on the row, and pairs of
M9 straps run between the pad columns up to the top pad row. The M8 and M9 mesh feeds M7, M6 and M5 straps and the M1 and M2 rails
(``flow/pdn.tcl``). No bump row fits above y = 125 um, so the band from the top pad row to the core's top edge at
173 um is fed from below by M9 fingers and teeth on pairs of 2 um M8 straps. Signals use M2 to M7, and M8 and M9
carry supply only.

The limit on static drop is 2.4% at the workload's peak load. Run T's routed block drew 95.4 mW at TT and read
13.4 mV (1.92%) on VDD and 12.3 mV (1.76%) on VSS in the sign-off command's drop analysis, fed at the bump pads
alone, with the present grid (record Vt-swap ECO stage on run S's routed block). Run P, built with the grid from
before the M8 straps of the bump rows were set to alternate every 6.25 um (cbfb978), read 2.32% and 2.23%.

Views
-----

The block is handed to the chip team as a set of views that ``make views`` writes into ``build/views``. The
target reads the finished database (``6_final.odb`` and ``6_final.gds`` in the flow's results folder) and runs
no step of the flow. The layout views and the parasitics come from one OpenROAD session, and each timing model
from a session of its own. Each session's log and peak memory are kept in ``logs``.

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - use
   * - ``dpe.gds``
     - the block's layout, a copy of ``6_final.gds``
     - chip layout and DRC
   * - ``dpe.lef``
     - abstract: outline, the signal pins of section Pins on M5, VDD and VSS as the pad fingers on M9, and an
       obstruction on each used layer over the area that holds metal
     - floorplan and routing of the chip
   * - ``lib/dpe_func_SS.lib``, ``_TT``, ``_FF``
     - timing model, functional mode
     - chip timing
   * - ``lib/dpe_shift_SS.lib``, ``_TT``, ``_FF``
     - timing model, scan shift mode
     - chip timing in shift mode
   * - ``dpe.v``
     - netlist without fill, tap and decap cells
     - simulation, equivalence, flat timing
   * - ``dpe_physical.v``
     - netlist with every cell and its supply connections
     - LVS
   * - ``spef/dpe_SS.spef``, ``_TT``, ``_FF``
     - extracted parasitics
     - flat timing with ``dpe.v``
   * - ``sdc/dpe_func.sdc``, ``sdc/dpe_shift.sdc``
     - constraints of each mode as signed off
     - port budgets
   * - ``sdc/dpe_func_model.sdc``, ``sdc/dpe_shift_model.sdc``
     - the constraints that the models were written with
     - reference

The kit has one set of extraction rules, so the three SPEF files hold the same extraction. They are named by
corner so that a flow which reads one file a corner can take them as they are.

The abstract's obstruction on M5 covers the signal pins as well, as OpenROAD writes its abstracts. A router
that does not reach a pin through an obstruction of its own layer needs the obstruction cut back around the
pins. The abstract has not yet been used in a chip route.

You can try the views before the block is routed by naming an earlier database, for example
``make views VIEWS_STAGE=4_cts``. The parasitics are then estimated from the placement and no GDS is copied.
Views made this way are for trials only.

Timing models
~~~~~~~~~~~~~

Each model is a Liberty cell named ``dpe``, written by ``write_timing_model`` with one corner loaded. A session
with several corners gives the fast model the slow corner's clock-to-output delays, which hides hold misses in
the chip. A model holds these arcs:

.. list-table::
   :header-rows: 1

   * - arc
     - where
     - form
   * - setup and hold
     - each input, against each clock that captures its paths
     - one value for each input transition
   * - clock to output
     - each registered output
     - a table over the load, the latest arrival only
   * - clock tree path
     - ``clk`` and ``ring_clk``
     - shortest and longest insertion delay to the registers

The model leaves the port delays, the output load and the derates of its constraints aside. Its constraints
also drop the driving cell of the clock ports, because ``write_timing_model`` would count that cell's delay
into every arc. After the clock tree, with the cell left in, every setup value at SS fell by 27 to 32 ps and
every hold and clock-to-output value rose by 27 to 33 ps. The chip therefore supplies the clock driver, the
loads and the derates.

A Liberty cell holds one set of arcs, so each mode has its own file under the same cell name. Load the shift
model in the chip's shift mode. In the functional mode ``scan_en`` is held at 0, and in the shift mode at 1
with both resets inactive, so neither model has an arc at ``scan_en``. It must change only between test
patterns. The reserved outputs ``cpl_data[31:27]`` and the unread inputs ``pay_in_side[15:6]`` have no arcs,
and VDD and VSS appear as inputs without arcs.

Note the following when you time the chip with the models:

- The arcs carry no on-chip variation. A derate on cell delays in the chip scales the clock-to-output tables,
  but not the setup and hold values. Derate checks as well (``set_timing_derate -cell_check``) or keep the
  block's 5% as margin.
- Clock to output is the latest arrival. A hold check in the chip on a path that starts at a block output
  then uses the late delay, which is optimistic. Check those paths flat, with ``dpe.v`` and the SPEF.
- An output's pin capacitance is the block's own wire to the pin. The chip adds it to the load of its net, and
  the table is read at the sum.
- The block's exceptions stay inside it. The models time ``rst_n`` and ``ring_rst_n`` as plain setups to the
  clock whose synchronizer they release, so keep the one-period bound of the block's constraints on both
  resets in the chip.

Checks
~~~~~~

``make views-check`` runs two checks on the views, and ``make views-check-selftest`` shows each of them failing
on faults that it plants.

``scripts/check_lef_pins.py`` reads the abstract and the pin lists of ``flow/pins.tcl``. Every listed pin must
be in the abstract, on the edge of its list and on the layer that the script places pins on, and the pins of
an edge must follow the list from west to east. A signal pin that is not listed, a missing POWER or GROUND
pin, or a line that the check does not read fails it.

``scripts/check_timing_model.py`` times the block's ports at SS in a session of its own, on the same
database, parasitics and constraints as the model, with the derates off. Each input is clocked in turn by each
clock with no delay, so that the clock crossings' exceptions don't apply. It then compares the two arc by arc:
setup and hold at every input, and clock to output at every output, read from the model's table at the
constraints' output load plus the pin capacitance, as the chip reads it. An arc or a port that is on one side
only fails the check, as does a difference over 3 ps.

Setup and hold come from the same delays on both sides and agree to within 0.001 ps. The clock-to-output
tables are built from the driver's delay over a lumped load, so they miss the delay that the chip's load adds
through the resistance of the block's wire to the pin. The difference grows with that wire. After the clock
tree (``4_cts``) the model read low by up to 0.9 ps where the wire held less than 2 fF, 1.8 ps below 5 fF and
2.9 ps below 10 fF. The 3 ps tolerance admits such wires and stays under half the hold uncertainty.
A port whose driver sits further from its pin fails the check, because the chip's timing would then be
optimistic by that much. Move the driver to the pin.

Open items
----------

- Run T meets setup at SS, TT and FF and hold at every corner in both modes in the sign-off command's timing
  (setup +5.4 ps at SS, hold +2.8 ps at FF). Its 25 pins over the 320 ps slew limit at SS (12 at TT, 8 at FF;
  worst 365 ps) lie on long wires along the south memory row, which need buffers; no such repair has been routed
  on this block.
- Run T's clock skew is 122.7 ps at SS (insertion 329.4 to 452.1 ps) against the plan's 50 ps. Every register on
  a port path is within 21.8 ps of the mean arrival at every corner, and no register clock pin sees more than
  28.8 ps of slew at TT, so the port budgets and the clock-pin slew hold.
- The payload rate meets its 50 Gb/s goal by a small margin, 50.02 to 50.55 Gb/s over eight seeds of the workload
  run.
- While ``pay_out_valid`` is low, ``pay_out_data`` and ``pay_out_side`` hold old values, so you must not read them
  without the valid.
