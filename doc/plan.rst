DPE plan
========

The DPE (DMA partition engine) encrypts and authenticates the payload of assigned-device DMA for up to 64 trusted
device interfaces of a confidential-computing SmartNIC. It admits descriptors against each interface's security
state, key binding and quotas, runs SM4 in counter mode with a GHASH tag (SM4-GCM), and returns each request's
credits once its tag has left the block. The NIC carries eight engines, one per host DMA group, which together
carry 400 Gb/s, so one engine must sustain 50 Gb/s of payload. The block is flat, in ASAP7, at 1.06 GHz
(943 ps) at SS, 0.63 V and 100 C, with 10 SRAM macros.

What is visible at the ports and registers is specified in the interface specification, which you should read
with this plan. The SM4 round function, the key schedule and the one-round-per-stage pipeline follow the
SecureComm paper (*SecureComm: A Secure Data Transfer Framework for Neural Network Inference on CPU-FPGA
Heterogeneous Edge Devices*, sections II.B and III.E). Its MAC is not used. The tag is GHASH, as in SM4-GCM
(NIST SP 800-38D).

Data flow
---------

Requests are processed in admission order from end to end. Every descriptor, admitted or rejected, enters one
request queue, so payload beats, keystream blocks, tags and completions stay in order without reordering logic.

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - function
   * - admission
     - ``dpe_admission``
     - descriptor port, state and binding checks, quota pipeline on the two register files, returned-tag array,
       request queue, interface states, slot valid bits and key generations, fences
   * - key loader
     - ``dpe_keyload``
     - key port, iterative key expansion and H = E(K, 0) on one shared round, bank and hash-subkey writes
   * - counter issue
     - ``dpe_counter``
     - stream checks against the counter and length memories, counter-block issue into the keystream pipeline
   * - keystream pipeline
     - ``dpe_keystream``
     - ``STAGES`` SM4 round stages with round keys from four banks
   * - staging
     - ``dpe_staging``
     - keystream FIFO, payload XOR, GHASH (``dpe_ghash``), partial-tag memory, tag insert and check, output
   * - completion
     - ``dpe_completion``
     - completion records and the credit path back to admission
   * - ring and test
     - ``dpe_ring_slave``, ``dpe_ring_bridge``, ``dpe_regs``, ``dpe_bist``
     - register ring in the ``ring_clk`` domain, handshake crossing, control and status registers, March BIST

A descriptor is registered at the port and goes through the quota pipeline. Its interface's entries in the
bucket and tag-count register files are read on the next edge and registered, the refill since the last update
is computed in one stage, and the check and update are done in one cycle, with the result written back one edge
later. Results still on their way into the register files (the last five) are forwarded to a younger request of
the same interface, so back-to-back requests of one interface are admitted in consecutive cycles. Returned tags
never use a register-file port. They are counted in a flop array that the credit path increments.

The counter unit takes one request every second cycle. It reads the stream's counter and length words (or takes
them from its write-back register when the previous request was of the same stream), applies the stream checks,
writes the context back, and hands the counter range to an issue task. A cancel or an abort is seen only in the
staging unit, which also rejects a later request of a stream that such an event has broken. By then later
requests of the stream may already have been decided, so each report names the message of the request that
caused it (a 4-bit count of the stream's passed first-of-stream requests; fewer than 16 requests are decided
between a request and its report). The counter unit queues the report and passes it down its pipeline like a
request, ahead of the next one. When the stream is still in that message, the report keeps it open and marks it
broken for its owner, and when a first-of-stream request has begun a newer message, the report is dropped. A
last-of-stream request that is not first closes the stream in the counter unit, but a report can still keep it
open. Until the staging unit has started that request, a first-of-stream request of the same stream from
another interface waits at the head of the request FIFO, so it is checked against the stream as the staging
unit leaves it. The staging unit starts no request while fewer than five of the eight report entries are free.

