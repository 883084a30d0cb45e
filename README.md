# DPE: tenant DMA partition engine

The DPE encrypts and authenticates assigned-device DMA payload with SM4-GCM for up to 64 trusted device
interfaces of a confidential-computing SmartNIC. It admits descriptors against each interface's security state,
key binding, token bucket and tag quota, runs a 16-stage SM4 keystream pipeline and a digit-serial GHASH, and
returns each request's credits once its tag has left the block. The block is flat, in ASAP7, at 943 ps
(1.06 GHz) at SS, with 10 SRAM macros.

![Finished block, run AA (RTL of c72a423, flow of 76a04c7)](runs/route-aa.png)

The block is not signed off.

**RTL and bench.** The RTL was frozen at fe2e6da and has changed since only for failing bench runs (4f8f4d8,
d7c86d8, 06544ba to aee9789, and 7c4a1c8), for the paths that failed placed timing (47a776f, b241529, 35cef41) or
timing after the clock tree (c87d1a8, 33e681b), and for the payload rate that the workload run measured below its
goal (7204285, d593cbf); each change names its report or test in its commit and in `runs/place-repair.rst`,
`runs/tree-third.rst`, `runs/workload-rate.rst` or `runs/stream-repairs.rst`. The RTL as it stands (last changed
in 7c4a1c8, laid out as c72a423) passes every bench run on both builds (16 and 32 stages), and `signoff run
--only lock,design,bench,coverage,mutants` passed on a clean clone of a85db97 (mutant survivors 10, 15 and 101).

**Constraints.** Both modes scale the memories' delays and their setup and hold checks by the derates derived
from the kit's own corner spread (1.744 late at SS, 0.605 early at FF; the plan's Timing section). The memory
views are characterized at TT only, so every timing figure that involves a memory is an estimate.

**Layout of the current RTL.** Run AA (`runs/route-aa.rst`) is the finished layout of the current RTL: synthesis
to GDS with the flow of 76a04c7, in which every session that repairs timing after the tree reads the constraints
again on its own tree and parasitics, so that the port budgets count from the register nearest the mean clock
arrival as sign-off's do (`flow/port_budgets.tcl`). The detailed route ended with no violation (94 min on 10
threads, peak 41.0 GB), and the Vt-swap ECO stage took setup at SS from -42.6 to +3.9 ps and hold to +3.7 ps.
Its whole `signoff run --record` (sign-off at ed4da5a, `runs/signoff.csv`) ends `SIGNOFF FAIL`: 27 checks pass,
`slack` (setup +3.9 ps at SS, hold +3.7 ps at FF), `electrical`, `clocks`, `lvs`, `drc`, `ir`, `equiv`, `gatesim`
and `routing` among them, and `rtl` ended in an error that this project's session caused by stopping the check's
Yosys process (`runs/route-aa.rst`, Sign-off run); it says nothing about the design. A run of `rtl` alone on the
same block had not ended when this was written. The project's own checks on the final netlist (clock report,
scan shift, four-state reset, memory BIST, hand-off views, IR at peak load) were started on the block and had
not ended either; the table gives their figures from run T where no newer one exists, and says so. The clk skew
stays over the plan's 50 ps budget (`signoff/pending`).

The flow is scripted from synthesis to GDS, with an ECO stage on the routed database. Earlier runs, and what
each decided, are in `runs/runs.rst` and the run records beside it.
The design is flat, so the timing of this level is the flat timing of the whole block.

## Targets and results

The layout figures below are of run AA (RTL of c72a423, flow of 76a04c7, sign-off at ed4da5a) unless a row names
another run. Figures that involve a memory rest on its typical-only view: estimates.

