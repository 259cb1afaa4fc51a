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

The design is not signed off. Of the three levels of A0, the slice says
SIGNOFF PASS and the sequencer SIGNOFF OPEN on its outline goal alone; the
top is open. B0 was not built in these runs, and release 1.0 has not been
made.

The slice and sequencer figures come from level-by-level `make` runs from
synthesis in an empty build folder at 8 threads on commit f50b510 and the
commits after it, not from one whole `make signoff`:

- Slice of A0, run e5 (`runs/route/slice_closure.rst`, "Rebuilt on a new
  machine (run e5)"): SIGNOFF PASS, 29 checks, setup +18.8 ps, hold
  +9.4 ps, drop 0.586%.
- Sequencer of A0, run13 repeated (`runs/route/sequencer_rc.rst`, "Run13
  repeated on a new machine"): 27 checks pass, setup +15.0 ps, hold
  +9.2 ps, drop 0.139%, open only on its outline goal (7,915 against
  6,530 um2). The register comparison of bit 2 of the egress slots' kind
  rests on random cycles that never change it for link 1.
- Top of A0 on those partitions (`runs/route/top_closure.rst`, "Rebuilt
  on a new machine on the slice's run e5"): built to the global route,
  which stopped on GRT-0183 in the session that repairs and routes the
  repaired placement again; two retries tried there missed the error, whose
  place in that repair is not found. The top's detailed route, its new routed change stage
  (`flow/are_top/eco.tcl`, `eco/are_top/`, which repairs slew, setup and
  hold on the extraction and routes the nets at the router's last markers
  again) and its sign-off did not run on these partitions. The top's
  figures in the table are those of its previous build, on the slice's run
  e0 and the sequencer's run13, made in an earlier build folder
  (`runs/route/top_closure.rst`, "Rebuilt on the sequencer's run13").
- The deck's M4.W.3 markers at the top come from the slice's vias onto the
  register files' 0.096 um supply pins. Single-cut vias inside the pins
  clear the rule but raised the slice's drop to 0.621% against 0.6%; the
  fix needs twice the M5 straps over the register files and a new slice
  build.

The bench's check of review finding K5 now replays link 0's egress from
the ports, tells a sum lost in a pick cycle from one lost for want of a
slot, and fails on each of five fault copies of the rule
(`runs/bench/hold_and_credit_rules.rst`); coverage and mutants passed in
the sign-off runs above on that bench. Top mutant 25 is proved equivalent
(`tests/proofs/sticky_mask.sh`); top 95, top 2 and sequencer 9 and 27 are
argued only (`runs/bench/mutants.rst`). `make model` passes 19 of 20 runs
(messages_owed_rounds does not finish in 300 s).

Open: the top's detailed route, change stage and sign-off on these
partitions, its five M6 markers of the last build, the deck's M4.W.3
markers, flat timing, the cell count (176,370 placed against 135,000), the
sequencer's outline goal, B0 at every level (its slice's utilization at the
final stage, 60.6% against 56%, needs a wider outline that the top's strip
does not give), the hand-off views, and a whole `make signoff`. Every open
item stands in `signoff/pending` with its figure.

## Targets and results

No whole `make signoff` has run since the fifth routing pass (clean checkout
of commit 7c8b567, netlists of commit 254057b). The column "latest" gives
the sign-off runs of the level-by-level builds described under Status: the
slice of run e5 and the sequencer of run13 repeated, and the top's previous
build on the slice's run e0 and the sequencer's run13. Timing is at SS for
setup and FF for hold, with 5% OCV and 32 ps of setup uncertainty.

| target | specification | latest (A0) | fifth pass (A0) | state |
|---|---|---|---|---|
| core clock | 937.5 MHz (1.0667 ns) | slice +18.8 ps, sequencer +15.0 ps; top -27.0 ps (`u_slice3/scan_out[0]` to `scan_out[9]`, 2 ports) and -13.9 ps (`scan_in[11]` to `rx1_flit[525]_reg/SI`) | slice -377.9, sequencer -229.3, top -230.4 ps; flat -377.9 ps | open at the top |
| hold | met at every corner | slice +9.4 ps, sequencer +9.2 ps; top +0.5 ps in func, -1.3 ps in shift at FF (`rx0_flit[8]_reg/D`) | slice -63.8, top -33.7 ps; flat -87.7 ps | open at the top |
| accept-or-hold path | one cycle | met in the sequencer's and the top's sign-off; -11.7 ps in flat timing on these runs (`rx0_credit` into `link0_rx_credit_reg`, `build/flat/a0/session`) | flat -166.5 ps | open |
| port registers | within 53.3 ps of the mean clock arrival | slice 40.8 ps, sequencer 28.0 ps, top 43.9 ps (SS, worst corner) | top 53.9 ps, slice 83.1 ps | met |
| clock slew | at most 60 ps at TT | slice 23.3 ps, sequencer 32.4 ps, top 44.1 ps | slice 183.9 ps | met |
| static IR drop | 3% per rail (2.4% top, 0.6% each partition) | slice 0.586%, sequencer 0.139%, top 1.199%, each in sign-off's own analysis | top 7.63% in sign-off's model, slice 0.83% | met |
| routing | no overflow, DRC clean | slice and sequencer: 0 markers, deck and LVS clean; top: 0 overflow, 5 M6 markers in the partitions' pin windows (one short, which LVS also finds), 769 M4.W.3 deck markers at the slices' power vias | sequencer 411 markers, top 4 | open at the top |
| slew and ports | Liberty's limit, every port buffered | slice and sequencer pass; top 120 pins over in func and 189 in shift (worst 453 ps) | 335 to 380 pins at each level | open at the top |
| throughput | 1 flit per link per cycle | 1.0 (bench run `workload`) | 1.0 | met at RTL |
| latency, no contention | at most 10 cycles | 7 (bench run `latency`) | 7 | met at RTL |
| contended rate | (bench figure) | 0.811 flits per link cycle | | measured |
| coverage and mutants | 90% of lines and branches; mutant bars | top 100% of lines and 98.6% of branches, sequencer 100% and 98.3%, slice 100% and 100% (runs s5b, `runs/bench/coverage.rst`); mutants top 28 of 30 and 19 of 20, sequencer 28 of 30 and 20 of 20 (`runs/bench/mutants.rst`); top 25 proved equivalent, top 95, top 2 and sequencer 9 and 27 argued | pass | met, survivors argued |
| SLVT share | at most 32% of cells | sequencer 7.3% at placement (run13); slice and top not read on these runs | 12.4% of the engine | met where read |
| outline goals | slice 10,240 um2, sequencer 6,530 um2, top 75,200 um2 | slice 10,088 um2, top 74,868 um2 (pass); sequencer 7,915 um2 (the tags' lookup copy) | | open for the sequencer |
| B0 utilization, channels, M7, pins | slice at most 56%, sequencer at most 62%, channels at most 12 um, a third of M7, pins identical | not built in these runs; the last B0 slice ended at 60.6% at its final stage | 55.0%, 58.3%, 9.08 to 9.28 um, 1,000 of 3,000, identical | open |
| cells | about 121,000 placed, 24 macros | 176,370 placed (4 x 31,447 slice, 35,874 sequencer, 14,708 top) | 173,246 | open |
| sign-off, A0 and B0 | SIGNOFF PASS | A0 slice SIGNOFF PASS (run e5, 29 checks); A0 sequencer 27 checks pass, open on its outline goal; A0 top SIGNOFF FAIL, 21 checks pass; B0 not run | slice and sequencer OPEN, top FAIL | open |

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
