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

The specification is in `doc/spec.rst`, the ports and registers in
`doc/interface.rst`, the floorplan in `doc/floorplan.rst`, the constraints in
`doc/constraints.rst`, the protocol models in `doc/protocol_model.rst` and
the review of the plan in `doc/design_review.rst`.

## Status

The block is in its first full pass through the physical flow, at the RTL of
commit 860cd45. The slice of A0 is routed, streamed to GDS and has a
complete `signoff run` in both modes (`runs/signoff/are_slice-a0.rst`); the
sequencer and the top are not routed. The flow now builds every level from placement through the
clock tree, the shift-mode hold repair, global and detailed route, fill, GDS
and the partitions' views (`doc/floorplan.rst`), and `make signoff` runs
every level and the project's own checks. Nothing is signed off: no level
has a passing `signoff` run, and every failing check stands in
`signoff/pending` with its reason.

Closed so far:

- the bench's twelve runs pass on the RTL; coverage is 100% of lines at every
  level and 98.0%, 97.3% and 100% of branches at the top, the sequencer and
  the slice (`runs/bench/coverage.rst`); the mutant check catches 27 of 30
  mutants (`runs/bench/mutants.rst`);
- the scan shift simulation (`make scan-sim`) shifts a pattern through all 21
  chains of the three levels of A0 at placement and catches a planted broken
  chain (`tests/scan/README.rst`);
- the project's own target checks (`make check-targets`) hold SLVT, the
  partitions' utilization, the channels, the M7 reservation and the cell
  count, each seen to fail on a planted bad database (`tests/targets/README.rst`);
- B0 is placed at every level, with the slice at 54.9% and the sequencer at
  59.1%, and its west and north pins are identical to A0's in position and
  order (floorplan check of every level passes);
- the slice's tree meets setup within 1 ps and hold at both corners after the
  clock stage;
- on the routed slice, gate-level simulation, equivalence, the RTL and
  netlist checks, crossings, structure, placement, macros, grid, power,
  corners, parasitics and the constraint checks pass.

Open, with the runs that showed them (`runs/route/clock_and_global_route.rst`):

- the sequencer needs more routing than its core holds: its global route
  demand is 111% of the derated tracks (overflow 326,417), and its detailed
  route was stopped at 10% of the first pass after about 50 minutes, so it
  has no routed database, GDS or sign-off run;
- the top's lane buses overflow the south band, the channel mouths and the
  west strip (global route overflow 47,069, 35,043 of it on M3 in the west
  strip); the floorplan needs channel-height bands at the north and south
  edges, and the top was not routed in detail;
- the top's tree spreads its port registers far beyond 53 ps of the mean
  arrival, and hold repair stops at its buffer count with -99 ps left on the
  link input registers;
- the partitions' scan ports have no port buffer: a slice's `scan_out` is
  driven by its last chain flop, which misses by 256 ps at the top's pins;
- the routed slice fails slack (-425.9 ps setup at SS, -118.8 ps hold),
  clocks (slew 269.6 ps at TT, port registers up to 135 ps from the mean),
  electrical (`scan_en` has no buffer tree), routing, DRC and LVS (644
  router markers left after three iterations, 60 shorts) and drop (1.86%
  against 0.6%); there is no repair after global route or on the routed
  database in this pass;
- the sequencer's drain-candidate pick misses by 134 ps at placement and
  28 ps after the tree;
- the engine has 149,183 placed cells against the planned 121,000 (and the
  specification's corrected 135,000);
- two deadlocks of the end-to-end credit protocol found by the protocol
  model (`doc/design_review.rst`, M1 and M3); `make model` fails on them;
- RTL freeze is not declared: the sequencer's routability and its drain pick
  call for RTL changes first.

## Targets and results

Figures come from the runs of commits 35c3798 to aaa5c44 (A0), a87596f (B0
placement) and the slice's sign-off run (`runs/signoff/are_slice-a0.rst`), recorded in `runs/route/clock_and_global_route.rst` and the table of runs `runs/runs.rst`, and from
commit d34badc for the bench and coverage. Timing is at SS 0.63 V 100 C for
setup and FF for hold, with 5% OCV and 32 ps of setup uncertainty.

| target | specification | measured | state |
|---|---|---|---|
| core clock | 937.5 MHz (1.0667 ns) | slice: placed +0 ps (20 ps margin), after the tree -1.0 ps, on global route -293 ps, routed and extracted -425.9 ps (sign-off); sequencer: placed -133.9 ps, after the tree -28.2 ps, on global route -198 ps; top: after the tree -347 ps (reset input) | open |
| hold | met at every corner | slice +6.5 ps after the tree, -126 ps on global route, -118.8 ps routed (sign-off); sequencer +10.1 ps; top -99.3 ps (link input registers) | open |
| accept-or-hold path | one cycle | +26.5 ps setup, +332 ps hold, flat at placement | met at placement |
| port registers | within 53 ps of the mean clock arrival | top: not met (hold misses of -99 ps at the link input registers) | open |
| throughput | 1 flit per link per cycle | 1.0 (bench run `workload`) | met at RTL |
| latency, no contention | at most 10 cycles | 7 (bench run `latency`) | met at RTL |
| SLVT share | at most 32% of cells | slice 6.3%, sequencer 19.7%, top 0.9% after the tree; 6.5% of the engine placed | met |
| starting utilization | slice 50%, sequencer 56% | 50.4%, 56.2% | met |
| B0 utilization | slice at most 56%, sequencer at most 62% | 54.9%, 59.1% placed | met at placement |
| channels | at most 12 um | 11.61 um (A0), 8.10 to 9.45 um (B0) | met |
| M7 reservation | a third of the tracks | 1,069 of 3,207 (A0), 962 of 2,886 (B0), no shape of the top on them | met at placement |
| west and north pins of B0 | identical to A0 | identical in position and order | met |
| cells | about 121,000 placed, 24 macros | 149,183 placed A0, 148,509 B0, 24 macros | open: +23% |
| routing | no overflow, DRC clean | global route overflow: slice 2,060, sequencer 326,417, top 47,069; slice routed in detail with three iterations of the router | open |
| static IR drop | 3% per rail (2.4% top, 0.6% each partition) | slice 1.86% VDD, 1.18% VSS at 67.8 mW (sign-off) | open |
| clock slew, port registers | at most 60 ps at TT; within 53 ps of the mean | slice 269.6 ps; up to 135 ps | open |
| coverage | 90% of lines and branches | 100% lines; branches 98.0% top, 97.3% sequencer, 100% slice | met |
| sign-off at every level, A0 and B0 | SIGNOFF PASS | slice A0: SIGNOFF FAIL, complete run; sequencer and top: no routed database | open |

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