| target | limit | measured | source |
|---|---|---|---|
| payload rate, workload run | at least 50 Gb/s | 50.47 Gb/s on seed 1 over 120,000 cycles: met (seeds 1 to 8: 50.02 to 50.55, mean 50.33); 50.47 in run AA's sign-off run | bench `workload` at 3236133 (RTL of d593cbf), runs/workload-rate.rst; `signoff` goals, run AA |
| payload path pace | the Throughput table of `doc/interface.rst` | 219, 275, 355, 270, 350 cycles against 223 to 359 | bench `pace` at 64b21b3 and d593cbf |
| bench | at most 12 runs, under 40 s | pass, 16 of 16 items | `signoff` run AA (ed4da5a), runs/signoff.csv |
| bench on both builds, with the stream, drain and 32-stage checks | every run passes at 16 and 32 stages | pass: 12 runs each; 32 stages 29.5 s of runs | `signoff run --only design,bench` and `make bench-stages32` at aee9789, runs/stream-repairs.rst |
| stream rate by build | one block every 32/`STAGES` cycles | 1,600 cycles for 800 data beats at 16 stages, 800 at 32: met | bench `pace`, stream rate check, aee9789 |
| mutants | 26 of 30, 14 of 20 in control | pass: 28 of 30, 19 of 20 in control; survivors 10, 15 and 101 (see the open items) | `signoff` run AA (ed4da5a), runs/signoff.csv |
| coverage | 90% of lines and branches | pass: 99.2% of lines, 98.8% of branches | `signoff` run AA (ed4da5a) |
| synthesized cells | at most 150,000 (1.5 times the locked 100,000) | 145,715 logic cells, buffers and ties aside (162,616 in all) | `signoff` size, run AA |
| setup slack at SS, placed | no worse than -47 ps before the tree | +0.0 ps after placement repair: met | runs/place-repair.rst, run N (419f992, RTL of d593cbf) |
| outline | about 2:1 at 53% starting utilization | 346.8 x 178.8 um die (62,007.8 um2), 335.99 x 167.94 um core; 61.2% of the core after the placement repair; 24,270 um2 of cells in the sign-off count | `doc/plan.rst`, Floorplan; run AA's placement report; `signoff` goals, run AA |
| setup and hold after the clock tree | flow's estimate, before routing | setup -48.5 ps, hold +7.8 ps (6,167 hold buffers); at the end of global route -21.9 ps and -8.3 ps (1,179 hold buffers), routed and extracted -42.6 ps and -0.8 ps before the ECO stage | runs/route-aa.rst (76a04c7) |
| routed setup slack, func | not negative at SS, TT, FF | +3.9, +122.6, +186.3 ps: met (-42.6 ps at SS before the ECO stage); worst input-port path +8.2 ps, read +8.4 ps by the ECO stage | `signoff` slack, run AA (ed4da5a), runs/signoff.csv; `make eco-port-check` |
| routed hold slack, both modes | not negative at SS, TT, FF | +13.6, +8.5, +3.7 ps in both modes: met | `signoff` slack, run AA (ed4da5a), runs/signoff.csv |
| slew | Liberty's 320 ps | no pin over at any corner; worst 316.2 ps at SS, 279.2 at TT, 276.5 at FF: met | `signoff` electrical, run AA |
| clocks at the port registers | within 47 ps of the mean arrival | worst 19.1 ps at SS, 16.5 at TT, 15.4 at FF: met | `signoff` clocks, run AA |
| clock skew and insertion, func | 50 ps skew at SS (plan, Clocking) | routed: sinks 430.3 to 485.3 ps at SS (spread 55.0 ps) in the ECO stage's reading; sign-off's clock_skew figure 68.0 ps: not met. After the tree 166.2 ps at SS. The project's clock report on the finished block had not ended | ECO stage log and `signoff` clocks, run AA; `flow/clock_report.tcl` at 4_cts, run AA |
| clock-pin slew at TT | 60 ps | worst 39.0 ps: met | `signoff` clocks, run AA |
| global route overflow | none | none | run AA |
| detailed route | no router violation, at least 8 GB under the machine's 48 | 0 after 7 passes in 94 min on 10 threads, peak 41.0 GB; the ECO stage needs no route (Vt swaps) | router, run AA, runs/route-aa.rst |
| DRC | no marker beyond a stock block's | pass (98,810 markers in 15 rules that stock blocks break too, not judged) | `signoff` drc, run AA |
| LVS, equivalence, RTL match | pass | LVS and equivalence pass; RTL match not read: the check's Yosys process was stopped by this project's session (error, not a finding), and its rerun had not ended | `signoff` lvs, equiv and rtl, run AA; runs/route-aa.rst |
| power, workload run | reported | 102.4 mW at TT (35.7 mW in the macros, 15.5 mW in the clock) | `signoff` power, run AA |
| IR drop, fed at the bump pads | at most 2.4% | VDD 1.90%, VSS 1.77%: met | `signoff` ir, run AA |
| IR drop at 1.25 times peak load, fed at the bump pads | at most 3% per rail | run T (RTL of d593cbf): VDD 1.88%, VSS 1.81% at 113.4 mW; not yet read on run AA | `make ir-peak`, run T, runs/ir-peak.rst (macros at 2 mW and typical-only views: estimates) |
| memory BIST on the netlist | every macro passes; a planted fault is reported | run T (RTL of d593cbf): all ten pass, a stuck cell in macro 7 fails that macro alone; not yet read on run AA | `make bist-netlist`, run T |
| hand-off views | LEF pins as placed; timing model within 3 ps of the block's port timing | run T (RTL of d593cbf): pass, 605 LEF pins in order, models within 1.7 ps (`runs/views-corners.rst`); not yet made of run AA | `make views views-check`, run T |
| gate-level runs | pass from random starts | pass, synthesized and final netlists, 12 runs each from four starts | `signoff` gatesim, run AA |
| scan chains | 8 chains shift | run T (RTL of d593cbf): pass; not yet read on run AA | `scripts/scan_shift.sh`, run T |
| four-state reset | no unknown control output | run T (RTL of d593cbf): pass; not yet read on run AA | `scripts/reset_xcheck.sh`, run T |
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
- The ECO stage repairs only by Vt swaps (`FLOW_ECO=swap`, the default). Any repair with new cells needs a
  detailed route, and on this block the router, in a session of its own or in the repair's session, assigns
  tracks to every net and loads the whole routed wiring into its first pass: on run P it was stopped at 35.5 GiB
  after 37 minutes, a trial with 7-GCell workers reached 20 GiB in 4 minutes, and a trial with 33 buffers on the
  long nets reached 28.1 GB in its first pass before the kernel stopped it while the sign-off run shared the
  machine (`runs/eco-p.rst`, `runs/eco-swap.rst`). Since 7135089 the global-route stage buffers
  wires longer than 100 um before the router (`flow/pre_grt.tcl`), and run AA, routed with it, passes `electrical` at every corner (worst 316.2 ps at SS against 320).
