# Dachstein-ARE

Dachstein-ARE is the allreduce and barrier engine of one tile of a 64-tile
training die. It sums FP32 gradient lines over all 64 tiles by recursive
doubling in six rounds, takes one 544-bit flit per link per cycle on two
credit-based router links, and runs header-only barriers over the same
rounds. It is built in ASAP7 for 937.5 MHz as a top (`are_top`) with one
sequencer partition and four slice partitions, and is released as revisions
A0 and B0 from one netlist.

![routed A0 top, M7 and outlines](runs/route/are_top-a0.png)

![routed A0 slice, M4 to M6](runs/route/are_slice-a0.png)

![routed A0 sequencer, M4 to M6](runs/route/are_sequencer-a0.png)

The specification is in `doc/spec.rst`, the ports and registers in
`doc/interface.rst`, the floorplan in `doc/floorplan.rst`, the constraints in
`doc/constraints.rst`, the protocol models in `doc/protocol_model.rst` and
the review of the plan in `doc/design_review.rst`.

## Status

The RTL is frozen at commit 254057b (*Dachstein-ARE specification*, RTL
freeze). Every level of A0 is routed, streamed to GDS and has a complete
`signoff run` report in both modes, each SIGNOFF OPEN; flat timing has run on the final
netlists of all three levels (`runs/route/third_pass.rst`). Nothing is
signed off: no level has a passing run, and every failing check stands in
`signoff/pending` with its figure.

Closed so far:

- the bench's twelve runs pass on the RTL and on the final netlists of every
  level (gate-level simulation); coverage is 100% of lines at every level
  and at least 97% of branches (`runs/bench/coverage.rst`); the mutant draws
  catch 28 of 30 at the top, 30 of 30 in the slice and 29 of 30 in the
  sequencer, and every survivor is proved or argued equivalent
  (`runs/bench/mutants.rst`);
- the top passes gate-level simulation, equivalence, the RTL and netlist
  checks, structure, crossings, placement, grid, power, corners, parasitics, clocks
  (its port registers within 53 ps of the mean, clock slew under 60 ps at
  TT) and the three constraint checks; the slice and the sequencer pass the
  same checks apart from the slice's clocks, and the sequencer its drop
  (0.21%) as well (`runs/signoff/`);
- the top's global route has no overflow: FastRoute took each partition's
  M6 obstruction as blocking M7 above it, so the top now blocks M6 itself
  (`runs/route/third_pass.rst`);
- the scan shift simulation passes every chain of every level on the final
  netlists, the top with both partitions linked, and catches a planted
  broken chain (`tests/scan/README.rst`);
- the own target checks pass on the final databases for SLVT (9.4% of the
  engine), the partitions' starting utilization, the channels (11.51 to
  11.71 um) and the M7 reservation (no shape of the top on the 1,111
  reserved tracks);
- B0 is placed at every level (slice 55.4%, sequencer 58.4%, channels
  9.08 to 9.28 um, 1,000 of 3,000 M7 tracks reserved, placed again with the flow of commit f245e8b), and its west and north pins
  are identical to A0's in position and order.

Open:

- setup at SS: the slice misses by 316.9 ps (inside its adders, behind a
  line register that drives 40.9 fF), the sequencer by 172.9 ps (its tag
  table, with the flag table fenced), the top by 150.1 ps on the
  accept-or-hold return to the link credit registers; flat timing reads
  -316.9 ps, -89.2 ps on the accept-or-hold path and -243.5 ps from the
  sequencer's `drain_entry` to the slices' register files;
- hold: the slice -102.7 ps, the sequencer -2.4 ps, the top -34.2 ps at FF,
  and flat timing -102.7 ps; no repair has run on any routed database;