The stream context holds 8-bit copies of the slot's key generation and the owner's run epoch, which wrap after
256 loads or leaves. In the cycles that lookups and write-backs leave the memory port free, the counter unit reads
each open stream's length word in turn and marks the stream broken if its slot's generation has moved, or left if
its owner's epoch has. A stream with a request in the pipeline is passed over, because that request's own checks
see the change. After seven cycles without a free port the unit holds back one lookup, so a pass over the 256
streams takes at most about 2,600 cycles. Once 60 key commands have committed in a pass, the key loader starts no
further command until the pass ends, so no generation can come round to the same value between two reads of a
stream. A leave takes three ring writes of several ``ring_clk`` cycles each, so 256 of them last far longer than
two passes. Marks clear when the stream is opened again.

Every leave and key load waits on its own target: the count of headers accepted up to its edge, a header accepted
at that edge included. At most 33 requests are held between acceptance and retirement: 16 in admission and the
request FIFO, 8 in the counter unit's pipeline and record FIFO, 1 in the staging unit's setup and 8 with a
completion record reserved. Six bits of the accepted and retired counts therefore identify each target. Draining of each interface, and the key loader's fence, end at
the edge after the retired count reaches the target, whatever other leave or load is waiting. Counter blocks go into the keystream
pipeline ahead of the payload. The staging unit reads the slot's hash subkey and the stream's partial tag for the
next request while the current one streams, and keeps the GHASH accumulator across requests of one stream.

The staging unit holds two input beats, the beat register and a spare entry behind it, so ``pay_in_ready`` can
stay high in consecutive cycles and a beat is waiting whenever the multiplier takes a block. Once the active
request has all its beats, the first beat of the next request is taken as soon as that request's record is read.
The next record is taken from the counter unit in the cycle that the ready one starts.

A request that admission rejected needs neither keystream nor the multiplier. Once the active request has all its
beats, the rejected request's beats are taken and dropped at the port, one per cycle, without entering the two
input entries, while the multiplier is still busy with the active request. When every beat of the rejected
request has been dropped, it sends its completion record in the cycle that it starts.

Main sizes
----------

Round stage
~~~~~~~~~~~

A round computes X(i+4) = X(i) xor L(tau(X(i+1) xor X(i+2) xor X(i+3) xor rk(i))). A composite-field S-box of
about 16 levels makes a round too slow for 943 ps at LVT, so the S-box is a flat table that synthesis maps to
about 10 levels (344 cells each). In the keystream pipeline synthesized alone, the worst register-to-register
path was 688 ps at LVT SS with ideal clocks (255 ps of margin for wires, clock skew, the 5% derate and the 28 ps
uncertainty), and 962 ps at RVT. LVT is therefore the first threshold for the pipeline.

Stages and rate
~~~~~~~~~~~~~~~

With ``STAGES`` = 16 each block passes the pipeline twice, so one block enters every second cycle, 128 bits per
1.886 ns or 67.9 Gb/s. The pipeline takes a new counter block on one phase and a recirculated block on the other.
The recirculation register beside stage 0 ends the long return from stage 15. Round-key bank *g* holds rounds
8\ *g* to 8\ *g*\ +7 of all 64 slots. Banks 0 and 1 are read only on one phase and banks 2 and 3 only on the
other, so the key loader writes a bank in the cycles where it is not read. ``STAGES`` = 32 doubles the stages and
the GHASH digit and gives one block a cycle within a request, 135.7 Gb/s. Each request then costs two more
cycles, three on a last-of-stream request, so a stream of 16-block requests moves one block per 1.125 cycles. The first synthesis counted 106,381 cells at 16 stages and 150,664 at
32, so 16 stages is the value nearest to the 50,000 cells of the requirements.

GHASH digit
~~~~~~~~~~~