- The ECO session's extraction rewrites every net's wire; a database written after it lost the router's patch
  shapes in the DEF and GDS (run T's first GDS, caught by `signoff` lvs). The Vt-swap stage therefore makes its
  swaps on the routed database in a session of its own (eae6b4c). The repair session of `FLOW_ECO=1` still
  writes its database after extracting; that path has never routed.
- The RTL comparison (`signoff` rtl) failed on run S on 24 registers, all through four bits of the key
  expansion's constant register that synthesis folds to constants: bits 0 and 1 of each byte never change, since
  each step adds 28. They are listed under `[[retimed]]` in `signoff/dpe.toml` (3876a36), and a run of the check
  alone on run S's database then passed every item; 732 of 66,418 compare points rest on random cycles, as the
  check notes. The RTL keeps them as registers.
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
  neighbour (`runs/tree-skew-p.rst`). Run S's tree (run R's, reused; the Vt-swap ECO keeps out of it) reads
  122.7 ps routed at SS, with every port register within 21.8 ps and no clock pin over 28.8 ps of slew at TT, so
  `signoff` clocks passes; at global route its early end was four leaf buffers that `flow/clock_slew.tcl` split
  for slew, and its late end the tag memory's clock (67.6 ps without them, `runs/route-s.rst`). Since e528269 the global-route stage trims the tree's
  leaves towards the median arrival with global-route parasitics (`flow/clock_trim.tcl`): on run T's global route
  the sinks' spread fell from 132.1 to 57.5 ps in a trial, and in the stage of runs U3 and U5 from 132.4 to 57.9 ps;
  on run U5's finished global-route database it reads 69.8 ps, since the tag memory's clock pin went from 469.5 to
  487.1 ps in the stage's later steps (`runs/route-u.rst`). Run AA's routed tree, trimmed there and by the ECO stage, reads a sinks' spread of 55.0 ps at SS in the ECO
  stage and 68.0 ps as sign-off's clock_skew figure, still over the 50 ps budget.
