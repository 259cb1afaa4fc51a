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
H5, K1, K4, K6, K8 and K10, and the bench check passes on the current RTL
at the top, the sequencer and the slice (`build/so/s6-*-bench`); K2, K3 and
K5's pick cycles have no directed test yet
(`runs/bench/hold_and_credit_rules.rst`). The bench shares its cases out
among four runner processes, because one process holding them all took gcc
past the 60-minute build limit. The bench's deadlock cases
fail on the frozen RTL and pass on the current one. `make model` passes 19
of 20 runs; messages_owed_rounds does not finish in 300 s, and the pipeline
model carries the hold window and conflict runs but its sizes do not reach
the yield. `make signoff` now builds both revisions
with their views.

Closure runs on the current RTL, level by level (the slice's run e2 at
commit 2ee9871, the sequencer's run12 and the top's build on routed
partitions with the flow of this commit): the slice of A0 is signed off
alone. Its sign-off run on the database of its closure run e2 says SIGNOFF
PASS with 28 checks passing (setup +20.2 ps, hold +6.0 ps, no pin over
Liberty's slew, clock slew 22.6 ps, port registers 41.4 ps, drop 0.586%,
deck and LVS clean; `runs/route/slice_closure.rst`, figures in
`runs/signoff.csv`); B0's slice passes sign-off as well (setup +12.3 ps,
hold +8.3 ps). Those two databases were made with the earlier routed change
stage, which retried DRT-1231 in the same session; the stage now routes in
sessions of its own and has not remade them. The sequencer's estimates are
now scaled to its extraction (the routed wires read 1.21 times the
estimated capacitance): run12 reads -34.0 ps at its global route, -15.8 ps
on its detailed route (0 markers) and -21.0 ps at its final stage, against
-64.4 ps before, with hold +9.3 ps; its sign-off run of 13 checks passes
clock slew (ICGx2 gates), routing, the deck and LVS, and fails on four
unbuffered response outputs and a name clash of its useful-skew nets, both
fixed in the flow and not yet run to a final stage. The remaining setup
miss is the owed-pair search's logic depth, about 25 cells in one cycle,
which needs a register more in the RTL (`runs/route/sequencer_rc.rst`).
The top, built on the routed slice and the routed sequencer, routes with
0 overflow and ends its detailed route with 8 markers (16 before the
partitions' pin windows were narrowed for other nets,
`runs/route/top_edge_markers.rst`), and reads -140.9 ps at its global route
on a register-port crossing that its hold repairs filled with buffers; its
change stage, final stage and sign-off were not run
(`runs/route/top_closure.rst`).

