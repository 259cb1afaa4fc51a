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

Since the figures below, the rules of the end-to-end credits have changed
against the deadlocks M1 and M3 (commit f4905c6): a sum without a credit
stays in the bank and its line owes it, and a partial to a partner whose own
partial is parked here goes as a paired partial. The bench's twelve runs pass
on the changed RTL (three of them carry the new cases crossed_lines,
full_loads and paired), the four-state check passes, and `make model` passes
12 of its 13 runs, with messages_owed_rounds timing out at 300 s. A review of
the changed rules left five findings open (R1 to R5 in
`doc/design_review.rst`, R1 a possible read of an owed result before its
sum is written). The new cases have not yet been run against the frozen
rules, coverage and mutants have not been run on the changed RTL, and no
layout has been built from it: every layout figure below comes from the
netlists of commit 254057b.

The RTL is frozen at commit 254057b (*Dachstein-ARE specification*, RTL
freeze). `make -j3 signoff THREADS=8 SIGNOFF_JOBS=4` has run from a clean
checkout of commit 7c8b567 with an empty `build/` (fifth routing pass,
`runs/route/fifth_pass.rst`; 5 h 38 min, 23:05 to 04:44 UTC): every level of A0 was
synthesized, placed, routed and streamed to GDS, and has a complete
`signoff run` report in both modes; the own target and drop checks, the
scan shift simulation and B0's placement ran in the same make. Flat timing
started there before the top's sign-off had written its parasitics and
stopped without a verdict (fixed in commit 4f061f9); it was then run by
make in the same tree. Nothing is signed off: the slice and the sequencer
are SIGNOFF OPEN (the slice after its routing, deck and LVS rows were
removed, since nothing failed under them), and the top is SIGNOFF FAIL on a
new miss of 0.6 ps in its port skew and on rows under which nothing failed
any more. Repeated on the same layout with its rows brought up to date but
the deck's, the top's run passed 23 checks and failed on that row alone,
which was then removed; every failing check now stands in
`signoff/pending` with its figure, but no top run has been made with the
final list.

Closed so far:

- the bench's twelve runs pass on the RTL and on the final netlists of every
  level (gate-level simulation); coverage is 100% of lines at every level
  and at least 97% of branches (`runs/bench/coverage.rst`); the mutant draws
  catch 28 of 30 at the top, 30 of 30 in the slice and 29 of 30 in the
  sequencer, and every survivor is proved or argued equivalent
  (`runs/bench/mutants.rst`);
- no global route overflows: the slice 0 (was 17), the sequencer 0 (was
  10) and the top 0, with the repaired placement routed in a session of its
  own (commit 7c8b567);
- the slice routes clean: 0 router markers, 0 shorts and 0 opens in
  sign-off's count, and its deck and LVS pass; it passes 23 checks (was
  20) and is open only on drop, slack, clocks, electrical and the record;
- the sequencer passes 21 checks, among them clocks and its drop (0.19%),
  and its hold is met at every corner; the top passes gate-level
  simulation, equivalence, the RTL and netlist checks, structure,
  crossings, placement, macros, grid, power, corners, parasitics, LVS (no
  short, was 1), the deck (nothing in its 154 windows, was 2 markers) and
  the three constraint checks (`runs/signoff/`);
- router markers fell to 411 in the sequencer (was 1,959) and 4 at the top
  (was 15), all four M6 spacing markers at the partitions' pins; the
  sequencer's deck markers to 11 (was 54) and its shorts to 50 (was 76);
- the top's drop: sign-off's analysis draws a hard block's whole current at
  one node of each of its pins and reads 7.63% there; the project's own
  check, with the partitions' current along their pins and sign-off's own
  loads, reads 1.39% on VDD and 1.81% on VSS (limit 2.4%) and stands in
  (`tests/ir/README.rst`);
- the scan shift simulation passes every chain of every level on the final
  netlists, the top with both partitions linked (18,345 scan flops), and
  catches a planted broken chain (`tests/scan/README.rst`);
- the own target checks pass on the final databases for SLVT (12.4% of the
  engine), the partitions' starting utilization (50.4%, 56.3%), the
  channels (11.51 to 11.71 um) and the M7 reservation (no shape of the top
  on the 1,111 reserved tracks);
- B0 is placed at every level in the same make (slice 55.0%, sequencer
  58.3%, channels 9.08 to 9.28 um, 1,000 of 3,000 M7 tracks reserved);
  every floorplan and own target check passes (147,573 cells placed), and
  its west and north pins are identical to A0's in position and order.

Open:

