# Balustrade-GQR

Balustrade-GQR is a system-MMU guest queue router for ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C). Device messages arrive
on two 128-bit ingress ports, are looked up in a stream-table cache and a context-descriptor cache (with a 32-entry
stage-2 cache that translates descriptor addresses), and are written by an AXI4 write master into 64 guest queues
in memory. A miss tracker fetches missing descriptors over a 256-bit fill port while hits of other guests go on,
and keeps strict order within each queue. Software programs the block over a register port on its own 200 MHz
clock. The block has twelve SRAMs and full scan in 16 chains on four staggered shift clocks.

![Final layout by unit](runs/layout.png)

The picture shows the final layout without wires: standard cells coloured by the unit they belong to, the twelve
memories outlined with their wrapper names, and the pin groups on their edges. `make picture` draws it from the final
DEF with `scripts/layout_picture.py`.

## Status

The block is **signed off**. `make signoff THREADS=12` on a clean checkout of commit `07d716d`, with an empty build
folder, built the layout from the RTL and gave `SIGNOFF PASS` for `gqr` in a whole run with the functional workload
and in a whole run with the shift workload (28 checks passed in each, none pending). The scan shift simulation
through every chain, the four-state reset check and the target script passed on that layout. This is the release
run of the run record [runs/signoff.rst](runs/signoff.rst), "Release run of commit 07d716d"; `runs/signoff.csv` is
its functional run's record and `runs/signoff_shift.csv` its shift run's. A run with `--release` on the same build
then gave `SIGNOFF PASS` too (29 checks, the record check among them). The earlier runs are in the same record
and in [runs/routed_flow.rst](runs/routed_flow.rst).

## Targets and results

Figures are from the release run of commit `07d716d`: the RTL of commit `b9d7a8e` and the final layout that the flow
of commit `c89b9ba` builds from it, on a clean checkout with an empty build folder. Sign-off figures come from that
run's two whole sign-off runs, "own" figures from the project's scripts in the same run (`make targets`,
`make scan-sim`). Bench figures are the sign-off command's bench and goals checks. The memories have typical views
only, so slack, power and drop through them are estimates.