GHASH must absorb one block every second cycle. A digit-serial multiplier with 64-bit digits does one block in two
steps, and the next block's multiplication starts in the cycle after the last step, so there is no bubble. The
64-bit digit is about 20,000 cells, and its worst register-to-register path was 560 ps at LVT SS before layout.

At 32 stages the 128-bit digit does a block in one step, so the multiplier is in its last step whenever it is
busy, and the product select follows the accept instead of the step before the last. The length block is
registered from the last data beat's byte count one edge after that beat, which a two-step multiplier covers with
its second step. A one-step multiplier would take the length block in the very next cycle, so there the length
feed waits a cycle after each data beat.

Keystream FIFO
~~~~~~~~~~~~~~

A block reaches the keystream FIFO about 35 edges after it is issued, and its consumption reaches the counter unit
a cycle or two after it leaves the FIFO. At one block every second cycle about 18 blocks are in flight, so the
keystream FIFO holds 20 blocks at 16 stages. At one block a cycle about 37 are in flight, so it holds 40 at 32
stages. The counter unit issues a block only while the FIFO has a free entry for every block in flight. The FIFO never overflows, and the pipeline never waits for the consumer.

The issue side must also see enough requests to fill those 18 blocks. A one-block request that ends its stream
takes two blocks (its data and J0), so the counter unit keeps up to eight requests between its lookup and the
staging unit (stage and task queues of eight). With queues of four, short requests left the keystream FIFO empty
in about 2% of the workload run's cycles.

Credit path
~~~~~~~~~~~

The tag of a request leaves at edge *e*, when its last output beat is accepted. The credit is registered at the
staging end at *e*, passes one pipeline register at *e* + 1 on its way across the block (about 150 um), and
increments the returned count at *e* + 2. The quota pipeline samples the returned count when it registers the
register-file data, two edges after the descriptor was accepted, so a descriptor accepted at *e* + 1 or later
counts the credit. This meets the bound of 4 cycles with 3 to spare.

Cells by unit
~~~~~~~~~~~~~

The flow synthesizes the block flat, so its combinational cells carry no unit names. To see where the cells
are, run ``scripts/count_units.sh``. It synthesizes the RTL with the flow's front end, dont-use list and ABC
script, keeps each unit of the top and GHASH as a module of its own, and prints the cells, flops, buffers (BUF
and INV cells) and standard-cell area of each. The figures below were made by the script at commit 19f1c92 on
the RTL of d593cbf. The estimates are those of the Function section of the requirements.

.. list-table::
   :header-rows: 1

   * - unit
     - instances
     - estimate
     - cells
     - flops
     - buffers
   * - admission
     - ``u_admission``
     - about 5,000
     - 28,026
     - 5,657
     - 6,465
   * - key loader
     - ``u_keyload``
     - about 2,000
     - 4,698
     - 727
     - 834
   * - SM4 keystream pipeline
     - ``u_keystream``
     - about 22,000
     - 48,456
     - 4,887
     - 8,895
   * - GHASH
     - ``u_staging/u_ghash``
     - about 11,000
     - 20,256
     - 389
     - 2,064
   * - completion
     - ``u_completion``
     - about 2,000
     - 1,414
     - 382
     - 344
   * - context, staging and keystream XOR
     - ``u_counter``, ``u_staging`` without GHASH
     - about 5,000
     - 39,106
     - 8,662
     - 7,177
   * - register ring slave, synchronizers and memory BIST
     - ``u_ring_slave``, ``u_ring_bridge``, ``u_regs``, ``u_bist``, ``u_core_reset``, the ten memory
       wrappers, top-level logic
     - about 3,000
     - 11,353
     - 654
     - 2,415
   * - memories
     - the ten macros
     -
     - 10
     -
     -
   * - total
     -
     - about 50,000
     - 153,319
     - 21,358
     - 28,194

