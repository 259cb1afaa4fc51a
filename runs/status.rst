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
``make`` runs in one build folder at 8 threads, from synthesis, each level
signed off by ``make signoff-<level> SIGNOFF_JOBS=4``:

- RTL: the sequencer picks and reads each link's drain candidate in one
  cycle, with the decision register's drain and in-order park forwarded,
  so an in-order park drains two cycles after it and a link can drain in
  consecutive cycles; end-to-end credits gained by a decision count for the
  next cycle's decisions and owed-send pick; the egress count reads 0 from
  the first cycle that a link is not ready; the egress slots' header flops
  keep their RTL names. The bench passes its 12 runs, with three new cases
  that failed on the RTL before and three cases retimed
  (``runs/bench/drain_and_credit_timing.rst``). The specification and the
  interface state the timing, and a list of corrections and gaps was closed.
- Slice of A0, run e7 (e6's flow from a clean build, with two mends of the
  second change round): SIGNOFF PASS, 29 checks with the lock, setup
  +10.9 ps, hold +10.1 ps, drop 0.457%, port registers 49.8 ps.
- Sequencer of A0 with the drain pick: the pick was restructured without a
  change of function (a Yosys equivalence of the module proves it), and the
  placement stage removes the synthesis buffer trees as the slice's does;
  placement went from -102.6 to -36.9 ps. The first run (commit c012433)
  failed ``rtl`` on bit 2 of the last egress slot's kind, which synthesis
  held as a constant. The RTL now clears that slot's header when no flit
  enters, and the run of that RTL passes 26 checks, ``rtl`` among them
  (setup +21.6 ps, hold +9.7 ps, port registers 34.7 ps, drop 0.138%); its
  ``record`` failed on wire length before ``runs/signoff.csv`` took its
  figures, and the outline goal is open (``runs/route/sequencer_drain.rst``).
- Sequencer of A0, run13 (RTL before the change): 27 checks pass, open only
  on its outline goal.
- Top of A0 on slice e7 and the first run of the drain pick: built to its
  final stage (setup -168.1 ps, hold +5.3 ps, 8 M6 markers), not signed
  off.
- Top of A0 on slice e5 and sequencer run13 (RTL before the change):
  sign-off fails on port-register skew (74.0 ps), slew (38 and 104 pins),
  11 M6 markers at the partitions' pin windows (one short), the drop
  (5.18% and 2.73% against 2.4%) and e5's M4.W.3 vias; setup and hold met.
- Bump sources: B0's committed file rebuilt from B0's grid (450 VDD feed
  points, as A0's); A0's, rebuilt from A0's grid, is unchanged.

What is open, and the next step for each
----------------------------------------

- The top on the sequencer's second run: the top was built on the first,
  so it is to be built again on the second's views.
- The top on slice e7 and the new sequencer: built to its final stage,
  which reads -168.1 ps after the first routed change round on nets that
  came out long once routed; a second round stopped in the router with
  GRT-0703, twice (``runs/route/top_closure.rst``, last section). The pin
  that GRT-0703 names is to be found and its net routed again before the
  repair; then sign-off and flat timing, which also removes e5's M4.W.3
  markers from the top's deck run.
- Port-register skew at the top: the clock stage's own balance left 57
  registers over 53 ps from the mean (``clock.log``), mostly the link 1
  egress registers; the tree's balance of that group is to be redone.
- Slew at the top: the routed change stage repairs func only and with no
  margin; shift mode and a margin are to be added, as in the slice.
- The M6 pin-window markers: routing the nets again from scratch left 11 of
  12, so the cause lies in the windows that the partitions' view writer
  opens, not in the route.
- The top's drop: both worst nodes lie inside slices away from the bump
  columns, where sign-off draws each partition's current; not analysed yet.
- Flat timing at SS in func (-29.3 ps setup, -0.2 ps hold), cell count (177,039 placed against
  the corrected 135,000), the sequencer's outline goal, B0 at every level
  (its slice's utilization at the final stage), the hand-off views, a
  whole ``make signoff`` and release 1.0.
