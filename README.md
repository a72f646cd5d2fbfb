# Balustrade-GQR

Balustrade-GQR is a system-MMU guest queue router for ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C). Device messages arrive
on two 128-bit ingress ports, are looked up in a stream-table cache and a context-descriptor cache (with a 32-entry
stage-2 cache that translates descriptor addresses), and are written by an AXI4 write master into 64 guest queues
in memory. A miss tracker fetches missing descriptors over a 256-bit fill port while hits of other guests go on,
and keeps strict order within each queue. Software programs the block over a register port on its own 200 MHz
clock. The block has twelve SRAMs and full scan in 16 chains on four staggered shift clocks.

![Placed layout](runs/place.png)

The picture is the placed design of the run "Placement after the RTL timing fixes" (supply mesh left out): the tall
memories stand on the south edge, the queue-state and staging memories at the east, the stage-2 memory in the
north band.

## Targets and results

Figures are from the runs named, on the RTL of commit `f9507ad`. Nothing here is signed off: the layout has not been routed,
so the sign-off command has judged only the lock, design, bench, mutants and the early constraint checks.

| Target | Limit | Result | Run |
|---|---|---|---|
| Hit throughput, both ports | at least 1.0 message a cycle | 1.0 | bench `+test=workload` |
| Hit latency, acceptance to write address | at most 12 cycles | 11 | bench `+test=workload` |
| Cells | about 48,000 (locked ceiling 96,000) | 81,511 synthesized | runs/timing_fixes.rst |
| Utilization, aspect | 56% routed, at most 1.4:1 | 49.7% placed, 1.32 | runs/timing_fixes.rst |
| Setup, func at SS, placed | at least -50 ps at placement | -6.0 ps, ideal clocks | runs/timing_fixes.rst |
| Setup, shift and capture at SS, placed | met | +1,580.5 ps, +4,614.3 ps | runs/timing_fixes.rst |
| Hold, every mode, SS and FF | met | not routed | |
| SLVT share | at most 35% of instances | 5.1% synthesized | runs/timing_fixes.rst |
| Hold buffers, both modes | under 8% of cell area | not routed | |
| Static IR drop, functional, per rail | 2.4% at the measured power | 1.57% VDD, 1.47% VSS at placement, an estimate | runs/timing_fixes.rst |
| Static IR drop, shift, per rail | 2.4% at the measured power | not run | |
| Chains | 16, lengths within 2% | 16 of 1,250 and 1,251 flops | runs/timing_fixes.rst |
| Shift groups | 20% to 30% of flops each | 23.7%, 25.5%, 26.5%, 24.3% | runs/timing_fixes.rst |
| Mutants | 85% of 30, 70% of 20 in control | 27 of 30, 19 of 20 | sign-off mutants run on commit 5336957 |

## What is closed and what is open

Closed: the specification and interface, the review table, the two order models (`make model`), the RTL of every
unit at full size, the self-checking testbench and reference model, the constraints of the three modes, and the
flow through placement with scan stitching, its floorplan and scan checks, equivalence of the placed netlist with
the RTL, the four-state reset check and the scan shift simulation through every chain.

Open, each listed in `signoff/pending` with its figure:

- The cell count is 1.7 times the planned 48,000 with `MISS_ENTRIES` at 8, the smallest accepted value. The 128
  wait records of the miss tracker take most of it.
- One functional endpoint misses setup by 6 ps at placement, with ideal clocks, inside the margin that placement may leave but not yet met.
- Clock trees, routing, the GDS, sign-off of timing, power, IR drop, DRC and LVS, and the hand-off views are not
  built yet, so the block is not signed off.
- Four mutants still survive: the memory test's read flag reset, a read enable during a memory-test write, a
  test-mode bypass bit and one term of the register core's ready. The bars are met, but each wants a better test.
- CI takes about 51 minutes against its 20-minute aim, 41 of them in the early constraint check of the sign-off
  command at this size (runs/ci_run.rst).

## Using it

The tools are the sign-off command `signoff`, which the project needs and which alone decides sign-off,
OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, and the synthesis, layout, simulation and
equivalence tools named in [tools/README.rst](tools/README.rst).

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off of lock, design, bench and mutants, the reference model's tests, the four-state reset check, and the flow through placement with its floorplan, scan, equivalence and early constraint checks |
| `make` | Synthesis, floorplan, power grid, scan and placement into `build/` |
| `make model` | The two Murphi models of the order rules and their fault variants (outside CI) |
| `make scan-sim` | Shift simulation through every chain of the placed netlist |
| `make place-timing` | Setup and hold of each mode on the placed design |

Documents: [doc/specification.rst](doc/specification.rst), [doc/interface.rst](doc/interface.rst),
[doc/integration.rst](doc/integration.rst), [doc/design_review.rst](doc/design_review.rst), and the run records in
[runs/](runs/index.rst).