- setup at SS: the slice misses by 377.9 ps, inside the adder of lane 2 of
  pipe 1, whose cells stand on both sides of the high-half register files;
  the sequencer by 229.3 ps from the header input `rx1_hdr[13]` and 185.1
  ps to `rx1_hold`; the top by 230.4 ps on the header into the sequencer;
  flat timing reads -377.9 ps, -166.5 ps on the accept-or-hold path and
  -291.9 ps at the sequencer's boundary on `rx1_hdr`;
- hold: the slice -63.8 ps at FF and the top -33.7 ps in shift at SS; no
  repair has run on any routed database;
- the sequencer's detailed route ends with 411 markers (78 shorts) after
  eleven iterations, where the deck finds 11 markers and LVS 50 shorts;
  the top's 4 M6 spacing markers lie between its wires at the partitions'
  pins and the partitions' own M6 obstruction;
- the slice's drop is 0.83% in sign-off's analysis (limit 0.6%), and the
  own check, with the register files' current along their pins, reads
  0.69% on VDD at a clock buffer beside the high-half register files;
- the slice's clock slew (183.9 ps at TT at 195 pins) and port skew
  (83.1 ps), and the top's port skew at SS (53.9 ps, limit 53.3, at 6 of
  2,189 port registers); Liberty's slew limit at every level, and ports
  without a buffer (slice 2, sequencer 80, top 11 scan outputs);
- the lane wires cross the slices on M7 mostly over their west half, not
  over the rows' width;
- the engine has 173,246 cells at the final stage, 28.3% over the
  specification's corrected 135,000;
- the deadlock fix (M1 and M3) is in the RTL but not closed: the model run
  messages_owed_rounds times out, the review's findings R1 to R5 are open,
  and the changed RTL has no layout yet.

## Targets and results

Figures come from the clean-checkout run of `make -j3 signoff` on commit
7c8b567 (`runs/route/fifth_pass.rst`): the sign-off runs of A0
(`runs/signoff/`; the slice's and the top's repeated on the same layouts
with their pending rows brought up to date), flat timing, the own target
and drop checks on the final databases, and B0's placement, all on the
netlists of commit 254057b. Timing is at SS 0.63 V 100 C for setup and FF
for hold, with 5% OCV and 32 ps of setup uncertainty.

| target | specification | measured | state |
|---|---|---|---|
| core clock | 937.5 MHz (1.0667 ns) | slice -377.9 ps, sequencer -229.3 ps, top -230.4 ps (sign-off); flat -377.9 ps | open |
| hold | met at every corner | slice -63.8 ps at FF, sequencer met, top -33.7 ps in shift at SS and -14.9 ps at FF (sign-off); flat -87.7 ps at SS, -63.8 ps at FF | open |
| accept-or-hold path | one cycle | flat -166.5 ps; top sign-off -230.4 ps on the header into the sequencer (partitions' views) | open |
| port registers | within 53 ps of the mean clock arrival | sequencer met; top 53.9 ps at SS (6 of 2,189), slice 83.1 ps | open |
| throughput | 1 flit per link per cycle | 1.0 (bench run `workload`) | met at RTL |
| latency, no contention | at most 10 cycles | 7 (bench run `latency`) | met at RTL |
| SLVT share | at most 32% of cells | 12.4% of the engine, 14.9% slice, 7.0% sequencer, 1.0% top (final) | met |
| starting utilization | slice 50%, sequencer 56% | 50.4%, 56.3% | met |
| B0 utilization | slice at most 56%, sequencer at most 62% | 55.0%, 58.3% placed | met at placement |
| channels | at most 12 um | 11.51 to 11.71 um (A0 final), 9.08 to 9.28 um (B0 placed) | met |
| M7 reservation | a third of the tracks | 1,111 of 3,333 (A0), 1,000 of 3,000 (B0); no shape of the routed top on them | met |
| west and north pins of B0 | identical to A0 | identical in position and order (floorplan check of the top, `pins_a0_b0`) | met |
| cells | about 121,000 placed, 24 macros | 173,246 at the final stage of A0, 24 macros; 147,573 placed in B0 | open: +43.2% |
| routing | no overflow, DRC clean | global route 0 at every level; slice clean (0 markers, deck and LVS pass); sequencer 411 router markers, 11 deck, 50 shorts; top 4 M6 spacing markers, deck passes, no short | open |
| static IR drop | 3% per rail (2.4% top, 0.6% each partition) | top 7.63% in sign-off's model, 1.39 / 1.81% in the own check; slice 0.83% (sign-off), 0.69% in the own check; sequencer 0.19% | open |
| clock slew | at most 60 ps at TT | top and sequencer met; slice 183.9 ps | open |
| coverage | 90% of lines and branches | 100% lines; branches 98.0% top, 97.3% sequencer, 100% slice | met |
| sign-off at every level, A0 and B0 | SIGNOFF PASS | A0: slice and sequencer SIGNOFF OPEN, top SIGNOFF FAIL (clean-checkout run); B0 placed only | open |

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
