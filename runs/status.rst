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
- Slice of A0, run e7 (e6's flow from a clean build, with two mends of the
  second change round), signed off again on the present RTL and bench:
  SIGNOFF PASS, 29 checks with the lock, setup +10.9 ps, hold +10.1 ps,
  drop 0.457%, port registers 49.8 ps.
- Sequencer of A0 at the specification's starting utilization of 56%
  (140.40 x 62.10 um, commit 3fa8b82): SIGNOFF OPEN, 27 checks pass (setup
  +20.8 ps, hold +10.0 ps, port registers 34.7 ps, clock slew 33.6 ps, drop
  0.136%, mutants 29 of 30), open only on its outline goal
  (``runs/route/sequencer_drain.rst``, last section).
- Top of A0 on slice e7 and the sequencer at 56%, with the links' lane
  registers fenced along the west edge and the change round's delay cells:
  final stage at -34.7 ps of setup on two scan paths into slice 3, hold
  +10.6 ps, 8 M6 markers; its sign-off had not finished when this page was
  written (``runs/route/top_closure.rst``, last section).
- Top of A0 on slice e5 and sequencer run13 (RTL before the drain pick),
  the last top signed off: it failed on port-register skew (74.0 ps), slew
  (38 and 104 pins), 11 M6 markers at the partitions' pin windows (one
  short), the drop (5.18% and 2.73% against 2.4%) and e5's M4.W.3 vias.
- Bump sources: both revisions' committed files are built from their own
  grids (450 VDD feed points each).

What is open, and the next step for each
----------------------------------------

- The top's sign-off on the present levels, then flat timing on the three
  sign-off runs.
- The two scan paths from ``scan_in[9]`` and ``scan_in[10]`` to slice 3
  (-34.7 and -16.3 ps): the placement's repeaters down the west strip
  stand 100 um apart; a closer spacing needs the top placed again.
- The M6 pin-window markers (8 here): routing the nets again from scratch
  leaves them, so the cause lies in the windows that the partitions' view
  writer opens, not in the route.
- The top's drop: in the last top sign-off both worst nodes lay inside
  slices away from the bump columns, where sign-off draws each partition's
  current; not analysed yet.
- Cell count (about 180,000 placed against the corrected 135,000), the
  sequencer's outline goal, B0 at every level (its slice's utilization at
  the final stage), the hand-off views, a whole ``make signoff`` and
  release 1.0.