- The ECO stage's port reading was checked against sign-off on one block only (run AA): +8.4 against +8.2 ps.
  The same reading with the session set-up of 04ef135, before the mend, gave +5.7 ps on that finished block,
  2.5 ps off and within the 5 ps margin, so `make eco-port-check` did not fail before the mend on a real block;
  it fails on run Z's figures kept as a test case (`make eco-port-check-selftest`). With both repair corners in
  one session, the picked reference register sat within 0.22 ps of each corner's mean in run AA.
- At the end of run AA's global-route stage hold read -8.3 ps, after +10.0 ps at the end of its hold repair; the
  paths were not read there. Routed and extracted, the worst was -0.8 ps on one endpoint, which the ECO stage
  took to +3.7 ps.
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
- Survivor 101 in the current draw, 99 in run T's (the J0 block of an aborted request popped with its zero tag beat, and that of a normal one left to
  the discard step) is not equivalent. `make formal-staging` finds the staging unit alone popping an empty
  keystream FIFO with it, and the unchanged unit never doing so to depth 24. In the whole block, port traces of
  the new leave-run sweep around a lone request's output (+test=abort) showed only the next request leaving one
  edge earlier, with the same data, order and records. The specification bounds no latency there, so a bench run
  written from it cannot catch this mutant. It stays a listed survivor.