The block is about three times the estimate. The 64 flat S-boxes alone take about 22,000 cells (344 each, see
Round stage), the whole estimate of the keystream pipeline, and the 64-bit GHASH digit is a 64 by 128
partial-product array with its reduction, 20,256 cells of which only 389 are flops. Admission, counter issue and
staging hold 14,319 flops, mostly in flop FIFOs and 64-entry arrays (the keystream FIFO of 20 blocks, the request
queue of 16, the stage, task and IV queues of 8), each bit with its write and read selection. Scan adds no cells,
because each flop is replaced one for one by its scan twin, which is 25% larger (SDFHx1 against DFFHQNx1).

Keeping the units apart costs cells, so read the table for proportions. The flow's flat synthesis of the same
RTL (``make flow-synth`` at 4b25e5a) gave 145,797 cells, and ``scripts/count_units.sh --flat`` gives 145,621
with the same 21,297 flops. The kept hierarchy adds 7,698 cells to the script's flat count (5.3%), of them 3,327
buffers and 61 flops, because constants, unused outputs and shared logic can no longer be removed across unit
boundaries and ABC maps and buffers each unit on its own. Since ad5af93 the flow maps the admission unit's
register arrays one entry a word before synthesis, so that their flip-flops keep the RTL's names; its flat
synthesis then gives 145,944 cells (``synth_stat``), 147 more.

Layout adds cells after synthesis. Run O (flow of 399c8ab) placed 147,047 cells, and its clock tree step added
3,114 clock-tree cells and 7,034 hold buffers, about 157,200 cells in all after the tree. The block as built (run
AA: RTL of c72a423, flow of 76a04c7) has 162,825 placed cells after the placement repair, 176,002 at the end of
the global-route stage with the tree's and the repairs' buffers, and 24,270 um2 of cells in the sign-off count,
with 11,760 um2 of macros in the 56,426 um2 core. The ECO stage moved 1,394 cells between flavors (1,378 to SL,
16 to R) and changed no cell count (``runs/route-aa.rst``).

Clocking and resets
-------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - domain
   * - ``clk``
     - 943 ps in ``func``, 10 ns in ``shift``
     - everything but the ring slave
   * - ``ring_clk``
     - 4.0 ns in ``func``, 10 ns in ``shift``
     - ring slave, asynchronous to ``clk``

The two domains meet only in the ring handshake: a request toggle and an acknowledge toggle, each through a
two-flop synchronizer, with the data held stable while the toggle crosses. Each reset is synchronized in its own
domain and then acts synchronously, because no ASAP7 scan flop has an asynchronous reset. Each synchronized reset
is also carried into the other domain, where it clears that side of the handshake.

A core reset alone clears the core domain and the core side of the handshake. The ring slave sees it two ring
edges later, ends an access in flight with status 0x01, and holds ``ring_in_ready`` low until the core is out of
reset. The minimum length of ``rst_n`` is 16 ``clk`` edges: 2 edges for its own synchronizer and 13 for the
synchronized reset to cover 3 ring edges (12 ns), so that the ring side's synchronizer sees it.

A ring reset alone clears the ring slave and the core side of the handshake, and drops an access in flight. The
core domain's own state keeps running. The minimum length of ``ring_rst_n`` is 4 ring edges (2 for its own
synchronizer, and the synchronized reset then lasts far longer than the 3 core edges that the core side needs).

After a core reset, and after each BIST run, both register files are swept for 64 cycles with every functional
``ready`` low.

Clock gates are instances of one wrapper (``dpe_icg``) that synthesis maps to the kit's ICG cell, with its test
enable on ``scan_en``. Full scan uses 8 chains, 7 in the ``clk`` domain and chain 7 in the ``ring_clk`` domain, so
no chain crosses clocks. Scan shift runs at 100 MHz.

Clock tree
~~~~~~~~~~

The ``clk`` tree is built in the tree step from BUFx12 buffers, with its wires estimated on M5. It has three
parts, all found by query in ``flow/pre_cts.tcl``, ``flow/post_cts.tcl`` and ``flow/clock_balance.tcl``:

