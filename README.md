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

Only the slice is signed off, in A0 and B0, each in a run of its own rather
than a whole `make signoff`, and release 1.0 has not been made. The last whole
`make signoff` (clean checkout of commit 7c8b567, netlists of commit 254057b)
routed and streamed every level of A0 and placed B0; the slice and the
sequencer were SIGNOFF OPEN and the top SIGNOFF FAIL (`runs/status.rst`,
`runs/route/fifth_pass.rst`).

Since then the end-to-end credit rules were changed against the deadlocks M1
and M3 (owed lines and paired partials), and four reviews of the changed
rules were worked through: R1 to R5, Q1 to Q6 and K1 to K10 are fixed in the
specification and the RTL, and H1 to H5 are fixed in the specification and
the interface against the RTL as it stands (`doc/design_review.rst`). The
bench checks the corrected conflict priority, HOLD_COUNT at an epoch change,
H5, K1 and K6, and all twelve runs pass on the current RTL; K2 to K5, K8 and
K10 have no directed test yet (`runs/bench/hold_and_credit_rules.rst`). The bench's deadlock cases
fail on the frozen RTL and pass on the current one. `make model` passes 19
of 20 runs; messages_owed_rounds does not finish in 300 s, and the pipeline
model carries the hold window and conflict runs but its sizes do not reach
the yield. `make signoff` now builds both revisions
with their views.

