# Dachstein-ARE

Dachstein-ARE is the allreduce and barrier engine of one tile of a 64-tile
training die. It sums FP32 gradient lines over all 64 tiles by recursive
doubling in six rounds, takes one 544-bit flit per link per cycle on two
credit-based router links, and runs header-only barriers over the same
rounds. It is built in ASAP7 for 937.5 MHz as a top (`are_top`) with one
sequencer partition and four slice partitions, and is released as revisions
A0 and B0 from one netlist.

![A0 engine, routed, cells by unit (clean-checkout run of commit 7c8b567)](runs/route/engine-a0.png)

The specification is in `doc/spec.rst`, the ports and registers in
`doc/interface.rst`, the floorplan in `doc/floorplan.rst`, the constraints in
`doc/constraints.rst`, the protocol models in `doc/protocol_model.rst`, the
design review in `doc/design_review.rst` and the notes for the tile's
integration in `doc/integration.rst`. Run records are under `runs/`.

## Status

Nothing is signed off, and release 1.0 has not been made. The last complete
`make signoff` (clean checkout of commit 7c8b567, netlists of commit 254057b)
routed and streamed every level of A0 and placed B0; the slice and the
sequencer were SIGNOFF OPEN and the top SIGNOFF FAIL (`runs/status.rst`,
`runs/route/fifth_pass.rst`). Since then the end-to-end credit rules have
been changed against the deadlocks M1 and M3 (owed lines and paired
partials), the review findings R1 to R5 of those rules have been fixed in
the specification and the RTL (the owed send is picked a cycle ahead, and a
flit that the router presents again within 4 cycles is held at most 6
times), and `make signoff` now builds both
revisions with their views.

Closed: the bench's twelve runs, coverage and the mutant bars; the global
route without overflow at every level; the slice's detailed route, deck and
LVS; the own checks of utilization, channels, SLVT share, M7 reservation and
B0's pins; the scan shift simulation; the four-state check.

Open: setup and hold at every level and in flat timing, the slice's clock
slew and port skew, Liberty's slew limit, the sequencer's router markers, the
top's M6 markers, the slice's drop (and the top's in sign-off's model, a
'tool:' row), the cell count, directed tests of the fixes of R1 to R5, B0's route and sign-off, and the hand-off views. Every open item
stands in `signoff/pending` with its figure.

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
| `make signoff` | both revisions side by side: every level to GDS, `signoff run` on the slice, the sequencer and then the top (each redone only when its inputs change), the own target, floorplan and drop checks, flat timing, the scan shift simulation and the hand-off views, then the pin check of B0 against A0 on the final databases; it fails unless every run says SIGNOFF PASS. Each flow run takes `THREADS` (8) threads and each sign-off run `SIGNOFF_JOBS` jobs |
| `make views REVISION=a0` | the hand-off views of one revision from its routed top into `build/views/<revision>/` (GDS, abstract, timing models, netlists, parasitics per corner, SDC, pin table) |
| `make synth` | synthesis of every level into `build/<level>/synth.v` |
| `make place REVISION=a0` | floorplan, power grid and placement of every level (`b0` for B0); the top is built on the routed partitions' views, so it routes the partitions first (`VIEW_STAGE=place` builds it on their placed views) |
| `make final-slice` | one level through the clock tree, routing, the engineering changes under `eco/<level>/` if it has any, and fill (`final-sequencer`, `final-top`; `gds-slice` and so on for the GDS) |
| `make check-targets STAGE=place` | the own target checks on one stage of every level; `check-targets-faults` plants the bad inputs |
| `make check-ir` | the own drop check of the top and the slice, with each hard block's current drawn along its power pins; `check-ir-fault` gives the blocks four times their power |
| `make scan-sim STAGE=place` | the scan shift simulation; `scan-sim-fault` the planted broken chain |
| `make flat-timing FLAT_STAGE=place` | flat timing of the whole engine, each mode and corner alone |
| `make model` | the protocol models (outside CI) |
| `make xprop` | the four-state check of the control outputs after reset |

CI runs `.ci/run`, which installs what it needs and calls `make ci`.
