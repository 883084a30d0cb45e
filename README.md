# DPE: tenant DMA partition engine

The DPE encrypts and authenticates assigned-device DMA payload with SM4-GCM for up to 64 trusted device
interfaces of a confidential-computing SmartNIC. It admits descriptors against each interface's security state,
key binding, token bucket and tag quota, runs a 16-stage SM4 keystream pipeline and a digit-serial GHASH, and
returns each request's credits once its tag has left the block. The block is flat, in ASAP7, at 943 ps
(1.06 GHz) at SS, with 10 SRAM macros.

![Placed block](runs/place.png)

The block is not signed off. It has been taken through global placement, where every CI check of the flow
passes; detailed placement after repair does not legalize yet, and clock tree, routing and the whole sign-off
run are the next work. The misses below are listed in `signoff/pending`.

## Targets and results

| target | limit | measured | source |
|---|---|---|---|
| payload rate, workload run | at least 50 Gb/s | 45.43 Gb/s on seed 1, 45.30 to 48.84 over six seeds: not met | bench `workload` at 0478a51, runs/workload-rate.rst |
| cells | about 50,000 (locked ceiling 100,000) | 105,529 after generic synthesis (fb464bd), 140,426 after global placement (57c7e18) | runs/synth-count.rst, runs/place-first.rst |
| setup slack at SS, placed | no worse than -47 ps before the tree | not measured after repair: detailed placement does not pass yet (bank channels, then tap and row-edge cells); -4,844.6 ps at global placement before repair | runs/place-first.rst (57c7e18, 0478a51, 20ab681) |
| outline | about 2:1 at 53% starting utilization | 342.8 x 176.8 um die, 331.99 x 165.78 um core, 53.0% | runs/place-first.rst (57c7e18) |
| SLVT share | at most 35% of cells | 0.6% at global placement | runs/place-first.rst (57c7e18) |
| quota check and update in one cycle | back-to-back admission | asserted in the bench | bench `quota` |
| credit usable within 4 cycles | 4 cycles | 1 cycle after the tag leaves (3 for a request without output) | bench `quota`, `doc/plan.rst` |
| setup and hold at SS and FF, IR drop, DRC, LVS | sign-off | not run yet | |

The figures name the commit and the run that made them; runs/runs.rst has the table of runs. Everything
signoff has not run yet (timing with parasitics, power, IR drop, DRC, LVS, equivalence, crossings, gate-level
simulation, coverage) is open. The bench, lock and design checks pass; the mutant score is below its bar and
stands in `signoff/pending` with the payload goal.

## Documents

- `doc/plan.rst`: the plan, with data flow, main sizes, clocking, resets, floorplan and power.
- `doc/interface.rst`: everything visible at the ports and registers, enough to verify from.
- `doc/design_review.rst`: the review of the plan, with the fix and test of each finding.
- `runs/`: the table of runs and a record of each run that decided something.

## Repository

| path | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `dpe.sv` is the top |
| `tb/` | the self-checking testbench and the simulation models of the four macro kinds |
| `model/` | Python reference model, case generator and its tests; Murphi models in `model/murphi/` |
| `tests/cases/` | known-answer cases written by `model/gen_cases.py`, and bad inputs for the floorplan check |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/`, `flow.mk` | the physical-design flow over OpenROAD-flow-scripts |
| `scripts/` | the project's own checks and helpers |
| `signoff/` | sign-off configuration, the locked limits and the pending list |

## Tools

The project needs the installed `signoff` command, which is its sign-off, and Verilator, Yosys with `read_slang`,
OpenROAD with OpenROAD-flow-scripts and its ASAP7 platform, KLayout, and Python 3 with `pytest`. `make model`
also needs the Debian package `rumur`. `.ci/run` installs `pytest` when it is missing.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command that CI runs (`.ci/run` calls it): the model tests, `signoff run` of lock, design, bench and mutants, the flow through global placement with its checks, and `signoff run --early` on the placed database |
| `make bench` | lock, design and bench through `signoff` |
| `make ci-flow` | synthesis, floorplan, power grid, scan and global placement, with the constraint, memory, supply and floorplan checks |
| `make flow-resize` | placement repair and detailed placement after `ci-flow` |
| `make model` | the Murphi models (outside CI, about 4 minutes on 4 threads) |
| `make cases` | regenerate `tests/cases/` from the reference model |
| `scripts/count_cells.sh` | the cell count at both pipeline sizes |

`build/` holds every result. Each flow stage keeps a hash of its inputs and is redone only when their content
changes.