* the register tree, with leaves of at most 16 registers within 30 um;
* a tree for the 105 clock gates, with at most two gates to a leaf within 20 um, each gate moved beside its
  registers and each gated branch built below its gate;
* the ten memories' twelve clock pins, taken off the clock before the tree and hung afterwards on the nearest
  ungated leaf of the register tree, so that they are clocked at the registers' insertion delay.

The tree step then delays each gated branch whose registers arrive more than 12 ps before the registers' mean,
with one BUFx4 in front of its gate at a time. Branches that arrive late are left as built. All port registers
stay behind their clock gates (the IV FIFO slots, the key command and the input beat register, 1,039 registers
of 1,899 on port paths), because their gates hold them still in most cycles. They are placed at a common arrival
instead, by the balancing above.

At global route, before any repair, ``flow/clock_trim.tcl`` trims the leaves towards the median arrival with
global-route parasitics, which show the leaves' ends as the routed block does and the tree step's placement
estimates do not: a late leaf's buffer one size up (at the top of the ladder, the trunk buffer above it), an early
leaf's one size down, and a delay buffer in front of a leaf more than twice the 18 ps window early. Memory clock
buffers are never delayed. On run T's global route this took the sinks' spread from 132.1 to 57.5 ps at SS
(scratch trial, ``runs/route-u.rst``); no trimmed tree has been routed yet.

On the routed block the ECO stage trims the tree once more, by flavor alone (``flow/clock_vt_trim.tcl``): every
sink more than 20 ps from the median arrival at SS moves its leaf buffer one flavor step towards it (L to SL to
speed it, L to R to slow it), or the buffer above the leaf where every sink below that buffer lies on the same
side of the median, in rounds until the spread is within 40 ps or no buffer is left to move. A flavor swap keeps
the cell's outline and pins, so no wire changes. The hold step of the ECO stage puts back any trimmed buffer on
the launch or capture clock path of a hold path under its margin. On run S's routed block, in a scratch run of
the stage, it took the spread at SS from 122.7 to 92.8 ps with 132 buffers, and 103.5 ps at the stage's end after the hold
step put one back; its early end there, four split leaf buffers, lies beyond what one flavor step moves.

The same stage mends hold without new cells: after putting back swaps on hold paths under its 2 ps margin, it
slows by one flavor step (SL to L, L to R) the data-path cell of each remaining such path that has the most setup
slack at its output, where that slack is at least 25 ps.

No repair after the tree may change the tree's cells. The setup repair at global route swaps cells to faster
threshold voltages on failing paths, and in run R it swapped the eight buffers above one clock gate, which made
its branch about 90 ps early and set the block's worst paths (``runs/route-s.rst``). The tree's buffers,
inverters and clock gates are therefore held (dont_touch) during the repairs at global route and in the ECO stage
(``flow/clock_protect.tcl``).

As built (run AA, routed) the clk sinks arrive from 430.3 to 485.3 ps at SS in the ECO stage's reading, a spread
of 55.0 ps, and sign-off's clock_skew figure is 68.0 ps, against the 50 ps budget below; every port register is
within 19.1 ps of the mean and no register clock pin sees more than 39.0 ps of slew at TT (sign-off's clocks
check). After the tree, before the trims, the spread was 166.2 ps at SS.

The budgets follow from the period and the clock uncertainty.

.. list-table::
   :header-rows: 1

   * - budget
     - value
     - reason
   * - skew of ``clk`` at SS
     - 50 ps
     - about 5% of the period, the share of each setup path that the port window also gives away; beyond it
       the tree costs more setup than the 28 ps of uncertainty already covers
   * - port registers
     - within 47 ps of the mean arrival at every corner
     - the port budgets count from the mean arrival (5% of the period)
   * - clock-pin slew at TT
     - 60 ps
     - sign-off limit for ASAP7
   * - insertion at SS
     - about 450 ps
     - what 8 levels of BUFx12 and the port's driver give on this die; only its uncommon part sees the 5% derate

