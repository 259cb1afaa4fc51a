# Dachstein-ARE

Dachstein-ARE is the allreduce and barrier engine of one tile of a 64-tile
training die. It sums FP32 gradient lines over all 64 tiles by recursive
doubling in six rounds, takes one 544-bit flit per link per cycle on two
credit-based router links, and runs header-only barriers over the same
rounds. It is built in ASAP7 for 937.5 MHz as a top (`are_top`) with one
sequencer partition and four slice partitions, and is released as revisions
A0 and B0 from one netlist.

![placed A0 top](runs/place/are_top-a0.png)

![routed A0 slice, M4 to M6](runs/route/are_slice-a0.png)

![routed A0 sequencer, M4 to M6](runs/route/are_sequencer-a0.png)

The specification is in `doc/spec.rst`, the ports and registers in
`doc/interface.rst`, the floorplan in `doc/floorplan.rst`, the constraints in
`doc/constraints.rst`, the protocol models in `doc/protocol_model.rst` and
the review of the plan in `doc/design_review.rst`.

## Status

The RTL is frozen at commit 254057b (*Dachstein-ARE specification*, RTL
freeze). The block is in its second routing pass (`runs/route/second_pass.rst`):
the floorplan was reworked after the first pass and reviewed again
(`doc/design_review.rst`, F1 to F7), and the slice and the sequencer of A0
are routed, streamed to GDS and have complete `signoff run` reports in both
modes. Nothing is signed off: no level has a passing run, and every failing
check stands in `signoff/pending` with its figure.

Closed so far:

- the bench's twelve runs pass on the RTL and on the partitions' final
  netlists (gate-level simulation); coverage is 100% of lines at every level
  and at least 97% of branches (`runs/bench/coverage.rst`); the mutant check
  catches 28 of 30 in the slice;
- the slice (`runs/signoff/are_slice-a0.rst`) and the sequencer
  (`runs/signoff/are_sequencer-a0.rst`) pass gate-level simulation,
  equivalence, the RTL and netlist checks, crossings, structure, placement,
  macros, grid, power, corners, parasitics and the three constraint checks;
  the sequencer also passes clocks (slew 18.6 ps, port registers within
  15.9 ps of the mean) and its drop (0.24%);
- the scan shift simulation passes every chain of the slice and the
  sequencer on their final netlists and catches a planted broken chain
  (`tests/scan/README.rst`);
- the own target checks pass at placement for SLVT (5.2% of the engine),
  the partitions' starting utilization, the channels (11.61 um) and the M7
  reservation (1,111 of 3,333 tracks);
- B0 is placed at every level (slice 55.4%, sequencer 58.4%, channels
  9.18 um, 1,000 of 3,000 M7 tracks reserved), and its west and north pins
  are identical to A0's in position and order.

Open:

- the top of A0 is not routed: its first detailed route stopped in pin
  access on three partition pins off its M4 tracks; with the partitions
  raised 0.012 um onto them (commit 44f8acf) pin access passes, but the
  router then stopped (DRT-0255) on 21 nets at the partitions' west edges,
  mostly on M6 pins that stand half a pitch off the top's tracks. Its global
  route overflows by 19,988 at the channel mouths east of the strip, where
  the lane buses leave it, and reads -2,567.8 ps on lane nets that detour
  around them. There is no GDS or sign-off run of the top and no flat
  timing on final netlists;
- the top's tree holds its port registers within 53 ps of the mean (1 of
  2,430 over) but at 850 to 1,020 ps of latency, so 5% OCV costs 80 to
  100 ps of hold at the link inputs (-84.1 ps left after repair with the
  shorter trunk of commit 197f748), and the accept-or-hold path misses by
  155 to 275 ps at the top;
- the slice misses setup by 316.9 ps and hold by 102.7 ps, and its routing
  (807 markers), clock slew (308.9 ps at TT), port skew (91.4 ps) and drop
  (0.83% against 0.6%) are open; the congested middle around the early
  buffer's register files is the common cause;
- the sequencer misses setup by 256.1 ps on its header inputs and has 2,238
  router markers; its flag table spread up to 150 um from the header pins
  without a fence, and the flow now fences the table alone (commit
  9f547aa, -113.3 ps against -259.1 ps on the global route in a trial),
  which the routed sequencer of this pass does not have;
- no repair runs on the routed databases yet;
- the engine has 149,581 placed cells, 10.8% over the specification's
  corrected 135,000;
