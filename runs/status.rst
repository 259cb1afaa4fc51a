Status of A0 and B0
===================

This page carries the long status that the README summarizes. Each figure
names its run; the records under ``runs/route/`` give the tool's own lines.
The status of the fifth routing pass, which stood here before, is in the
history of this file.

What was built
--------------

No whole ``make signoff`` has run since the fifth routing pass (clean
checkout of commit 7c8b567). The present figures come from level-by-level
runs in one build folder at 7 or 8 threads, from synthesis, with the flow's
own stage scripts, each level signed off by ``signoff run`` with its own
configuration:

- RTL: the sequencer picks and reads each link's drain candidate in one
  cycle, with the decision register's drain and in-order park forwarded,
  so an in-order park drains two cycles after it and a link can drain in
  consecutive cycles; end-to-end credits gained by a decision count for the
  next cycle's decisions and owed-send pick; the egress count reads 0 from
  the first cycle that a link is not ready, and an owed send picked in the
  cycle before ENABLE clears is dropped; the egress slots' header flops
  keep their RTL names. The bench passes its 12 runs, with four cases that
  failed on the RTL before (``runs/bench/drain_and_credit_timing.rst``).
- Slice of A0, run e8 (e7's flow built again on a new machine, whose
  OpenROAD lists no capacitance violator, with the routed electrical change
  reading loads from the list by capacitance slack): SIGNOFF PASS, 29
  checks with the lock, setup +20.6 ps, hold +8.9 ps, drop 0.448%, port
  registers 48.5 ps (``runs/route/slice_closure.rst``, Run e8).
- Sequencer of A0 at the specification's starting utilization of 56%
  (140.40 x 62.10 um, commit 3fa8b82), built again on the same machine with
  every figure repeated: SIGNOFF OPEN, 27 checks pass (setup +20.8 ps, hold
  +10.0 ps, port registers 34.7 ps, clock slew 33.6 ps, drop 0.136%,
  mutants 29 of 30), open only on its outline goal
  (``runs/route/sequencer_drain.rst``, last section).
- Partition views (``flow/lib/timing_model.tcl``): input constraints and
  combinational arcs as tables of the input slew at 0, 80, 160 and 240 ps,
  a limit of 240 ps at those inputs, and the derates' cost of each input's
  worst path in its constraints (31 to 46 ps of setup on average at SS),
  which the model writer leaves out.
- Top of A0 on slice e8 and the sequencer at 56%, built again from its
  floorplan on those views (flow of commit 6fa76a0): SIGNOFF FAIL, 23
  checks pass (hold +7.8 ps, port registers 50.2 ps, clock slew 24.1 ps,
  clocks, grid, power 300.5 mW, bench, coverage, gate simulation,
  equivalence and mutants); it fails setup in func at SS by 88.7 ps (7
  endpoints: ``scan_in[9]`` and ``scan_in[7]`` into slices 3 and 2, the
  sequencer's ``rx0_hdr`` and ``rx1_hdr``), routing, the deck and the LVS
  trace on 6 M6 markers at the sequencer's west pin column that its change
  rounds left, and the record (its figures moved); open on slew (13 pins on
  long nets of its own), the drop (``tool:`` row) and the levels check.
  Flat timing of its final stage fails func SS setup by 44.2 ps on the same
  paths and passes every hold (``runs/route/top_closure.rst``, last
  section).
- Top of A0 on the views before, flow of commit afe46bb: SIGNOFF OPEN, 27
  checks pass (setup +17.6 ps, hold +7.7 ps), read on views that hid the
  slew at the partitions' pins and the derates inside them; flat timing of
  its sign-off netlists failed func SS setup by 136.6 ps and hold by 6.1
  ps (func) and 4.7 ps (shift).
- Top of A0 on slice e5 and sequencer run13 (RTL before the drain pick),
  the top's sign-off before: it failed on port-register skew (74.0 ps), slew
  (38 and 104 pins), 11 M6 markers at the partitions' pin windows (one
  short), the drop (5.18% and 2.73% against 2.4%) and e5's M4.W.3 vias.
- Bump sources: both revisions' committed files are built from their own
  grids (450 VDD feed points each).

What is open, and the next step for each
----------------------------------------

- The top's setup in func at SS (-88.7 ps at sign-off, -44.2 ps flat): the
  scan inputs' paths into slices 3 and 2 cross about 330 um of the west
  strip and then run inside the slice to the chain's first flop, and the
  sequencer's header decision path leaves the top no room. Next step: the
  chains' first flops nearer the slices' scan pins, and a shorter decision
  path in the sequencer or a later sequencer clock, with its ``rxN_credit``
  outputs taking the difference.
- The top's 6 M6 markers at the sequencer's west pin column (routing, deck,
  LVS trace): the next step is to route the markers' nets again in the
  second change round, as the first round's ``20_markers.tcl`` does.
- The top's slew: 13 pins on long nets of its own (the inputs of
  ``wire*`` buffers that ``repair_design`` puts on long nets, and a few
  register outputs) over 320 ps at sign-off, which the change rounds' slew
  repair (``eco/are_top/15_slew.tcl``) left.
- The top's drop: sign-off reads 2.52% on VDD against 2.4%, at slice 1's
  pin middle, where it draws each partition's current; the own drop check
  (``scripts/check_ir.tcl``), with that current spread over the 1,760 VDD
  vias that land on each slice's pins, reads 1.20% on VDD and 0.97%
  on VSS on the top's present build, and fails at four times the
  partitions' power (4.80%, 2.94%); signoff 1.6d reads the same 2.519%.
  The item stays open under a ``tool:`` row, with the own check standing
  in.
- Cell count (143,236 logic cells over the three levels at sign-off, about
  180,000 placed, against the corrected 135,000), the
  sequencer's outline goal, B0 at every level (its slice's utilization at
  the final stage), the hand-off views, a whole ``make signoff`` and
  release 1.0.
