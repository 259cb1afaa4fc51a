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
freeze). Every level of A0 is routed and streamed to GDS, and has a
complete `signoff run` report in both modes on the fourth routing pass's
layout (`runs/route/fourth_pass.rst`): the partitions on the flow of commit
3f31c82, the top, built on the routed partitions' views, on the flow of
commit 8b8d252; each is SIGNOFF OPEN. Nothing is signed off: no level has a
passing run, and every failing check stands in `signoff/pending` with its
figure.

Closed so far:

- the bench's twelve runs pass on the RTL and on the final netlists of every
  level (gate-level simulation); coverage is 100% of lines at every level
  and at least 97% of branches (`runs/bench/coverage.rst`); the mutant draws
  catch 28 of 30 at the top, 30 of 30 in the slice and 29 of 30 in the
  sequencer, and every survivor is proved or argued equivalent
  (`runs/bench/mutants.rst`);
- the top passes gate-level simulation, equivalence, the RTL and netlist
  checks, structure, crossings, placement, macros (the partitions as their
  final abstracts give them), grid, power, corners, parasitics, clocks and
  the three constraint checks; the slice passes the same but clocks, the
  sequencer the same with its drop (0.19%), and its hold is met at every
  corner (`runs/signoff/`);
- the global route of the partitions no longer overflows but for single
  tracks: the slice 17 (was 2,455), with its register files sorted by bit
  half so that no bit crosses the slice's middle, and the sequencer 10
  (was 580), with the rows' write logic inside the flag table's fence; the
  top's has none;
- router markers fell to 117 in the slice (was 807), 1,959 in the
  sequencer (was 9,017 in the router's count) and 15 at the top (was
  492); deck markers to 2 in the slice, 54 in the sequencer and 2 at the
  top (were 60, 190 and 68), and the top's LVS shorts to 1 (was 7);
- the top's drop: sign-off's analysis draws a hard block's whole current at
  one node of each of its pins and reads 7.63% there; the project's own
  check, with the partitions' current along their pins and sign-off's own
  loads, reads 1.39% on VDD and 1.83% on VSS (limit 2.4%) and stands in
  (`tests/ir/README.rst`);
- the scan shift simulation passes every chain of every level on the final
  netlists, the top with both partitions linked, and catches a planted
  broken chain (`tests/scan/README.rst`);
- the own target checks pass on the final databases for SLVT (12.3% of the
  engine), the partitions' starting utilization (50.4%, 56.3%), the
  channels (11.51 to 11.71 um) and the M7 reservation (no shape of the top
  on the 1,111 reserved tracks);
- B0 is placed again at every level with this pass's flow (slice 55.0%,
  sequencer 58.3%, channels 9.08 to 9.28 um, 1,000 of 3,000 M7 tracks
  reserved, 25 input ports buffered at the top); every floorplan and own
  target check passes, and its west and north pins are identical to A0's in
  position and order.

Open:

- setup at SS: the slice misses by 502.1 ps, inside the adder of lane 2 of
  pipe 1, whose cells stand on both sides of the high-half register files
  (-316.9 ps in the third pass, behind a line register in the congested
  middle); the sequencer by 199.5 ps at the flag rows' clock-gate enables
  and 114.6 ps to `rx1_hold`; the top by 139.9 ps on the accept-or-hold
  return; flat timing reads -502.1 ps, -96.5 ps on the accept-or-hold path
  and -294.0 ps from the sequencer's `cmd1_line` to a slice's bank address;
- hold: the slice -78.8 ps and the top -54.6 ps at SS, flat timing -90.6
  ps; no repair has run on any routed database: a trial on the sequencer
  was stopped when its detailed route counted 616,492 markers half way
  through its first iteration;
- routing: router markers and LVS shorts at every level (slice 10 shorts,
  sequencer 76), from detailed routes stopped after four iterations; at the
  top, 10 of its 15 markers are wires at the partitions' west pins against
  the partitions' own M6 obstruction;
- the slice's drop is 0.66% on VDD against 0.6% at a clock buffer beside
  the high-half register files, in sign-off's analysis and the own check
  alike;
