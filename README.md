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

Nothing is signed off, and release 1.0 has not been made. The last whole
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

Closure runs on the current RTL, level by level: the slice's new clock tree,
register-file grid and placement meet setup and hold at the global route
after the tree, and after a routed repair stage its sign-off meets setup (+7.5 ps) and hold
(+9.7 ps), with clocks, drop, routing, the deck and LVS passing; it misses
only on 46 pins of Liberty's slew (38 of them clock-gate scan enables) and
one unbuffered scan output. The
sequencer's responses miss by 9.2 and 1.3 ps at its global route after the
tree (they missed by 164 ps), with a copy of the tags' keys for the duplicate
lookup and the flag table's write line kept as a register of its own; its
worst path is -76.3 ps, and the copy costs 848 flops and 9.8% of its area. The top, on placed partition views, has
its port registers within 32 ps and 5 router markers against the
partitions' abstracts.

Open: setup at the sequencer and in flat timing, the accept-or-hold path,
the top's markers and a top built on routed partitions, Liberty's slew at
every level, the cell count, the sequencer's outline goal, the bench tests
still wanted for the review findings, B0's route and sign-off, the hand-off
views, and a whole
`make signoff`. Every open item stands in `signoff/pending` with its figure.

## Targets and results

No whole `make signoff` has run since the fifth routing pass (clean checkout
of commit 7c8b567, netlists of commit 254057b). The column "latest" gives
each level's newest figure on the current RTL and flow from the closure runs
named in it, which were made level by level: the slice routed and signed off
alone (`runs/route/slice_closure.rst`), the sequencer to its global route
after the tree (`runs/route/sequencer_closure.rst`), and the top on the
partitions' placed views (`runs/route/top_closure.rst`). The column "fifth
pass" keeps the last whole run. Timing is at SS for setup and FF for hold,
with 5% OCV and 32 ps of setup uncertainty.

| target | specification | latest (A0) | fifth pass (A0) | state |
|---|---|---|---|---|
| core clock | 937.5 MHz (1.0667 ns) | slice +7.5 ps (sign-off, run t7e: t7 routed with its repair stage); sequencer -76.3 ps at the global route (run6, owed_pair_reg from the flag table to the tags); top -20.1 ps at the global route on placed views | slice -377.9, sequencer -229.3, top -230.4 ps; flat -377.9 ps | open |
| hold | met at every corner | slice +9.7 ps at FF (sign-off, t7e); sequencer -39.0 ps at SS and -21.9 ps at FF (run6, global route; scan inputs of flag rows on different gate buffers); top +5.8 ps func, shift +19.7 ps at SS (global route) | slice -63.8, top -33.7 ps; flat -87.7 ps | open |
| accept-or-hold path | one cycle | sequencer's responses -9.2 and -1.3 ps at the global route (run6, with the tags' lookup copy), against the +53 ps goal; the header cone still runs out to the copy and back | flat -166.5 ps | open |
| port registers | within 53.3 ps of the mean clock arrival | slice 42.8 / 31.3 / 24.7 ps at SS / TT / FF (sign-off, t3); top 32.0 / 31.9 / 29.7 ps (global route, placed views) | top 53.9 ps, slice 83.1 ps | met in the slice; top on placed views only |
| clock slew | at most 60 ps at TT | slice 23.3 ps (sign-off, t3) | slice 183.9 ps | met in the slice |
| static IR drop | 3% per rail (2.4% top, 0.6% each partition) | slice passes in sign-off (0.29% VDD, 0.59% VSS in t3); top not measured since its grid change | top 7.63% in sign-off's model ('tool:' row), 1.39 / 1.81% own check; slice 0.83% | met in the slice |
| routing | no overflow, DRC clean | slice 0 router markers, deck and LVS pass (t7e); top 5 markers against the partitions' abstracts (placed views); sequencer not routed | sequencer 411 markers, top 4 | open |
| slew and ports | Liberty's limit, every port buffered | slice 46 pins over at SS (38 clock-gate scan enables) and `scan_out[0]` unbuffered (t7e); top 49 pins at the global route | 335 to 380 pins at each level | open |
| throughput | 1 flit per link per cycle | 1.0 (bench run `workload`) | 1.0 | met at RTL |
| latency, no contention | at most 10 cycles | 7 (bench run `latency`) | 7 | met at RTL |
| contended rate | (bench figure) | 0.811 flits per link cycle | | measured |
| coverage and mutants | 90% of lines and branches; mutant bars | on the RTL of 07887d3 (`runs/bench/coverage.rst`, `runs/bench/mutants.rst`): top 100% of lines, 98.6% of branches, draw 28 of 30 and 19 of 20; sequencer 100% and 98.3%, draw 27 of 30 and 19 of 20; slice bench passes, coverage 100% and 100%; survivors top 25 and 95 and sequencer 1 and 103 have no test yet | pass | met, survivors open |
| SLVT share | at most 32% of cells | slice 14.0% (t7), sequencer 6.9% (run4) | 12.4% of the engine | met |
| outline goals | slice 10,240 um2, sequencer 6,530 um2, top 75,200 um2 | slice 10,088 um2 (sign-off goal passes); sequencer 126.90 x 62.37 um, 7,915 um2, on the current netlist (over its goal; the lookup copy adds 9.8% of its cell area) | | open for the sequencer |
| B0 utilization, channels, M7, pins | slice at most 56%, sequencer at most 62%, channels at most 12 um, a third of M7, pins identical | every level of B0 placed on the current flow, floorplan checks pass (slice 10 of 10, sequencer 8 of 8; the top's pin check needs A0's top) | 55.0%, 58.3%, 9.08 to 9.28 um, 1,000 of 3,000, identical | met at placement |
| cells | about 121,000 placed, 24 macros | slice 31,530 at its final stage (t3), sequencer 32,397 at its global route (run4, before the lookup copy's 2,400 cells) | 173,246 | open |
| sign-off, A0 and B0 | SIGNOFF PASS | slice: every check passes but electrical and the record (t7e, whose verdict read FAIL only on two pending rows since removed); sequencer and top not run | slice and sequencer OPEN, top FAIL | open |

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