- routing: 807 router markers in the slice, 2,846 in the sequencer and 492
  in the top (982 in the router's own count), where 453 are M6 pins of the
  partitions against the top's own M6 obstruction; LVS shorts 76, 93 and 7; deck markers 60, 190 and 68 (the top in 154 of its 770 windows);
- the top's static drop is 7.64% on VDD against its 2.4%, with about
  4 W/mm2 drawn over M8 and M9 straps fed at bumps 40 um apart, and the
  slice's own is 0.83% against 0.6%;
- the lane wires cross the slices on M7 mostly over their west half, not
  over the rows' width;
- the slice's clock slew (308.9 ps at TT) and port skew (91.4 ps), and
  Liberty's slew limit at every level;
- the engine has 175,281 cells at the final stage, 29.8% over the
  specification's corrected 135,000;
- `make signoff` has not yet been run end to end from a clean checkout;
  the results above were built stage by stage with the same rules, and the
  routed top of A0 predates the placement change of commit f245e8b;
- two deadlocks of the end-to-end credit protocol found by the protocol
  model (`doc/design_review.rst`, M1 and M3); `make model` fails on them.

## Targets and results

Figures come from the sign-off runs of A0 (`runs/signoff/`): the slice on
the flow of commit 80d2569, the sequencer and the top on the flow of
commit 1b96294, all on the netlists of commit 254057b; from flat timing and
`make check-targets STAGE=final` on the same databases
(`runs/route/third_pass.rst`). Timing is at SS 0.63 V 100 C for setup and
FF for hold, with 5% OCV and 32 ps of setup uncertainty.

| target | specification | measured | state |
|---|---|---|---|
| core clock | 937.5 MHz (1.0667 ns) | slice -316.9 ps, sequencer -172.9 ps, top -150.1 ps (sign-off); flat -316.9 ps | open |
| hold | met at every corner | slice -102.7 ps, sequencer -2.4 ps, top -34.2 ps (sign-off); flat -102.7 ps | open |
| accept-or-hold path | one cycle | flat -89.2 ps; top sign-off -150.1 ps on the partitions' views | open |
| port registers | within 53 ps of the mean clock arrival | top and sequencer met (sign-off clocks); slice 91.4 ps | open |
| throughput | 1 flit per link per cycle | 1.0 (bench run `workload`) | met at RTL |
| latency, no contention | at most 10 cycles | 7 (bench run `latency`) | met at RTL |
| SLVT share | at most 32% of cells | 9.4% of the engine, 10.8% slice, 7.7% sequencer, 0.8% top (final) | met |
| starting utilization | slice 50%, sequencer 56% | 50.4%, 56.3% | met |
| B0 utilization | slice at most 56%, sequencer at most 62% | 55.4%, 58.4% placed | met at placement |
| channels | at most 12 um | 11.51 to 11.71 um (A0 final), 9.08 to 9.28 um (B0 placed) | met |
| M7 reservation | a third of the tracks | 1,111 of 3,333 (A0), 1,000 of 3,000 (B0); no shape of the routed top on them | met |
| west and north pins of B0 | identical to A0 | identical in position and order (floorplan check of the top, `pins_a0_b0`) | met |
| cells | about 121,000 placed, 24 macros | 175,281 at the final stage of A0, 24 macros | open: +44.9% |
| routing | no overflow, DRC clean | global route: top 0, slice 2,455, sequencer 580; router markers 982, 807, 2,846 | open |
| static IR drop | 3% per rail (2.4% top, 0.6% each partition) | top 7.64%, slice 0.83%, sequencer 0.21% (VDD) | open |
| clock slew | at most 60 ps at TT | top and sequencer met; slice 308.9 ps | open |
| coverage | 90% of lines and branches | 100% lines; branches 98.0% top, 97.3% sequencer, 100% slice | met |
| sign-off at every level, A0 and B0 | SIGNOFF PASS | A0: slice and sequencer SIGNOFF OPEN, top SIGNOFF OPEN (`runs/signoff/are_top-a0.rst`); B0 placed only | open |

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
| `make signoff` | every level of A0 to GDS, `signoff run` on the slice, the sequencer and then the top (each redone only when its inputs change), the own target and drop checks, flat timing, the scan shift simulation, and B0 placed and checked; it fails unless every run says SIGNOFF PASS |
| `make synth` | synthesis of every level into `build/<level>/synth.v` |
| `make place REVISION=a0` | floorplan, power grid and placement of every level (`b0` for B0); the top of A0 is built on the routed partitions' views, so for A0 it routes the partitions first |
| `make final-slice` | one level through the clock tree, routing, the engineering changes under `eco/<level>/` if it has any, and fill (`final-sequencer`, `final-top`; `gds-slice` and so on for the GDS) |
| `make check-targets STAGE=place` | the own target checks on one stage of every level; `check-targets-faults` plants the bad inputs |
| `make check-ir` | the own drop check of the top and the slice, with each hard block's current drawn along its power pins; `check-ir-fault` gives the blocks four times their power |
| `make scan-sim STAGE=place` | the scan shift simulation; `scan-sim-fault` the planted broken chain |
| `make flat-timing FLAT_STAGE=place` | flat timing of the whole engine, each mode and corner alone |
| `make model` | the protocol models (outside CI) |
| `make xprop` | the four-state check of the control outputs after reset |

CI runs `.ci/run`, which installs what it needs and calls `make ci`.
