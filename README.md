# DPE: tenant DMA partition engine

The DPE encrypts and authenticates assigned-device DMA payload with SM4-GCM for up to 64 trusted device
interfaces of a confidential-computing SmartNIC. It admits descriptors against each interface's security state,
key binding, token bucket and tag quota, runs a 16-stage SM4 keystream pipeline with a digit-serial GHASH, and
returns each request's credits once its tag has left the block. The block is flat, in ASAP7, at 943 ps
(1.06 GHz) at SS, with 10 SRAM macros.

The block is not signed off. See the status below.

## Targets and results

| target | limit | measured | source |
|---|---|---|---|
| payload rate, workload run | at least 50 Gb/s | see runs/ | bench `workload` |
| cells | about 50,000 (locked ceiling 100,000) | 106,381 after first synthesis | runs/ |

## Documents

- `doc/plan.rst`: the plan, with data flow, main sizes, clocking, resets, floorplan and power.
- `doc/interface.rst`: everything visible at the ports and registers.
- `doc/design_review.rst`: the review of the plan, with the fix and test of each finding.
- `runs/`: the table of runs and a record of each run that decided something.

## Layout of the repository

| path | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `dpe.sv` is the top |
| `tb/` | the self-checking testbench and the simulation models of the four macro kinds |
| `model/` | Python reference model, case generator and its tests; Murphi models in `model/murphi/` |
| `tests/cases/` | known-answer cases written by `model/gen_cases.py` |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/`, `flow.mk` | the physical-design flow over OpenROAD-flow-scripts |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, the locked limits and the pending list |

## Tools

The project needs the installed `signoff` command (the project's sign-off), Verilator, Yosys with `read_slang`,
OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform, KLayout, Icarus Verilog, Python 3 with `pytest`, and
for `make model` the Debian package `rumur`.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command that CI runs: model tests, sign-off of lock, design, bench and mutants, the flow through global placement with its checks, and `signoff run --early` on the placed database |
| `make bench` | lock, design and bench through `signoff` |
| `make flow-place` | synthesis, floorplan, power grid, scan and global placement |
| `make model` | the Murphi models (outside CI) |
| `make cases` | regenerate `tests/cases/` from the reference model |

`build/` holds every result. Each flow stage keeps a hash of its inputs and is redone only when their content
changes.