- the slice's clock slew (285.7 ps at TT at 193 pins) and port skew
  (86.1 ps), Liberty's slew limit at every level, and ports without a
  buffer (slice 2, sequencer 80, top 11 scan outputs);
- the lane wires cross the slices on M7 mostly over their west half, not
  over the rows' width;
- the engine has 174,160 cells at the final stage, 29.0% over the
  specification's corrected 135,000;
- `make signoff` has not yet been run end to end from a clean checkout;
  the results above were built stage by stage with the same rules;
- two deadlocks of the end-to-end credit protocol found by the protocol
  model (`doc/design_review.rst`, M1 and M3); `make model` fails on them.

## Targets and results

Figures come from the fourth pass's sign-off runs of A0 (`runs/signoff/`):
the slice and the sequencer on the flow of commit 3f31c82, the top on the
flow of commit 8b8d252, all on the netlists of commit 254057b; from flat
timing, `make check-targets STAGE=final` and the own drop check on the same
databases (`runs/route/fourth_pass.rst`); B0 from this pass's placement.
Timing is at SS 0.63 V 100 C for setup and FF for hold, with 5% OCV and
32 ps of setup uncertainty.

| target | specification | measured | state |
|---|---|---|---|
| core clock | 937.5 MHz (1.0667 ns) | slice -502.1 ps, sequencer -199.5 ps, top -139.9 ps (sign-off); flat -502.1 ps | open |
| hold | met at every corner | slice -78.8 ps at FF, sequencer met, top -54.6 ps at SS (sign-off); flat -90.6 ps | open |
| accept-or-hold path | one cycle | flat -96.5 ps; top sign-off -139.9 ps on the partitions' views | open |
| port registers | within 53 ps of the mean clock arrival | top and sequencer met (sign-off clocks); slice 86.1 ps | open |
| throughput | 1 flit per link per cycle | 1.0 (bench run `workload`) | met at RTL |
| latency, no contention | at most 10 cycles | 7 (bench run `latency`) | met at RTL |
| SLVT share | at most 32% of cells | 12.3% of the engine, 14.9% slice, 7.0% sequencer, 0.8% top (final) | met |
| starting utilization | slice 50%, sequencer 56% | 50.4%, 56.3% | met |
| B0 utilization | slice at most 56%, sequencer at most 62% | 55.0%, 58.3% placed | met at placement |
| channels | at most 12 um | 11.51 to 11.71 um (A0 final), 9.08 to 9.28 um (B0 placed) | met |
| M7 reservation | a third of the tracks | 1,111 of 3,333 (A0), 1,000 of 3,000 (B0); no shape of the routed top on them | met |
| west and north pins of B0 | identical to A0 | identical in position and order (floorplan check of the top, `pins_a0_b0`) | met |
| cells | about 121,000 placed, 24 macros | 174,160 at the final stage of A0, 24 macros; 147,613 placed in B0 | open: +43.9% |
| routing | no overflow, DRC clean | global route: slice 17, sequencer 10, top 0; router markers 117, 1,959, 15 (sign-off's count at the top) | open |
| static IR drop | 3% per rail (2.4% top, 0.6% each partition) | top 7.63% in sign-off's model, 1.39 / 1.83% in the own check; slice 0.66% at a clock buffer; sequencer 0.19% | open |
| clock slew | at most 60 ps at TT | top and sequencer met; slice 285.7 ps | open |
| coverage | 90% of lines and branches | 100% lines; branches 98.0% top, 97.3% sequencer, 100% slice | met |
| sign-off at every level, A0 and B0 | SIGNOFF PASS | A0: slice, sequencer and top SIGNOFF OPEN (fourth pass); B0 placed only | open |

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
| `make signoff` | every level of A0 to GDS, `signoff run` on the slice, the sequencer and then the top (each redone only when its inputs change), the own target and drop checks, flat timing, the scan shift simulation, and B0 placed and checked; it fails unless every run says SIGNOFF PASS. `make -j3 signoff` builds the two partitions side by side and runs the own checks and B0 beside the top's sign-off; each flow run takes `THREADS` (8) threads and each sign-off run `SIGNOFF_JOBS` jobs |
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
