# Dachstein-ARE

Dachstein-ARE is the allreduce and barrier engine of one tile of a 64-tile
training die. It sums FP32 gradient lines over all 64 tiles by recursive
doubling in six rounds, takes one 544-bit flit per link per cycle on two
credit-based router links, and runs header-only barriers over the same
rounds. It is built in ASAP7 for 937.5 MHz as a top (`are_top`) with one
sequencer partition and four slice partitions, and is released as revisions
A0 and B0 from one netlist.

![A0 engine at its final stage, cells by unit (slice run e8, sequencer at 56%, top on their slew-limited views; flow of commit 6fa76a0, drawn at that commit)](runs/route/engine-a0.png)

The specification is in `doc/spec.rst`, the ports and registers in
`doc/interface.rst`, the floorplan in `doc/floorplan.rst`, the constraints in
`doc/constraints.rst`, the protocol models in `doc/protocol_model.rst`, the
design review in `doc/design_review.rst` and the notes for the tile's
integration in `doc/integration.rst`. Run records are under `runs/`; the
long status is `runs/status.rst`.

## Status

**The design is not signed off, and release 1.0 has not been made.** No
whole `make signoff` has run since the fifth routing pass (commit 7c8b567).
The figures below come from level-by-level runs at 7 or 8 threads in one
build folder, with the flow's own stage scripts and `signoff run` on each
level:

- RTL: the sequencer's drain candidates meet the specification's timing (a
  drain two cycles after an in-order park, three after its line's last
  operation, and one link can drain in consecutive cycles), end-to-end
  credits gained by a decision count for the next cycle's decisions, the
  egress count reads 0 from the first cycle that a link is not ready, and
  an owed send picked in the cycle before ENABLE clears is dropped rather
  than decided. The bench has four cases for them
  (`runs/bench/drain_and_credit_timing.rst`) and two that kill survivors of
  the sequencer's mutant draw (`runs/bench/mutants.rst`), and passes all 12
  runs.
- Slice of A0: run e8, e7's flow built again on this machine's tools, with
  the routed electrical change reading loads from the list of pins by
  capacitance slack (the installed OpenROAD lists no capacitance violator):
  SIGNOFF PASS (29 checks, setup +20.6 ps, hold +8.9 ps, drop 0.448%, port
  registers 48.5 ps; `runs/route/slice_closure.rst`, Run e8).
- Sequencer of A0: laid out from synthesis at the specification's starting
  utilization of 56% (55.9% at the floorplan, 140.40 x 62.10 um at an
  aspect of 2.2, commit 3fa8b82; `runs/route/sequencer_drain.rst`, Run at
  the starting utilization of 56%). Its sign-off passes 27 checks (setup
  +20.8 ps, hold +10.0 ps, port registers 34.7 ps, clock slew 33.6 ps, drop
  0.136%, deck, LVS and routing clean, mutants 29 of 30) and is OPEN only
  on its outline goal, which is listed in `signoff/pending`. Built again on
  this machine, it repeated every figure and its sign-off.
- Partition views: each view's input constraints and combinational arcs
  are now tables of the input slew (0 to 240 ps), every such input has a
  limit of 240 ps, and the constraints carry what the 5% derates cost the
  path behind the pin, which OpenSTA's model writer leaves out (31 to 46 ps
  of setup on average at SS). The views before read the top's paths into
  the partitions up to 198 ps better than flat timing. The engine's own
  hand-off model is written the same way (`flow/lib/timing_model.tcl`).
- Top of A0: built again from its floorplan on those views, on slice e8 and
  the sequencer at 56% (flow of commit 6fa76a0;
  `runs/route/top_closure.rst`, last section). Its sign-off says
  SIGNOFF FAIL: 23 checks pass, and it fails slack, routing, the deck, the
  LVS trace and the record; with those misses listed in `signoff/pending`,
  its repeat with `--record` says SIGNOFF OPEN and wrote its figures to
  `runs/signoff.csv`. It misses setup in func at SS by 88.7 ps at
  7 endpoints (the scan inputs' paths into slices 3 and 2, which func times
  with the lock's half-period budget across about 330 um, and the
  sequencer's header decision path), has 6 M6 markers (4 shorts) at the
  sequencer's west pin column that its change rounds left (routing and the
  LVS trace fail on them), 13 pins over Liberty's slew on long nets of its
  own, and the drop as before (2.52% on VDD in sign-off's model, a `tool:`
  row; signoff 1.6d reads the same). Hold is met at every corner, and no
  partition input exceeds its new slew limit, though the partitions'
  `test_mode` pins, which have none, reach up to 325 ps. Flat timing of its final
  stage fails only func SS setup, by 44.2 ps on the same paths (24
  endpoints), and passes hold everywhere; the slew miss into slice 3's
  register files (-136.6 ps before) and both hold misses are gone. Every
  miss stands in `signoff/pending`. The sign-off figures of the build
  before (commit afe46bb: SIGNOFF OPEN, setup +17.6 ps) were read on the
  old views, which hid these paths.