| Target | Limit | Result | Run |
|---|---|---|---|
| Hit throughput, both ports | at least 1.0 message a cycle | 1.0 | bench `+test=workload` |
| Hit latency, acceptance to write address | at most 12 cycles | 11 | bench `+test=workload` |
| Cells | 80,815 planned (specification, "Cells and flops"), at most 96,000 synthesized (the specification's limit) | 80,815 synthesized (80,612 without buffers and ties); 98,532 placed without fill | sign-off size check; `make targets` |
| Die area | at most 40,869 um2 (locked goal) | 40,868 um2, die 231.444 x 176.58 um | sign-off goals |
| Utilization, aspect | 56%, at most 1.4:1 | 55.6% with macros, die 1.31:1 | `make targets` |
| Setup, func | met at SS with 5% OCV | +35.3 ps at SS, +163.6 ps at TT, +224.4 ps at FF | sign-off slack, both whole runs |
| Setup, shift and capture | met at SS | shift +1,556.9 / +1,848.0 / +1,994.3 ps, capture +4,414.0 / +4,582.7 / +4,675.1 ps at SS / TT / FF | sign-off slack, both whole runs |
| Hold, every mode | met at SS, TT and FF | +20.4 ps at SS, +16.0 ps at TT, +7.8 ps at FF in each of func, shift and capture | sign-off slack, both whole runs |
| SLVT share | at most 35% of instances | 4.0% | `make targets` |
| Hold buffers, both modes | under 8% of cell area | 2.25% (1.18% func, 1.07% shift) | `make targets` |
| Static IR drop, functional workload | 2.4% per rail at the measured power | VDD 0.77% (5.40 mV), VSS 0.75% (5.25 mV) at 44.6 mW | sign-off whole run, functional workload |
| Static IR drop, shift workload | 2.4% per rail at the measured power | VDD 0.13% (0.90 mV), VSS 0.13% (0.94 mV) at 13.6 mW | sign-off whole run, shift workload |
| Chains | 16, lengths within 2% | 16 of 1,250 and 1,251 flops, 4 lockup latches | `make targets`, `make scan-sim` |
| Shift groups | 20% to 30% of the flops each | 23.6%, 25.4%, 26.4%, 24.6% | `make targets` |
| Clock skew at the registers, per group | no limit set (50 ps reported) | 22.9 to 36.3 ps at SS, 15.5 to 26.6 ps at FF | `make targets` |
| Clock insertion, per group | no limit set | 326 to 328 ps mean at SS, 191 to 197 ps at FF | `make targets` |
| Coverage | 90% of lines and branches | 100% lines, 99.57% branches | sign-off coverage |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 20 of 20; the survivor proved equivalent (`make mutant-proof`) | sign-off mutants |
| Memory BIST on the final netlist | passes | passes with every bench run | sign-off gatesim |
| Hand-off views | load in the router and the timer, port budgets within a few ps | 49 of 49 checks; models within 0.99 ps at SS | `make handoff-check` on the same layout, built from `c89b9ba` (run record "Hand-off views of the final layout") |

## Release 1.0

Release 1.0 is the RTL of commit `b9d7a8e` with the layout that the flow of commit `c89b9ba` builds from it. It is
signed off by the release run of commit `07d716d` (see Status). It contains:

- the RTL of every unit, frozen at `b9d7a8e`, with the self-checking testbench, the reference model and the two
  order models;
- the constraints of the `func`, `shift` and `capture` modes;
- the flow from synthesis to the GDS, which builds the same DEF and netlist byte for byte on every run;
- the hand-off views that `make handoff` writes (GDS, LEF, Liberty at SS, FF and TT, netlists, SPEF, an SDC for each
  mode, the chain description) and their read-back (`make handoff-check`);
- the integration notes in [doc/integration.rst](doc/integration.rst), with the IR maps of both workloads.

The outline is a die of 231.444 x 176.58 um (40,868 um2) with the core 2.16 um inside it on every side. The modes
are `func` at 1.0 GHz and `shift` and `capture` at 100 MHz, each timed at SS (0.63 V, 100 C), TT and FF, with static
IR drop in the functional and the shift workloads.

Before taking the block, a user should know:

- The memories have typical views only. Every path through a memory, the memory power and the drop that includes
  it are estimates (the integration notes, "Memory views and estimates").
- The hand-off GDS differs from another build of the same database in its date stamps only (run record "Hand-off
  views of the final layout").
- A fill response with an id of `MISS_ENTRIES` or more is outside the protocol; the block then acts on the slot of
  the id's low bits (the integration notes, "Known limits").

## What is closed and what is open

Closed: the specification and interface, the review table, the two order models (`make model`), the RTL of every
unit at full size, the self-checking testbench with coverage and mutants in CI, the reference model, the constraints
of the three modes, the flow from synthesis to the GDS, the hand-off views with their read-back, the integration notes
and the IR maps. The rtl check, open before, passes since the fetch slots read every per-slot array through an
in-range index (run record "RTL check of the fetch slots"). The planned size is now the synthesized count, with the
miss tracker's structures given (specification, "Cells and flops"). The three surviving mutants are answered by two
new bench checks and one equivalence proof (run record "Coverage and mutants"). The layout picture shows the units,
and the specification's section "Floorplan against the data flow" gives what placement costs the worst paths. CI
passes (run record "The whole CI run": 9 min 35 s on a fresh clone of `52c8558`).

Open: nothing is listed in `signoff/pending`.

Not run in the release run: the hand-off views and their read-back (`make handoff`, `make handoff-check`), which are
not part of `make signoff`. They passed 49 of 49 on the same layout built from `c89b9ba` in an earlier session.

## Using it

The tools are the sign-off command `signoff`, which the project needs and which alone decides sign-off,
OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, KLayout for the layout picture, and the synthesis,
layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst).

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off of lock, design, bench, mutants and coverage, the reference model's tests, the four-state reset check, and the flow through placement with its floorplan, scan, equivalence and early constraint checks |
| `make` | The flow from synthesis to the GDS into `build/` |
| `make signoff` | The flow, a whole sign-off run with the functional workload and then one with the shift workload (each `--record`), the scan shift simulation, the reset check, the target script and the IR maps (outside CI; 2 h 3 min at 12 threads in the release run) |
| `make handoff` | The views for chip integration in `build/handoff/`: GDS, LEF, Liberty at SS, FF and TT, netlists with and without physical cells, SPEF, the SDC of each mode, the chain description and notes |
| `make handoff-check` | Reads every hand-off view back in the router and the timer, compares the models' port timing with the final database, and shifts every chain as the description gives it |
| `make final-timing` | Setup and hold of each mode at both corners on the final database |
| `make scan-sim` | Shift simulation through every chain of the final netlist |
| `make targets` | The figures that the sign-off command does not measure |
| `make picture` | The layout picture above |
| `make mutant-proof` | The equivalence proof of the one surviving mutant (outside CI) |
| `make model` | The two Murphi models of the order rules and their fault variants (outside CI) |

Documents: [doc/specification.rst](doc/specification.rst), [doc/interface.rst](doc/interface.rst),
[doc/integration.rst](doc/integration.rst), [doc/design_review.rst](doc/design_review.rst), and the run records in
[runs/](runs/index.rst).