``flow/clock_report.tcl`` holds the tree to these budgets at SS, TT and FF in both modes, and counts the hold
buffers. In the shift mode it frees ``scan_en`` again, because under that mode's case analysis OpenSTA disables
the clock gates' CLK to GCLK arcs and no edge reaches the registers behind them.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - contents
     - access at peak load
   * - ``u_rk_bank0`` to ``u_rk_bank3``
     - ``fakeram7_64x256``
     - round keys, 8 rounds of a slot per word
     - one read every second cycle each, key-loader writes between
   * - ``u_hk_mem``
     - ``fakeram7_64x256``
     - hash subkey H of each slot
     - one read per request
   * - ``u_ctr_mem``
     - ``fakeram_256x128``
     - IV and next counter of each stream
     - one read and one write per request
   * - ``u_tag_mem``
     - ``fakeram_256x128``
     - partial GHASH of each stream
     - one read and one write per request
   * - ``u_len_mem``
     - ``fakeram_256x64``
     - owner, epoch, slot, key generation, broken bit and AAD length of each stream
     - as ``u_ctr_mem``
   * - ``u_bucket_rf``
     - ``fakeregfile_64x64``
     - token bucket of each interface
     - one read and one write per cycle
   * - ``u_tagcnt_rf``
     - ``fakeregfile_64x64``
     - issued tags, tag limit and burst of each interface
     - one read and one write per cycle

Each macro sits behind a wrapper that multiplexes the BIST port and holds the enables low while ``scan_en`` is
high. The SRAM outputs are registered before any logic. The register files' bucket word feeds the refill's
elapsed-time subtraction directly, which makes it the tightest path out of a macro. No macro content is trusted after reset or BIST: slot valid
bits and stream-open bits are flops.

Floorplan
---------

The die is a rectangle of about 2:1 with the long edge north, facing the DMA fabric. The five wide interfaces (562
pins) sit on the north edge in the fabric's order, west to east: key load, descriptor, payload in, payload out,
completion. The ring, clocks, resets and scan ports sit on the south edge.

- North band: the key loader under the key pins, admission with both register files under the descriptor pins,
  staging under the payload pins and completion at the east end.
- Middle band: the keystream pipeline west to east, stages 0 to 7 in the west half and 8 to 15 in the east half,
  with the recirculation register beside stage 0. GHASH sits at the east end next to the staging logic.
- South band: ``u_rk_bank0`` and ``u_rk_bank2`` face each other across a channel under stages 0 to 7, and
  ``u_rk_bank1`` and ``u_rk_bank3`` under stages 8 to 15. ``u_hk_mem`` sits south-east under GHASH,
  ``u_ctr_mem`` on the west edge and ``u_tag_mem`` on the east edge with their pins facing the core, and
  ``u_len_mem`` north-west beside the counter unit.

Macro pins are on M4 on one side edge, so macros are placed R0 or MY only, never turned by 90 degrees.

The outline was fixed at RTL freeze from the area that the flow measured then. Synthesis of the frozen RTL gives
29,862 um2 of instances, of which the ten macros take 11,760 um2 and standard cells 18,102 um2. With the scan flops
swapped in, the floorplan holds 30,137 um2. At a starting utilization of 53% and 2:1 that asks for a core of
about 56,400 um2, so the core is 335.99 by 167.94 um (56,426 um2, 53.4% at the floorplan) inside a 346.8 by
178.8 um die of 62,008 um2, with 5.4 um margins for the pins. The die is a locked goal (``die_area_um2``). The
bump grid puts 21 pads inside it, 7 columns at x = 25 to 325 um and 3 rows at y = 25 to 125 um.