Open: setup at the sequencer (-21.0 ps, the owed-pair search), the top and
in flat timing, the accept-or-hold path, the top's 8 markers, its hold
repairs at the register-port crossing, drop and slew, the cell count, the
sequencer's outline goal, bench tests still wanted for K2, K3 and K5, B0's
slice utilization at its final stage (60.6% against 56%; a west strip of
10.8 um that would widen B0's slices overflowed the top's global route by
3,174), B0's sequencer and top, the hand-off views, and a whole `make
signoff`. Every open item stands in `signoff/pending` with its figure.

## Targets and results

No whole `make signoff` has run since the fifth routing pass (clean checkout
of commit 7c8b567, netlists of commit 254057b). The column "latest" gives
each level's newest figure on the current RTL and flow from the closure runs
named in it, which were made level by level: the slice routed and signed off
alone (`runs/route/slice_closure.rst`, run e2), the sequencer routed with
its change stage (`runs/route/sequencer_rc.rst`, run12), and the top
through its detailed route on the routed slice and the routed sequencer of
run11 (`runs/route/top_closure.rst`). The column "fifth
pass" keeps the last whole run. Timing is at SS for setup and FF for hold,
with 5% OCV and 32 ps of setup uncertainty.

| target | specification | latest (A0) | fifth pass (A0) | state |
|---|---|---|---|---|
| core clock | 937.5 MHz (1.0667 ns) | slice +20.2 ps (sign-off, e2); sequencer -21.0 ps in sign-off (run12, `owed_scan_line[0]` to `owed_pair_entry[1]`, 7 endpoints; -34.0 ps at its global route, -15.8 ps on its detailed route); top -140.9 ps at the global route on routed partitions (`err_clear[4]` to `err_status[0]`) | slice -377.9, sequencer -229.3, top -230.4 ps; flat -377.9 ps | open |
| hold | met at every corner | slice +6.0 ps at FF (sign-off, e2); sequencer +9.3 ps, met in every mode and corner in sign-off (run12); top -16.4 ps func, +10.5 ps shift (global route on routed partitions) | slice -63.8, top -33.7 ps; flat -87.7 ps | open |
| accept-or-hold path | one cycle | sequencer's responses -1.6 and +6.6 ps at the global route (run8), against the +53 ps goal; `rx1_hold` -32.6 ps at run10's final stage | flat -166.5 ps | open |
| port registers | within 53.3 ps of the mean clock arrival | slice 41.4 ps (sign-off, e2); sequencer passes in sign-off (run12); top 32.0 / 31.9 / 29.7 ps (global route, placed views, last session) | top 53.9 ps, slice 83.1 ps | met in the slice and the sequencer; top on placed views only |
| clock slew | at most 60 ps at TT | slice 22.6 ps (sign-off, e2); sequencer met in sign-off behind ICGx2 gates (run12; 66.2 ps behind ICGx1 in run10) | slice 183.9 ps | met in the slice and the sequencer |
| static IR drop | 3% per rail (2.4% top, 0.6% each partition) | slice passes in sign-off (0.586% on the worse rail, e2); top not measured since its grid change (sign-off's check needs the sequencer's GDS) | top 7.63% in sign-off's model ('tool:' row), 1.39 / 1.81% own check; slice 0.83% | met in the slice |
| routing | no overflow, DRC clean | slice: sign-off's routing, deck and LVS pass (e2; the change stage's router counted 222 markers); sequencer 0 markers, deck and LVS clean in sign-off (run12); top 8 router markers on routed partitions (3 M6 at the west pins, 5 M3), sign-off not run | sequencer 411 markers, top 4 | open |
| slew and ports | Liberty's limit, every port buffered | slice passes (e2: 0 pins, every port buffered); sequencer no pin over the limit in sign-off (run12), four response outputs unbuffered there (fixed in the flow, not rerun); top 5 pins at the global route (placed views) | 335 to 380 pins at each level | open |
| throughput | 1 flit per link per cycle | 1.0 (bench run `workload`) | 1.0 | met at RTL |
| latency, no contention | at most 10 cycles | 7 (bench run `latency`) | 7 | met at RTL |
| contended rate | (bench figure) | 0.811 flits per link cycle | | measured |
| coverage and mutants | 90% of lines and branches; mutant bars | coverage on the current bench (`runs/bench/coverage.rst`, runs s7): top 100% of lines, 98.6% of branches; sequencer 100% and 98.3%; slice 100% and 100%. Draws on the current bench (`runs/bench/mutants.rst`): top 28 of 30 and 19 of 20, sequencer 28 of 30 and 20 of 20; slice bench passes; survivors top 25 and 95 have no test yet | pass | met, survivors open |
| SLVT share | at most 32% of cells | slice 16.7% (e2, global route), sequencer 7.8% (run10 final; not read on run12) | 12.4% of the engine | met |
| outline goals | slice 10,240 um2, sequencer 6,530 um2, top 75,200 um2 | slice 10,088 um2 (sign-off goal passes); sequencer 126.90 x 62.37 um, 7,915 um2, on the current netlist (over its goal; the lookup copy adds 9.8% of its cell area) | | open for the sequencer |
| B0 utilization, channels, M7, pins | slice at most 56%, sequencer at most 62%, channels at most 12 um, a third of M7, pins identical | every level of B0 placed on the current flow, floorplan checks pass (slice 10 of 10, sequencer 8 of 8; the top's pin check needs A0's top); B0's slice routed and signed off, but the own target check fails it at its final stage: 60.6% utilization against 56% (54.3% at its floorplan) | 55.0%, 58.3%, 9.08 to 9.28 um, 1,000 of 3,000, identical | open: B0 slice utilization at its final stage |
| cells | about 121,000 placed, 24 macros | slice 31,442 at its final stage (e2), sequencer 35,543 at its final stage (run10; run12 not counted) | 173,246 | open |
| sign-off, A0 and B0 | SIGNOFF PASS | A0 slice SIGNOFF PASS, 28 checks (e2, `build/signoff/are_slice-a0`); B0 slice SIGNOFF PASS, 28 checks (`build/signoff/are_slice-b0`); sequencer 13 checks on run12 (`build/signoff/run12-pd`): placement, grid, corners and routing pass, clocks, deck and LVS find nothing but their stale pending rows (removed), setup -21.0 ps, port buffers and parasitics fail, drop stopped on the name clash; top not run | slice and sequencer OPEN, top FAIL | open |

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
