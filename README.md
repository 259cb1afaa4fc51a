# Dachstein-ARE

Dachstein-ARE is the allreduce and barrier engine of one tile of a 64-tile
training die. It sums FP32 gradient lines over all 64 tiles by recursive
doubling in six rounds, takes one 544-bit flit per link per cycle on two
credit-based router links, and runs header-only barriers over the same
rounds. It is built in ASAP7 for 937.5 MHz as a top (`are_top`) with one
sequencer partition and four slice partitions, and is released as revisions
A0 and B0 from one netlist.

![placed A0 top](runs/place/are_top-a0.png)

The specification is in `doc/spec.rst`, the ports and registers in
`doc/interface.rst`, the floorplan in `doc/floorplan.rst`, the constraints in
`doc/constraints.rst`, the protocol models in `doc/protocol_model.rst` and
the review of the plan in `doc/design_review.rst`.

## Status

The block is at its trial netlist: the whole RTL at full size, the
testbench, the protocol models, the constraints of every level and mode, and
placement of every level in A0 and B0. Nothing is routed yet, so nothing is
signed off: `signoff` has passed only its lock, design, bench and mutant
checks at the top and its early checks (constraints and taps) at every
level. Every other check stands in `signoff/pending` with its reason.

Closed so far:

- the bench's twelve runs pass on the RTL, and the mutant check catches 27
  of 30 mutants and 18 of 20 in control logic (`runs/bench/mutants.rst`);
- the four-state check finds no unknown control output after reset;
- `LINES` is set to 128 from the first cell count (`doc/spec.rst`, Size);
- the slice meets timing at placement in A0 and B0, and B0 keeps the west
  and north pins of A0 at the same positions in the same order.

Open:

- two deadlocks of the end-to-end credit protocol found by the protocol
  model (`doc/design_review.rst`, M1 and M3); `make model` fails on them;
- the sequencer in B0 (-86 ps, the drain-candidate pick) and the top's scan
  input ports (-90 ps) miss the placed timing goal of -53 ps (see the table
  and `runs/place/setup_repair.rst`);
- the engine has about 135,000 cells against the planned 121,000, and the
  specification's planned size is corrected to it;
- clock trees, routing, GDS, power and drop analysis, hold, scan shift
  simulation, coverage and the hand-off views are not built yet.

## Targets and results

Figures come from commit 025c722 (placement: `runs/place/setup_repair.rst`,
`runs/place/runs.rst`), commit 613a525 (bench and mutants:
`runs/bench/mutants.rst`) and the current netlists (`runs/synth/cells.rst`).
Placed timing is at SS 0.63 V 100 C with 5% OCV, 32 ps of setup uncertainty,
full scan, ideal clocks and placement parasitics; no clock tree, routing or
extraction stands behind it yet.

| target | specification | measured | state |
|---|---|---|---|
| core clock | 937.5 MHz (1.0667 ns) | placed WNS A0 / B0: slice +20.6 / +21.8 ps, sequencer -53.2 / -86.2 ps, top -90.5 / -77.3 ps (scan ports; own registers +25.0 / -6.8 ps) | open: sequencer B0 and the top's scan ports over the placement goal of -53 ps |
| accept-or-hold path (flat, top register to sequencer to top register) | one cycle | +26.5 ps A0, +49.2 ps B0 at placement | met at placement |
| uncertainty, port budgets (links 427 / 480 ps, AXI 1.07 ns, barrier 587 ps) | as limited | in the SDC of every level and mode; early sign-off (sdc, constrained, exceptions) passes at every level | met in the constraints |
| throughput | 1 flit per link per cycle | 1.0 (bench run `workload`) | met at RTL |
| latency, no contention | at most 10 cycles | 7 (bench run `latency`) | met at RTL |
| SLVT share | at most 32% of cells | 7.5% of the engine A0, 5.8% B0; at most 15.2% in one level | met at placement |
| starting utilization | slice 50%, sequencer 56% | 50.4%, 56.2% at floorplan (A0, scan flops counted) | met |
| B0 utilization | slice at most 56%, sequencer at most 62% | 54.9%, 59.2% placed | met at placement |
| channels | at most 12 um | 8.1 to 11.6 um | met |
| west and north pins of B0 | identical to A0 | identical in position and order (floorplan check) | met |
| cells | about 121,000 placed, 24 macros | 134,732 synthesized without buffers and ties (143,624 with), 24 macros | 11% over the plan, recorded in the specification (Size) |
| static IR drop | 3% per rail (2.4% top, 0.6% each partition) | not analysed | open |
| sign-off at every level, A0 and B0 | SIGNOFF PASS | lock, design, bench, mutants pass at the top; early checks pass at every level; the rest not run | open |

## Building

The project needs the installed sign-off command `signoff`, OpenROAD, Yosys
(with `read_slang`), Verilator, Icarus Verilog and KLayout, with the ASAP7
kit in `$PDK_ROOT/asap7` and its flow platform in `$FLOW_HOME/platforms/asap7`.
The protocol models need the Debian package `rumur`. Every result is rebuilt
into `build/` from committed files.

| command | what it does |
|---|---|
| `make ci` | the test command: bench through sign-off (lock, design, bench), synthesis of every level, placement of the slice, early sign-off of every level, floorplan check |
| `make synth` | synthesis of every level into `build/<level>/synth.v` |
| `make place REVISION=a0` | floorplan, power grid and placement of every level (`b0` for B0) |
| `make model` | the protocol models (outside CI) |
| `make xprop` | the four-state check of the control outputs after reset |

CI runs `.ci/run`, which installs what it needs and calls `make ci`. In a
clean clone it takes about 27 minutes on this machine (`runs/place/ci_run.rst`).