- B0: the committed bump sources of both revisions are rebuilt from their
  own grids (`make power-sources`); B0 was not laid out further.

Every open item stands in `signoff/pending` with its figure and cause.

## Targets and results (A0)

Timing at SS for setup and FF for hold, 5% OCV, 32 ps of setup
uncertainty. Runs: slice e8 (`runs/route/slice_closure.rst`, Run e8, commit
62490c8), the sequencer at 56% (`runs/route/sequencer_drain.rst`, its run at
56% built again, commit 3fa8b82's flow) and the top on their slew-limited,
derated views (`runs/route/top_closure.rst`, last section, flow of commit
6fa76a0), each from its own sign-off run (`build/signoff/<level>-a0`); flat
timing from `make flat-timing FLAT_STAGE=final` on the same build.

| target | specification | slice e8 | sequencer at 56% | top | state |
|---|---|---|---|---|---|
| core clock | 937.5 MHz (1.0667 ns) | +20.6 ps | +20.8 ps | -88.7 ps (func SS, 7 endpoints: scan inputs into slices 3 and 2, the sequencer's header inputs) | open at the top; flat timing misses by 44.2 ps on the same paths |
| hold | every corner | +8.9 ps | +10.0 ps | +7.8 ps | met; flat timing +7.8 ps (func FF) |
| starting utilization | slice 50%, sequencer 56% | 50.0% | 55.9% | | met |
| port registers | within 53.3 ps of the mean arrival | 48.5 ps | 34.7 ps | 50.2 ps | met |
| clock slew | at most 60 ps at TT | 24.8 ps | 33.6 ps | 24.1 ps | met |
| static drop | 3% per rail: 2.4% top, 0.6% each partition | 0.448% | 0.136% | sign-off 2.519% VDD (17.6 mV at slice 1's pin middle); own check with each slice's current along its pins 1.20% VDD, 0.97% VSS (fails at four times the partitions' power: 4.80%, 2.94%) | open at the top: sign-off draws a partition's current at its pins' middles (`tool:` row in `signoff/pending`), the own check stands in |
| routing and deck | no overflow, DRC clean | 0 markers, clean | 0 markers, clean | 6 M6 markers (4 shorts) at the sequencer's pin column; the deck finds 2 M6.AUX.3 there (159 of 792 windows) | open at the top |
| slew, ports | Liberty's limit, every port buffered | pass | pass | 13 pins over at SS in func and shift, on long nets of the top; partition inputs within 240 ps; ports buffered | open at the top |
| throughput, latency | 1 flit per link per cycle; at most 10 cycles | 1.0; 7 cycles (bench) | | | met at RTL |
| drains | two cycles after an in-order park, consecutive drains on one link | | drain_gap T + 10, drain_burst p0 + 23 (bench) | | met at RTL |
| coverage, mutants | 90% lines and branches; mutant bars | 100%, 100% | 100%, 98.1%; 29 of 30 (1 survivor, argued) | | met, survivors argued (`runs/bench/mutants.rst`, `signoff/pending`) |
| outline goals | slice 10,240, sequencer 6,530, top 75,200 um2 | 10,088 um2 | 8,719 um2 | 74,868 um2 (die 213.3 x 351.0 um) | open for the sequencer |
| flat timing | setup and hold in both modes at SS and FF | | | func SS -44.2 ps setup (24 endpoints), hold +11.3 ps; func FF, shift SS and FF pass | open |
| cells | about 121,000 placed (135,000 corrected) | 31,503 placed, 25,371 logic | 39,468 placed, 35,468 logic | 14,977 placed; 143,236 logic cells over all levels | open (+18.4% on 121,000 in logic cells) |
| sign-off | SIGNOFF PASS | PASS | OPEN (outline goal) | OPEN with the misses listed: slack, routing, deck, LVS trace, slew, drop and levels (FAIL before they were listed) | open |
| B0 | every target, slice at most 56%, sequencer 62%, pins identical | not built (last B0 slice 60.6% at its final stage) | not built | not built; bump sources rebuilt | open |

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
| `make power-sources` | the committed bump sources of both revisions from their own grids (the top's floorplan and grid; `VIEW_STAGE=place` serves) |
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