- The bench's model closes a stream after a cancelled or aborted last-of-stream request, as the interface
  specification (Stream checks) and the RTL do. Directed cases in the streams run hold the block to this. In them
  another interface opens the stream after the owner's cancelled last-of-stream request, also before its cancel
  beat arrives, and after an aborted one. The random part of the run now cancels last-of-stream requests too, and
  some of its requests are both cancelled and aborted. On seed 1 it draws 7 cancelled last-of-stream requests, 4
  of whose streams another interface opens next, and 4 requests both cancelled and aborted. All 4 end with status
  8, so the random part has not yet seen status 9 on such a request.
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
- A mutant that keeps the stream scrub from ever holding back a lookup (the seven-cycle wait in
  `rtl/dpe_counter.sv`) survives. The check `key_generation_wrap_busy` of the streams run floods the stream checks
  with empty requests during 256 key loads, and it fails on a copy of the counter unit without the 60-command hold
  and on one that scrubs only while its pipeline is empty. It cannot reach the hold-back: the staging unit sets up a
  request in three cycles, so lookups come at most every third edge (one flood record every 3.000 edges in both
  builds) and leave the memory port free in two cycles of six. The hold-back stays as a guard that no input reaches
  (reasoning from that rate, not a proof). The mutant run on the RTL of 7c4a1c8 with the bench of 980ad0c (28 of
  30 caught, 19 of 20 in control; survivors 10, 15 and 101) did not draw it.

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
| `tests/cases/` | known-answer cases written by `model/gen_cases.py`, bad inputs for the floorplan check, and the global-route close's trial |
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
| `make ci` | the test command that CI runs (`.ci/run` calls it): the model tests, the two mutant proofs, `signoff run` of lock, design, bench, coverage and mutants, the bench on the 32-stage build, the global-route close's self-test, and beside them the flow through global placement with its checks and `signoff run --early` on the placed database; 53 min 15 s for ec21fc9 on a clean clone (CI=true, empty HOME), beside the own IR-peak check and a global route (54 min 31 s for 2972ca7, 41 min 33 s for 68a7c4a beside a detailed route), over the 20 minutes it aims at: the flow's synthesis (813 s) and global placement (1,516 s) in that run set its length |
| `make formal` | the mutant proofs by k-induction: survivor 10 against the ring slave, which must pass with the minimum core reset and fail without it and on a faulty edit, and survivor 15 against the record FIFO, which must pass in functional mode and fail in scan mode, with the head compared while empty and on a faulty edit |
| `make formal-staging` | a bounded search that tells survivor 101 (99 in run T's draw) apart in the staging unit, and shows the unchanged unit never popping an empty keystream FIFO (outside CI, 8 to 30 minutes) |
| `make signoff` | the whole level from a clean checkout: the flow to GDS, then the project's own checks (clock report, scan shift, four-state reset, memory BIST on the netlist, hand-off views and their checks) and `signoff run` of every check; an own check that fails does not stop the sign-off run, and either failing fails the target (several hours on 8 threads) |
| `make views` | the hand-off views of the final database in `build/views/`: GDS, LEF abstract, netlists with and without physical cells, SPEF, the SDC of each mode, and a Liberty model per corner and mode; `make views-check` holds the LEF's pins to `flow/pins.tcl` and each corner's model of each mode to the block's own port timing at that corner and mode |
| `make bist-netlist` | memory BIST of all ten macros over the ring on the final netlist, then the same run with one stuck cell, which must fail on that macro alone |
| `make grt-close-selftest` | the close of the incremental global route (`flow/grt_close.tcl`) on the kit's gcd design with cut routing capacity: an overflow of one track on an edge and at most 16 in all must go on to the detailed router, a larger one to a full route, and each close must leave routes to estimate parasitics from (in CI, under a minute) |
| `make own-checks-selftest` | the netlist checks on the faults they plant, each of which must fail, and the ECO's footprint comparison, which must refuse other sizes and functions |
| `make bench` | lock, design and bench through `signoff` |
| `make bench-stages32` | every bench run on a 32-stage build of the block (a copy of `rtl/dpe.sv` with `STAGES` = 32 in `build/`), with `+stages=32` |
| `make derate-check` | derives the memories' corner derates from the kit's Liberty (`scripts/macro_derate.py`), holds both modes' constraints to them, and must fail on a file with other factors (in CI) |
| `make ci-flow` | synthesis, floorplan, power grid, scan and global placement, with the constraint, memory, supply and floorplan checks |
| `make flow-place-timing` | setup repair from the global placement, slew repair, legalization and a second setup pass, with the timing of both modes |
| `make flow-eco` | the ECO stage on the routed database, by `FLOW_ECO`: `swap` (the default) first trims the clk tree's skew by flavor swaps of its leaf buffers (`flow/clock_vt_trim.tcl`), then swaps the drivers of pins over the slew limit and every cell on paths under 5 ps at SS to SL, keeps the clock tree out, puts back swaps on hold paths under 2 ps, then slows by one flavor step a data-path cell with 25 ps of setup to spare on each hold path still under 2 ps, and makes the swaps on the routed database in a second session (`flow/eco_swap.tcl`, `flow/eco_swap_apply.tcl`); `1` repairs with new cells and routes them (`flow/eco.tcl`, `flow/eco_route.tcl`), which has not fitted the machine on this block (`runs/eco-p.rst`); `0` passes the routed database on unchanged |
| `make flow-final` | clock tree (from the repaired placement), global and detailed routing, fill, the ECO stage, final report and GDS |
| `make flow-clock-report` | skew, insertion delay, port-register window, clock-pin slew at TT and hold buffers at SS, TT and FF in both modes, failing on a miss of the plan's Clocking budgets |
| `make model` | the Murphi models (outside CI, about 4 minutes on 4 threads) |
| `make cases` | regenerate `tests/cases/` from the reference model |
| `scripts/count_cells.sh` | the cell count at both pipeline sizes |
| `scripts/count_units.sh` | cells, flops, buffers and area of each unit, synthesized as the flow does with the units kept apart (about 8 minutes); `--flat` gives the flat total |

`build/` holds every result. Each flow stage keeps a hash of its inputs and is redone only when their content
changes. Flow runs repeat exactly at a fixed thread count (`FLOW_THREADS`, 8 by default; the detailed router
uses `FLOW_ROUTE_THREADS`, 10 by default, since its memory grows with its threads).
