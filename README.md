# DPE: tenant DMA partition engine

The DPE encrypts and authenticates assigned-device DMA payload with SM4-GCM for up to 64 trusted device
interfaces of a confidential-computing SmartNIC. It admits descriptors against each interface's security state,
key binding, token bucket and tag quota, runs a 16-stage SM4 keystream pipeline and a digit-serial GHASH, and
returns each request's credits once its tag has left the block. The block is flat, in ASAP7, at 943 ps
(1.06 GHz) at SS, with 10 SRAM macros.

![Routed block, run S](runs/route-s.png)

The block is not signed off. The RTL was frozen at fe2e6da and has changed since only for failing bench runs
(4f8f4d8, d7c86d8), for the paths that failed placed timing (47a776f, b241529, 35cef41) or timing after the clock
tree (c87d1a8, 33e681b), and for the payload rate that the workload run measured below its goal (7204285, d593cbf); each change
names its report or test in its commit and in `runs/place-repair.rst`, `runs/tree-third.rst` or
`runs/workload-rate.rst`. The flow is scripted to GDS, with an ECO stage on the routed database.

Run P is the first routed block of the current RTL (flow of 1dc7a12, RTL of d593cbf). It routed in detail with
no router violation in 4 h 24 min on 10 threads at a peak of 36.7 GiB (`runs/route-p.rst`). Its ECO stage
repaired setup by its own estimate, but the ECO's detailed route ran four times slower than the route stage's
first pass and was stopped after 37 minutes at 35.5 GiB (`runs/eco-p.rst`), so the block went to GDS without it. The whole `signoff run` on
that block passes 21 checks and fails on one real miss, `rtl` (the RTL comparison leaves the admission unit's
arrays unpaired), with three open items: setup -26.0 ps at SS on 43 endpoints, six clock pins at up to 69.7 ps of
slew at TT, and nine pins over the slew limit. `gatesim`, `ir` and `drc` pass, and their pending rows are removed
(`runs/signoff-p.rst`). `structure` and `equiv` pass once each port's net carries the port's name (2cf9599), and
synthesis now keeps the RTL's names for the arrays that `rtl` could not pair (ad5af93, not yet through a run). The project's own checks on the same database pass, except the clock skew budget
(104.5 ps against 50 at SS) and the drop at 1.25 times peak load (3.24% and 3.08% against 3%, with the grid
from before cbfb978). Every miss stands in `signoff/pending` with its figure. Run Q (main of 48d5321: the
grid with M8 straps every 6.25 um, the port buffer and clock slew fixes) reached global route with no overflow at
-10.0 ps setup and +6.7 ps hold; its detailed route was stopped for memory while the sign-off run held the machine.
Run R (main of 2972ca7, with the synthesis naming fix) placed at +0.4 ps and read -18.0 ps setup and +8.76 ps hold
after its tree, with no register clock pin over 60 ps of slew at TT, but 176.1 ps of skew at SS, and ended global
route with no overflow at -35.4 ps setup, too far for a detailed route (`runs/route-r.rst`). The cause was the setup
repair at global route, which had swapped the eight clock buffers above the GHASH operand gate to SLVT and made
that branch about 90 ps early; since 07aad14 the repairs keep off the clock tree (`flow/clock_protect.tcl`).
Run S (main of 07aad14, run R's stages through the tree reused by their stamps) then ended global route with no
overflow at 0.0 ps setup and +6.3 ps hold, and routed in detail with no router violation in 3 h 41 min on 10
threads at a peak of 36.4 GiB, without swap (`runs/route-s.rst`); its final stage wrote the GDS without the ECO
stage, which is off by default. Run S's whole `signoff run --record` (`runs/signoff.csv`) passes 24 checks, `drc`, `ir`,
`routing`, `gatesim`, `equiv` and `clocks` among them; `slack` stays open at -30.4 ps setup at SS on 42
endpoints (keystream stages), `electrical` at 35 pins over the slew limit at SS, and `rtl` at 24 registers of
21,547 (the admission arrays now pair); `clocks` failed only because its pending row was no longer needed, and
the row is removed. The own clock report reads 122.7 ps of skew at SS, every port register within 21.8 ps, and
28.8 ps of clock-pin slew at TT. The own scan, reset, BIST and IR-peak checks on run S had not finished when this
was written; the targets below give run P's figures where run S has none.
The design is flat, so the timing of this level is the flat timing of the whole block.

## Targets and results

| target | limit | measured | source |
|---|---|---|---|
| payload rate, workload run | at least 50 Gb/s | 50.47 Gb/s on seed 1 over 120,000 cycles: met (seeds 1 to 8: 50.02 to 50.55, mean 50.33); 50.47 in run P's sign-off run | bench `workload` at 3236133 (RTL of d593cbf), runs/workload-rate.rst; `signoff` goals, run P |
| payload path pace | the Throughput table of `doc/interface.rst` | 219, 275, 355, 270, 350 cycles against 223 to 359 | bench `pace` at 64b21b3 and d593cbf |
| bench | at most 12 runs, under 40 s | pass | `signoff` bench, run P |
| mutants | 26 of 30, 14 of 20 in control | pass; survivors 10 and 15 proved invisible at the ports (`make formal`), 99 listed | `signoff` mutants, run P |
| coverage | 90% of lines and branches | pass | `signoff` coverage, run P |
| synthesized cells | at most 150,000 (1.5 times the locked 100,000) | 145,787 | `signoff` size, run P |
| setup slack at SS, placed | no worse than -47 ps before the tree | +0.0 ps after placement repair: met | runs/place-repair.rst, run N (419f992, RTL of d593cbf) |
| outline | about 2:1 at 53% starting utilization | 346.8 x 178.8 um die (62,007.8 um2), 335.99 x 167.94 um core | `doc/plan.rst`, Floorplan; `signoff` goals, run P |
| setup and hold after the clock tree | flow's estimate, before routing | run P: setup -41.6 ps, hold +6.44 ps (5,344 hold buffers, against 13,082 in run N); at global route -7.0 ps after its repair; run Q: -34.7 after the tree, -10.0 ps and +6.7 ps at the end of global route, no overflow; run R: -18.0 ps and +8.76 ps after the tree (5,323 hold buffers) | runs/route-p.rst; run Q's stage logs (48d5321); runs/route-r.rst (2972ca7) |
| routed setup slack, func | not negative at SS, TT, FF | -26.0 ps at SS (43 of 44,448 endpoints), `key_ready` output -8.1 ps; TT and FF met: not met | `signoff` slack, run P (no ECO) |
| routed hold slack, both modes | not negative at SS, TT, FF | +19.5, +14.6, +5.0 ps: met | `signoff` slack, run P |
| slew | Liberty's 320 ps | 9 pins over at SS (worst 397 ps), 7 at TT and FF: not met | `signoff` electrical, run P |
| clocks at the port registers | within 47 ps of the mean arrival | every port register within the window at SS, TT and FF: met | `signoff` clocks, run P |
| clock skew and insertion, func | 50 ps skew at SS (plan, Clocking) | routed: insertion 337.8 to 442.4 ps at SS, skew 104.5 ps: not met (`runs/tree-skew-p.rst` finds the late tail in the trunk) | `flow/clock_report.tcl` of 085f923, run P at 6_final |
| clock-pin slew at TT | 60 ps | 6 pins over, worst 69.7 ps (keystream stage 15): not met | `signoff` clocks, run P |
| setup and hold at global route, run S | before the detailed route, within 2% of the period | setup 0.0 ps, hold +6.3 ps at the end of the stage, no overflow (run R: -35.4 ps with the tree's buffers swapped) | runs/route-s.rst (07aad14) |
| global route overflow | none | none | runs P, Q, R and S |
| detailed route | no router violation, at least 8 GB under the machine's 48 | 0 after 6 passes in 3 h 41 min, peak 36.4 GiB (run S, 07aad14); 0 after 8 passes in 4 h 24 min, peak 36.7 GiB (run P); the ECO stage's route did not finish (35.5 GiB when stopped) | router, run P (1dc7a12, RTL of d593cbf), runs/route-p.rst, runs/eco-p.rst |
| DRC | no marker beyond a stock block's | pass, with the bump pads drawn as 2 um fingers | `signoff` drc, run P |
| LVS, equivalence, RTL match | pass | LVS and equivalence pass; the RTL comparison fails (admission unit's arrays unpaired): not met | `signoff` lvs, equiv and rtl, run P |
| power, workload run | reported | 96.1 mW at TT | `signoff` power, run P |
| IR drop, fed at the bump pads | at most 2.4% | VDD 2.32%, VSS 2.23% (grid of run P, before the M8 straps of cbfb978): met | `signoff` ir, run P |
| IR drop at 1.25 times peak load, fed at the bump pads | at most 3% per rail | older grid: VDD 3.24%, VSS 3.08% on run P's routed block, not met; grid of cbfb978 (M8 straps every 6.25 um): VDD 1.74%, VSS 2.47% on the placed database (old grid there: 2.43%, 3.15%), not yet through routing | `make ir-peak`, run P, runs/signoff-p.rst, runs/ir-grid-peak.rst (macros at 2 mW and typical-only views: estimates) |
| memory BIST on the netlist | every macro passes; a planted fault is reported | all ten pass on run P's routed netlist; a stuck cell in macro 7 fails that macro alone | `make bist-netlist`, run P, runs/signoff-p.rst |
| hand-off views | LEF pins as placed; timing model within 3 ps of the block's port timing | pass: 605 LEF pins in order; the SS model within 0.0 ps (setup, hold) and 1.3 ps (clock to output) | `make views views-check`, run P at 6_final |
| gate-level runs | pass from random starts | pass | `signoff` gatesim, run P |
| scan chains | 8 chains shift | pass: 7 of 3,022 or 3,023 flops on clk, 1 of 65 on ring_clk | `scripts/scan_shift.sh`, run P's routed netlist |
| four-state reset | no unknown control output | pass | `scripts/reset_xcheck.sh`, run P's routed netlist |
| SLVT share | at most 35% of cells | 1.1% after placement repair | runs/place-repair.rst, run N |
| quota check and update in one cycle | back-to-back admission | asserted in the bench | bench `quota` |
| credit usable within 4 cycles | 4 cycles | 1 cycle after the tag leaves (3 for a request without output) | bench `quota`, `doc/plan.rst` |

The figures name the commit and the run that made them; `runs/runs.rst` has the table of runs.

## Open items and known weaknesses

- The scan chains are now stitched by clock net (56a1858). Run M then had 4,825 hold endpoints after the tree
  (12,409 in run L) and 353 at global route (4,708). Run M's global-route netlist passes the scan shift
  simulation. Its first build failed, because 21 port buffers and their nets had one name, which Verilog does not
  allow; `flow/port_buffers.tcl` names them apart since 419f992, and the run shown was made on a copy of run M's
  netlist with those instances renamed.
- The detailed route of run N did not fit this machine: the router's first pass grew to 48.9 GB of the 48 GB
  and was stopped by the kernel 80% in (`runs/route-memory.rst`). The route stage now runs the router in
  single-step mode with workers of 14 GCells in the passes that rip up every net (`flow/route_steps.tcl`). Runs
  O and P routed with no violation at peaks of 36.5 GB and 36.7 GiB. Where the first pass's violations lay, and
  how memory grows with the thread count, has not been measured.
- The ECO stage has no routed result, and is off by default (`FLOW_ECO=0`). On run P its repair took 11 min
  50 s, but its detailed route, which runs the route stage's schedule with the full rip-ups turned into routes of
  the unrouted nets, ran about four times slower than the route stage's own first pass and was stopped after
  37 min at 35.5 GiB; a second attempt with the router's own 7-GCell workers reached 20 GiB within 4 minutes of
  its first pass (`runs/eco-p.rst`). With 529 nets to route, the router's workers still load every routed net in
  their boxes. An ECO route on this block needs the untouched nets held as fixed shapes, which has not been
  written; the last violations are therefore not repaired on the routed database, and the repair at global route
  is what closes setup before the detailed route.
- The RTL comparison (`signoff` rtl) fails on run P: the admission unit's two-dimensional arrays and the
  `bist_clear` register find no partner in the netlist, which synthesis names by other indices. Run F passed the
  same check with the same synthesis settings; equivalence of the synthesized and final netlists and every
  gate-level run pass. Synthesis had widened these arrays into memories of two 256-bit words and named their
  flip-flops by those words. Since ad5af93 it maps them one entry a word, which gives the RTL's names (145,944
  cells against 145,797); that has not been through a routed run and the check (`runs/signoff-p.rst`).
- Run P's own clock report first gave 82.3 ps of skew on the routed block: `flow/clock_report.tcl` had never read
  the extracted parasitics back as SPEF, so on routed databases it timed the clock with no wire load. Fixed in
  085f923 (104.5 ps); figures of the report on routed databases before that, run F's included, are void. This
  also accounts for most of the gap between run F's own mean insertion (275.5 ps) and the command's mean arrival
  (391.9 ps): on run P one clock pin read 193.4 ps without the SPEF and 305.2 ps with it at TT.
- The workload's payload rate meets the 50 Gb/s goal by a small margin. Over the 120,000-cycle window that the
  bench now uses, seeds 1 to 8 read 50.02 to 50.55 Gb/s (seed 1, which sign-off runs, 50.47). The old
  3,000-cycle window read about 0.9 Gb/s higher on average and moved by 2 Gb/s with the seed.
- The clock tree is designed in the tree step (`runs/tree-design.rst`, the plan's Clocking section): the clock
  gates two to a leaf, register leaves of 16 within 30 um, early gated branches delayed to the mean, and each
  memory clock pin on a BUFx12 of its own. Run P's tree has every port register within 45.1 ps of the mean at SS
  and took 5,344 hold buffers (7,034 in run O, 13,082 in run N), but its skew is 137.6 ps against the 50 ps
  budget with placement estimates and 104.5 ps routed, and six register clock pins far from their leaf buffer
  stand over the 60 ps slew limit at TT on the routed block. 99.2% of the sinks lie within 70 ps; the late tail
  comes from one overloaded trunk net and the memory clock feeds, which trims at the leaves only moved to a
  neighbour (`runs/tree-skew-p.rst`). `flow/clock_slew.tcl` splits slow leaves after the tree and in the ECO
  stage; it has been through run Q's tree only (five nets split), not a routed block.
- `flow/port_buffers.tcl` of f51e7af added a buffer at a port each stage where the last one had been legalized
  more than 15 um from a crowded pin group, and run P reached detailed routing with chains of up to four on 55
  ports (setup -25.2 ps at the end of global routing, from -7.0 after the repair). Since 1749ab0 the script
  removes such chains and moves its own buffer back to the port; the legalizer still cannot put the buffers of
  the key and completion pin groups within 15 um of their pins. The script also put a buffer in front of an
  output by moving the port to a new net, which left the port's name on the inner net, so that the final netlist
  wrote 99 port bits twice; `flow/port_names.tcl` (2cf9599) renames them in the final report and after each port
  buffer step.
- Mutant survivor 10 (the ring slave's WAIT state without link_reset) is proved equivalent by `make formal`
  once a core reset lasts its minimum length; with a one-edge core reset the check tells them apart.
- Survivor 15 (a clock gate of the completion FIFO's slot 7 that passes the latched enable as the clock) is
  proved invisible at the FIFO's ports by `make formal` (`formal/record_fifo_equiv.sh`), in functional mode
  only: with `scan_en` low, and with no push while full, which the same check proves inside the completion unit
  given that a record retires only for a request reserved earlier (assumed, not proved). The FIFO's head does
  differ while it is empty, and the completion unit never reads it then. In scan mode the edit is visible.
  In a gate netlist it would be a half-cycle path, which the proof does not cover.
- Survivor 99 (the J0 block of an aborted request popped with its zero tag beat, and that of a normal one left to
  the discard step) is not equivalent. `make formal-staging` finds the staging unit alone popping an empty
  keystream FIFO with it, and the unchanged unit never doing so to depth 24. In the whole block, port traces of
  the new leave-run sweep around a lone request's output (+test=abort) showed only the next request leaving one
  edge earlier, with the same data, order and records. The specification bounds no latency there, so a bench run
  written from it cannot catch this mutant. It stays a listed survivor.
- The bench's model handles a request that is both cancelled and aborted (status 8 or 9, 28 points in
  +test=abort) and a leave from run between a request's acceptance and its stream checks (65 and 26 points). The
  cancel, empty-pipeline and core-reset-sweep checks were each seen to fail on a deliberately wrong expectation in
  a scratch copy of the bench. The five points that the interface document had left open are now settled in its
  Aborts and cancels section, and +test=abort holds the block to each of them:
  - Zeroed output beats keep the side bits they would have had, with the tag mismatch bit clear and the abort
    flag on the last beat only (seen at the ports).
  - A cancel beat's zero beat has the valid bytes of the beat it replaces, from a table in the document (seen at
    the ports).
  - The beat on `pay_out` and at most one more leave unchanged after a leave from run, so at most one beat first
    offered after the ring response carries data (seen at the ports, with `pay_out` now checked for stable beats).
  - A stream-check reject with a cancel ends with status 7, and with a cancel and a leave from run with 7 or 8
    (from the document's rule that a rejected request's beats are dropped).
  - A request completes when it leaves the block, not at its record, except that one whose last beats were
    already on their way to `pay_out` keeps its own status (the first part from the document, the exception seen
    at the ports).

  The edge at which a leave takes effect cannot be seen at the ports, so the bench bounds the unchanged beats by
  the write's ring response only.
- While `pay_out_valid` is low, `pay_out_data` and `pay_out_side` hold old values (35cef41).

## Documents

- `doc/plan.rst`: the plan, with data flow, main sizes, clocking, resets, floorplan and power.
- `doc/interface.rst`: everything visible at the ports and registers, enough to verify from.
- `doc/design_review.rst`: the review of the plan, with the fix and test of each finding.
- `runs/`: the table of runs and a record of each run that decided something.

## Repository

| path | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `dpe.sv` is the top |
| `tb/` | the self-checking testbench, the simulation models of the four macro kinds, and the netlist benches (`tb/scan/`, with the clock gate's model in `tb/cells/`) |
| `model/` | Python reference model, case generator and its tests; Murphi models in `model/murphi/` |
| `tests/cases/` | known-answer cases written by `model/gen_cases.py`, and bad inputs for the floorplan check |
| `constraints/` | SDC by mode (`func`, `shift`), and the flow's SDC (`dpe_flow.sdc`) |
| `flow/`, `flow.mk` | the physical-design flow over OpenROAD-flow-scripts; `flow/late.mk` holds the settings from the clock tree on |
| `scripts/` | the project's own checks and helpers |
| `signoff/` | sign-off configuration, the locked limits and the pending list |

## Tools

The project needs the installed `signoff` command, which is its sign-off, and Verilator, Yosys with `read_slang`,
SymbiYosys with Yices, OpenROAD with OpenROAD-flow-scripts and its ASAP7 platform, KLayout, Icarus Verilog and
Python 3 with `pytest`.
`make model` also needs the Debian package `rumur`. `.ci/run` installs `pytest` when it is missing.

Only `SIGNOFF PASS` from `signoff run` signs the block off. The project's own scripts give the figures that the
command does not make: clock skew and insertion delay at every corner and mode (`flow/clock_report.tcl`), the scan
chains (`scripts/scan_shift.sh`), a four-state reset simulation of the netlist (`scripts/reset_xcheck.sh`) and
the proofs that two surviving mutants cannot be seen at the ports (`formal/ring_slave_equiv.sh`,
`formal/record_fifo_equiv.sh`).
The SDC limits no clock-path slew, so no clock slew check of its own is needed.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command that CI runs (`.ci/run` calls it): the model tests, the two mutant proofs, `signoff run` of lock, design, bench, coverage and mutants, and beside them the flow through global placement with its checks and `signoff run --early` on the placed database; 54 min 31 s for 2972ca7 on a clean clone (CI=true, empty HOME), beside a flow run's synthesis and placement at lower priority (41 min 33 s for 68a7c4a beside a detailed route), over the 20 minutes it aims at: the flow's synthesis (813 s) and global placement (1,516 s) in that run set its length |
| `make formal` | the mutant proofs by k-induction: survivor 10 against the ring slave, which must pass with the minimum core reset and fail without it and on a faulty edit, and survivor 15 against the record FIFO, which must pass in functional mode and fail in scan mode, with the head compared while empty and on a faulty edit |
| `make formal-staging` | a bounded search that tells survivor 99 apart in the staging unit, and shows the unchanged unit never popping an empty keystream FIFO (outside CI, 8 to 30 minutes) |
| `make signoff` | the whole level from a clean checkout: the flow to GDS, then the project's own checks (clock report, scan shift, four-state reset, memory BIST on the netlist, hand-off views and their checks) and `signoff run` of every check; an own check that fails does not stop the sign-off run, and either failing fails the target (several hours on 8 threads) |
| `make views` | the hand-off views of the final database in `build/views/`: GDS, LEF abstract, netlists with and without physical cells, SPEF, the SDC of each mode, and a Liberty model per corner and mode; `make views-check` holds the LEF's pins to `flow/pins.tcl` and the SS model to the block's own port timing |
| `make bist-netlist` | memory BIST of all ten macros over the ring on the final netlist, then the same run with one stuck cell, which must fail on that macro alone |
| `make own-checks-selftest` | the netlist checks on the faults they plant, each of which must fail |
| `make bench` | lock, design and bench through `signoff` |
| `make ci-flow` | synthesis, floorplan, power grid, scan and global placement, with the constraint, memory, supply and floorplan checks |
| `make flow-place-timing` | setup repair from the global placement, slew repair, legalization and a second setup pass, with the timing of both modes |
| `make flow-eco` | the timing ECO on the routed database: `flow/eco.tcl` puts back port buffers, splits clock nets that leave a register clock pin over the slew limit, repairs slew, setup (bounded by `DPE_ECO_SETUP_PASSES`, 300) and hold at both corners with extracted parasitics and routes the touched nets globally; `flow/eco_route.tcl` routes them in detail in a session of its own; off by default (`FLOW_ECO=1` runs it), since on this block its route loads the whole routed wiring and did not fit the machine (`runs/eco-p.rst`) |
| `make flow-final` | clock tree (from the repaired placement), global and detailed routing, fill, final report and GDS; the ECO stage only with `FLOW_ECO=1` |
| `make flow-clock-report` | skew, insertion delay, port-register window, clock-pin slew at TT and hold buffers at SS, TT and FF in both modes, failing on a miss of the plan's Clocking budgets |
| `make model` | the Murphi models (outside CI, about 4 minutes on 4 threads) |
| `make cases` | regenerate `tests/cases/` from the reference model |
| `scripts/count_cells.sh` | the cell count at both pipeline sizes |
| `scripts/count_units.sh` | cells, flops, buffers and area of each unit, synthesized as the flow does with the units kept apart (about 8 minutes); `--flat` gives the flat total |

`build/` holds every result. Each flow stage keeps a hash of its inputs and is redone only when their content
changes. Flow runs repeat exactly at a fixed thread count (`FLOW_THREADS`, 8 by default; the detailed router
uses `FLOW_ROUTE_THREADS`, 10 by default, since its memory grows with its threads).