The round-key banks face each other across 40 um channels, because the banks' 1,040 pins with their data
multiplexers, read registers and buffers could not be legalized in 16 um. A 70% density limit over each channel
steers global placement and is removed before detailed placement (see the runs).

Power
-----

Signals use M1 to M7, and M8 and M9 carry power only. The grid has M1 and M2 rails, M5 and M6 straps, M7 straps and
an M8 and M9 mesh. In each bump row, 1.6 um M8 straps alternate VDD and VSS every 6.25 um, ten pairs centred on
the row, and M9 pairs run between the pad columns up to the top pad row. The band above it is covered by six pairs of 2 um M8 straps 1 um apart, fed by M9 fingers that run up
from each top-row pad and by M9 teeth over the straps; VDD fingers stop at y = 156 um so that the upper VSS teeth
can cross them. The two register files, which draw about 8 mA each through their M4 pins, get their own M5 straps
at 1.08 um pitch and extra M7 straps. Supply enters from flip-chip bumps at (25 + 50\ *i*, 25 + 50\ *j*) um from the die's lower-left
corner, VDD where *i* + *j* is even and VSS where it is odd. Each bump is a 20 um square pad on M9, drawn as seven
fingers 1.8 um wide and 1 um apart because the rule deck allows M9 at most 2 um wide, and the drop is computed with
the feed points inside those fingers only. No bump row fits above y = 125 um, so the band between the top pad row
and the core's top edge is fed from below, which is what the band straps are for. The limit is 3% per rail at 1.25 times the peak-load power.
Static drop scales with current, so the limit at the workload's peak load is 3% / 1.25 = 2.4%. Peak load is the
bench's workload run. The kit's macro Liberty states 1.345 pJ per clock edge, about 2.9 mW for a macro clocked
every cycle, which covers the 2 mW per macro of the requirements, so the power run adds nothing for the macros. IR
figures that rest on these numbers are estimates.

Timing
------

The constraints are in ps and fF, one file per mode. Setup is signed off at SS with 5% OCV, 28 ps setup and 8 ps
hold uncertainty, and hold at SS and FF. The macros have typical views only. Their delays and their own setup checks are scaled to the corner by the kit's
spread of a flop's clock-to-output, the nearest cell timing to a memory's. Over the DFFHQN cells of the three
thresholds and every point of their tables, SS over TT runs from 1.317 to 1.585 and FF over TT from 0.673 to
0.814. With the 10% kept for a typical-only view, the late derate at SS is 1.585 x 1.10 = 1.744 and the early
derate at FF is 0.673 x 0.90 = 0.605. The other side of each corner, and TT, keep 0.90 and 1.10. Hold checks of the
macros are never taken below their typical value plus 10%, and at SS they scale with the late factor. A session
with both repair corners loaded, as in the flow, takes 1.744 late and 0.605 early. ``scripts/macro_derate.py``
derives the factors from the kit's Liberty and checks them against the constraints. Every timing figure that
involves a macro is therefore an estimate. Every wide input
is registered at the port and every wide output leaves from a register.

The port budgets count from the register clock pin nearest the mean clock arrival, which the constraints pick
when they are read; sign-off reads them on the finished, extracted block. Each session that repairs timing after
the tree therefore reads the constraints again once its tree and parasitics are those that it repairs against:
the tree step after its slew and balance steps, the global-route stage after its leaf trim, and the ECO stage
after each extraction (``flow/port_budgets.tcl``). With both repair corners loaded, the picked pin is the one
nearest the mean at both; the stage logs its offset from each corner's mean. ``make eco-port-check`` holds the
ECO stage's reading of the worst input-port path at SS to sign-off's within the stage's 5 ps setup margin. Port drivers are ``BUFx4_ASAP7_75t_R`` and
loads are 4 fF. LVT is the first threshold (flops and clock tree). SLVT is used only where repair needs it and stays
at most 35% of cells, and RVT recovers leakage later.
