# Balustrade-GQR

Balustrade-GQR is a system-MMU guest queue router for ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C). Device messages arrive
on two 128-bit ingress ports, are looked up in a stream-table cache and a context-descriptor cache (with a 32-entry
stage-2 cache that translates descriptor addresses), and are written by an AXI4 write master into 64 guest queues
in memory. A miss tracker fetches missing descriptors over a 256-bit fill port while hits of other guests go on,
and keeps strict order within each queue. Software programs the block over a register port on its own 200 MHz
clock. The block has twelve SRAMs and full scan in 16 chains on four staggered shift clocks.

![Routed layout](runs/layout.png)

The picture is the routed block on its final outline, with the supply mesh and the metals above M3 left out: the
tall memories stand on the south edge, the staging and queue-state memories in a column at the east, the stage-2
memory in the north band.

## Targets and results

Figures are from the RTL of commit `f9507ad` and the layout that the flow of commit `7e88acb` builds, as
recorded in [runs/signoff.rst](runs/signoff.rst) and [runs/routed_flow.rst](runs/routed_flow.rst). Sign-off figures
come from the sign-off command, "own" figures from the project's scripts (`make targets`, `make final-timing`).
The block is not signed off: the whole sign-off run on the final layout ended in `SIGNOFF FAIL`, with the rtl check
open and four constraint checks not judged (see below). The memories have typical views only, so slack, power and
IR drop through them are estimates.

| Target | Limit | Result | Run |
|---|---|---|---|
| Hit throughput, both ports | at least 1.0 message a cycle | 1.0 | bench `+test=workload` |
| Hit latency, acceptance to write address | at most 12 cycles | 11 | bench `+test=workload` |
| Cells | 80,815 planned (specification, "Cells and flops"), at most 96,000 synthesized (the specification's limit) | 81,511 synthesized at RTL freeze, 80,815 with the fetch slots' in-range slot index; 101,391 routed without fill, decap and taps | sign-off size check; `make targets`; `scripts/synth_counts.py` |
| Utilization, aspect | 56%, at most 1.4:1 | 56.3% routed, die 1.31:1 | `make targets` |
| Setup, func | met at SS with 5% OCV | +32.4 ps at SS, +164.7 ps at TT, +228.6 ps at FF | sign-off |
| Setup, shift and capture | met at SS | +1,576.5 ps and +4,435.6 ps at SS | sign-off |
| Hold, every mode | met at SS and FF | worst +9.9 ps at FF, +28.3 ps at SS | sign-off |
| SLVT share | at most 35% of instances | 7.7% | `make targets` |
| Hold buffers, both modes | under 8% of cell area | 2.76% (1.29% func, 1.47% shift) | `make targets` |
| Static IR drop, functional workload | 2.4% per rail at the measured power | VDD 0.76%, VSS 0.74% at 46.0 mW | sign-off |
| Static IR drop, shift workload | 2.4% per rail at the measured power | VDD 0.15%, VSS 0.14% at 14.4 mW | sign-off, `-D workload=shift` |
| Chains | 16, lengths within 2% | 16 of 1,250 and 1,251 flops, 4 lockup latches | `make targets`, `make scan-sim` |
| Shift groups | 20% to 30% of the flops each | 23.6%, 25.4%, 26.4%, 24.6% | `make targets` |
| Clock skew at the registers, per group | no limit set (50 ps reported) | 34.4 to 39.7 ps at SS, 19.6 to 22.3 ps at FF | `make targets` |
| Clock insertion, per group | no limit set | 312 to 319 ps mean at SS (func), 193 to 198 ps at FF | `make targets` |
| Memory clock pins ahead of their registers | about 60 ps | 56 to 58 ps at SS | `make targets` |
| Coverage | 90% of lines and branches | 100% lines, 99.6% branches | sign-off coverage |
| Mutants | 85% of 30, 70% of 20 in control | 27 of 30, 20 of 20 | sign-off mutants |
| Memory BIST on the final netlist | passes | passes with every bench run | sign-off gatesim |

## RTL freeze

The RTL is frozen at the RTL of commit `f9507ad`, and the outline with it: die 231.444 x 176.58 um, core 227.124 x
172.26 um, 56.3% utilization on the routed block. A later change to either needs a reason from a report, a review
finding or a failing test.

## What is closed and what is open

Closed: the specification and interface, the review table, the two order models (`make model`), the RTL of every
unit at full size, the self-checking testbench with coverage in CI, the reference model, the constraints of the
three modes, and the flow from synthesis to the GDS: scan stitching, floorplan, power grid, clock trees, routing,
the ECO stage and the final netlist, DEF, parasitics and GDS. CI passes in about 18 minutes (runs/ci_run.rst). On
the final layout the sign-off command passes 23 checks, among them slack in every mode and corner, electrical, DRC,
LVS, routing, equivalence, crossings, gatesim (the memory test on the final netlist included), coverage, mutants,
and power and IR drop in both workloads. The scan shift simulation through every chain of the final netlist, the
four-state reset check and the target script (41 figures) pass. IR maps of both workloads are in `runs/ir_*.png`.

Open, each listed in `signoff/pending` with its figure:

- The clocks, sdc, constrained and exceptions checks were not judged on the final layout: the command's audit of
  the shift constraints at the slow corner ran past its 60-minute time-out. The configuration now gives the
  command three times the time, but those four checks have not been run again. On the placed design the early
  run passed sdc, constrained and exceptions.
- The sign-off command's rtl check finds 1,812 registers of the fetch slots whose next state differs from the RTL
  as it reads the RTL, and leaves 247 in the miss tracker undecided. The equivalence check of the same command, the
  project's own equivalence proof of the placed netlist against the RTL, and every bench run on the final netlist
  pass. The cause is not found, so the block is not signed off.
- Three mutants still survive, each argued in runs/bench_coverage.rst to be unobservable at the ports. The bars are
  met.

## Using it

The tools are the sign-off command `signoff`, which the project needs and which alone decides sign-off,
OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, and the synthesis, layout, simulation and
equivalence tools named in [tools/README.rst](tools/README.rst).

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off of lock, design, bench, mutants and coverage, the reference model's tests, the four-state reset check, and the flow through placement with its floorplan, scan, equivalence and early constraint checks |
| `make` | The flow from synthesis to the GDS into `build/` |
| `make signoff` | The flow, the sign-off command with the functional workload and again for power and IR with the shift workload, the scan shift simulation, the reset check, the target script and the IR maps (outside CI) |
| `make handoff` | GDS, netlist, DEF, SPEF, LEF, Liberty at both corners, the SDC of each mode and the chain description in `build/handoff/` |
| `make final-timing` | Setup and hold of each mode at both corners on the final database |
| `make scan-sim` | Shift simulation through every chain of the final netlist |
| `make targets` | The figures that the sign-off command does not measure |
| `make model` | The two Murphi models of the order rules and their fault variants (outside CI) |

Documents: [doc/specification.rst](doc/specification.rst), [doc/interface.rst](doc/interface.rst),
[doc/integration.rst](doc/integration.rst), [doc/design_review.rst](doc/design_review.rst), and the run records in
[runs/](runs/index.rst).