Closure runs on the current RTL, level by level (the slice's run e2 at
commit 2ee9871, the sequencer's run10 at af693c4, the top at 03a6191): the
slice of A0 is signed off alone. Its sign-off
run on the database of its closure run e2 says SIGNOFF PASS with 28 checks
passing (setup +20.2 ps, hold +6.0 ps, no pin over Liberty's slew, clock
slew 22.6 ps, port registers 41.4 ps, drop 0.586%, deck and LVS clean;
`runs/route/slice_closure.rst`, figures in `runs/signoff.csv`); B0's slice passes sign-off as
well (setup +12.3 ps, hold +8.3 ps). The slice's routed change stage still
stops once in the detailed router on a scan enable pin and retries in the
same session, whose marker count (222) is the failed attempt's carried over
(the router's own checker finds none of them); that stop is open. The sequencer is routed with 0
markers and a routed change stage, but misses setup by 64.4 ps at its final
stage (on the RTL before the last sequencer change; -69.2 ps with its
corrected routed change, `runs/route/sequencer_eco.rst`), and its decision path
reads about 0 ps at the global route against the +53 ps goal. The top is
built on the routed slice and the placed sequencer through its global route
(-64.9 ps on the sequencer's header inputs); its detailed route was stopped
three times for memory.

Open: setup at the sequencer, the top and in flat timing, the accept-or-hold
path, a top routed on routed partitions with its markers, drop and slew,
the cell count, the sequencer's outline goal, bench tests still wanted for
K2 to K5, K8 and K10, B0's slice utilization at its final stage (60.6%
against 56%), B0's sequencer and top, the hand-off views,
and a whole `make signoff`. Every open item stands in `signoff/pending`
with its figure.

## Targets and results

No whole `make signoff` has run since the fifth routing pass (clean checkout
of commit 7c8b567, netlists of commit 254057b). The column "latest" gives
each level's newest figure on the current RTL and flow from the closure runs
named in it, which were made level by level: the slice routed and signed off
alone (`runs/route/slice_closure.rst`, run e2), the sequencer routed with
its change stage (`runs/route/sequencer_closure.rst`, run10), and the top to
its global route on the routed slice and the placed sequencer
(`runs/route/top_closure.rst`). The column "fifth
pass" keeps the last whole run. Timing is at SS for setup and FF for hold,
with 5% OCV and 32 ps of setup uncertainty.

| target | specification | latest (A0) | fifth pass (A0) | state |
|---|---|---|---|---|
| core clock | 937.5 MHz (1.0667 ns) | slice +20.2 ps (sign-off, e2); sequencer -8.3 ps at the global route after the tree (run8), -64.4 ps at its final stage in sign-off (run10, `op_round_q[4]` to `u_tags.link_q[62]`), -69.2 ps at the final stage with the corrected routed change (`runs/route/sequencer_eco.rst`, not run in sign-off); top -64.9 ps at the global route on the routed slice and placed sequencer | slice -377.9, sequencer -229.3, top -230.4 ps; flat -377.9 ps | open |
| hold | met at every corner | slice +6.0 ps at FF (sign-off, e2); sequencer +9.8 ps, met in every mode and corner in sign-off (run10 final); top -3.2 ps func, +10.4 ps shift (global route) | slice -63.8, top -33.7 ps; flat -87.7 ps | open |
| accept-or-hold path | one cycle | sequencer's responses -1.6 and +6.6 ps at the global route (run8), against the +53 ps goal; `rx1_hold` -32.6 ps at run10's final stage | flat -166.5 ps | open |
| port registers | within 53.3 ps of the mean clock arrival | slice 41.4 ps (sign-off, e2); sequencer passes in sign-off (run10); top 32.0 / 31.9 / 29.7 ps (global route, placed views, last session) | top 53.9 ps, slice 83.1 ps | met in the slice and the sequencer; top on placed views only |
| clock slew | at most 60 ps at TT | slice 22.6 ps (sign-off, e2); sequencer 66.2 ps on 24 flag-row clock pins (run10) | slice 183.9 ps | met in the slice; open in the sequencer |
| static IR drop | 3% per rail (2.4% top, 0.6% each partition) | slice passes in sign-off (0.586% on the worse rail, e2); top not measured since its grid change (sign-off's check needs the sequencer's GDS) | top 7.63% in sign-off's model ('tool:' row), 1.39 / 1.81% own check; slice 0.83% | met in the slice |
| routing | no overflow, DRC clean | slice: sign-off's routing, deck and LVS pass (e2; the change stage's router counted 222 markers); sequencer 0 markers (run10; deck and LVS not run); top 5 markers on placed views (last session), not routed on the routed slice | sequencer 411 markers, top 4 | open |
| slew and ports | Liberty's limit, every port buffered | slice passes (e2: 0 pins, every port buffered); sequencer every input buffered, slew not run; top 5 pins at the global route | 335 to 380 pins at each level | open |
| throughput | 1 flit per link per cycle | 1.0 (bench run `workload`) | 1.0 | met at RTL |
| latency, no contention | at most 10 cycles | 7 (bench run `latency`) | 7 | met at RTL |
| contended rate | (bench figure) | 0.811 flits per link cycle | | measured |
| coverage and mutants | 90% of lines and branches; mutant bars | on the RTL of 07887d3 (`runs/bench/coverage.rst`, `runs/bench/mutants.rst`): top 100% of lines, 98.6% of branches, draw 28 of 30 and 19 of 20; sequencer 100% and 98.3%, draw 27 of 30 and 19 of 20; slice bench passes, coverage 100% and 100%; survivors top 25 and 95 and sequencer 1 and 103 have no test yet | pass | met, survivors open |
| SLVT share | at most 32% of cells | slice 16.7% (e2, global route), sequencer 7.8% (run10 final) | 12.4% of the engine | met |
| outline goals | slice 10,240 um2, sequencer 6,530 um2, top 75,200 um2 | slice 10,088 um2 (sign-off goal passes); sequencer 126.90 x 62.37 um, 7,915 um2, on the current netlist (over its goal; the lookup copy adds 9.8% of its cell area) | | open for the sequencer |
| B0 utilization, channels, M7, pins | slice at most 56%, sequencer at most 62%, channels at most 12 um, a third of M7, pins identical | every level of B0 placed on the current flow, floorplan checks pass (slice 10 of 10, sequencer 8 of 8; the top's pin check needs A0's top); B0's slice routed and signed off, but the own target check fails it at its final stage: 60.6% utilization against 56% (54.3% at its floorplan) | 55.0%, 58.3%, 9.08 to 9.28 um, 1,000 of 3,000, identical | open: B0 slice utilization at its final stage |
| cells | about 121,000 placed, 24 macros | slice 31,442 at its final stage (e2), sequencer 35,543 at its final stage (run10) | 173,246 | open |
| sign-off, A0 and B0 | SIGNOFF PASS | A0 slice SIGNOFF PASS, 28 checks (e2, `build/signoff/are_slice-a0`); B0 slice SIGNOFF PASS, 28 checks (`build/signoff/are_slice-b0`); sequencer slack, clocks and routing only (run10); top not run | slice and sequencer OPEN, top FAIL | open |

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