- two deadlocks of the end-to-end credit protocol found by the protocol
  model (`doc/design_review.rst`, M1 and M3); `make model` fails on them.

## Targets and results

Figures come from the sign-off runs of the slice and the sequencer of A0 on
the flow of commit 80d2569 and the netlists of commit 254057b
(`runs/signoff/`), from the top's stage logs of the same flow
(`runs/route/second_pass.rst`), and from `make check-targets STAGE=place`.
Timing is at SS 0.63 V 100 C for setup and FF for hold, with 5% OCV and
32 ps of setup uncertainty.

| target | specification | measured | state |
|---|---|---|---|
| core clock | 937.5 MHz (1.0667 ns) | slice -316.9 ps, sequencer -256.1 ps (sign-off); top -275.2 ps after its tree | open |
| hold | met at every corner | slice -102.7 ps, sequencer -5.7 ps (sign-off); top -102.6 ps after its tree | open |
| accept-or-hold path | one cycle | top -155.1 ps placed, -275.2 ps after the tree; sequencer -256.1 ps routed | open |
| port registers | within 53 ps of the mean clock arrival | sequencer 15.9 ps; slice 91.4 ps; top 1 of 2,430 over after the tree | open |
| throughput | 1 flit per link per cycle | 1.0 (bench run `workload`) | met at RTL |
| latency, no contention | at most 10 cycles | 7 (bench run `latency`) | met at RTL |
| SLVT share | at most 32% of cells | slice 10.8%, sequencer 8.3% routed; 5.2% of the engine placed | met |
| starting utilization | slice 50%, sequencer 56% | 50.4%, 56.3% | met |
| B0 utilization | slice at most 56%, sequencer at most 62% | 55.4%, 58.4% placed | met at placement |
| channels | at most 12 um | 11.61 um (A0), 9.18 um (B0) | met |
| M7 reservation | a third of the tracks | 1,111 of 3,333 (A0), 1,000 of 3,000 (B0), no shape of the top on them | met at placement |
| west and north pins of B0 | identical to A0 | identical in position and order (floorplan check of the top, `pins_a0_b0`) | met |
| cells | about 121,000 placed, 24 macros | 149,581 placed A0, 148,643 B0, 24 macros | open: +23.6% |
| routing | no overflow, DRC clean | slice 807 router markers, sequencer 2,238; top global route overflow 19,988 | open |
| static IR drop | 3% per rail (2.4% top, 0.6% each partition) | slice 0.83% VDD, sequencer 0.24% | open |
| clock slew | at most 60 ps at TT | slice 308.9 ps, sequencer 18.6 ps | open |
| coverage | 90% of lines and branches | 100% lines; branches 98.0% top, 97.3% sequencer, 100% slice | met |
| sign-off at every level, A0 and B0 | SIGNOFF PASS | slice and sequencer of A0: SIGNOFF OPEN, complete runs; top: no routed database | open |

## Building

The project needs the installed sign-off command `signoff`, OpenROAD, Yosys
(with `read_slang`), Verilator, Icarus Verilog and KLayout, with the ASAP7
kit in `$PDK_ROOT/asap7` and its flow platform in `$FLOW_HOME/platforms/asap7`.
The protocol models need the Debian package `rumur`. Every result is rebuilt
into `build/` from committed files, and a stage is redone only when the
content of one of its inputs changes (`mk/content.mk`).

| command | what it does |
|---|---|
| `make ci` | the test command: bench through sign-off (lock, design, bench, mutants, coverage), synthesis of every level, placement of the slice, early sign-off of every level, floorplan check |
| `make signoff` | every level of A0 to GDS, `signoff run` on the slice, the sequencer and then the top, the own target checks, flat timing, the scan shift simulation, and B0 placed and checked |
| `make synth` | synthesis of every level into `build/<level>/synth.v` |
| `make place REVISION=a0` | floorplan, power grid and placement of every level (`b0` for B0) |
| `make final-slice` | one level through the clock tree, routing and fill (`final-sequencer`, `final-top`; `gds-slice` and so on for the GDS) |
| `make check-targets STAGE=place` | the own target checks on one stage of every level; `check-targets-faults` plants the bad inputs |
| `make scan-sim STAGE=place` | the scan shift simulation; `scan-sim-fault` the planted broken chain |
| `make flat-timing FLAT_STAGE=place` | flat timing of the whole engine, each mode and corner alone |
| `make model` | the protocol models (outside CI) |
| `make xprop` | the four-state check of the control outputs after reset |

CI runs `.ci/run`, which installs what it needs and calls `make ci`.
