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
- Top of A0 on slice e8 and the sequencer at 56%, with the lane registers
  fenced, M8 straps of 1.6 um and M9 straps of 2 um, M7 kept off the
  partitions' west pin columns, the slice's routed electrical change in the
  change round and a second round that routes the west strip's repeater
  chains at twice the M3 width: final stage at +17.6 ps of setup and
  +7.8 ps of hold, 0 overflow, 0 router markers; not signed off
  (``runs/route/top_closure.rst``, last section).
- Top of A0 on slice e5 and sequencer run13 (RTL before the drain pick),
  the last top signed off: it failed on port-register skew (74.0 ps), slew
  (38 and 104 pins), 11 M6 markers at the partitions' pin windows (one
  short), the drop (5.18% and 2.73% against 2.4%) and e5's M4.W.3 vias.
- Bump sources: both revisions' committed files are built from their own
  grids (450 VDD feed points each).

What is open, and the next step for each
----------------------------------------

- The top's sign-off on the present levels (about two and a half hours
  with the deck), then flat timing on the three sign-off runs. It reads
  the slew, the drop and the deck of this build for the first time.
- The top's drop: OpenROAD's own analysis of the new grid reads 2.29% on
  VDD against the top's 2.4%, so sign-off's figure, which ran about 10%
  above that analysis on the grid before, may still miss; the rest of the
  drop lies in M8 between the unfed M9 straps and those under the bumps.
- Flat timing on the flow's final netlists: func SS -136.6 ps of setup at
  slice 3's early register file write data from the sequencer's
  ``park_link`` (its port buffer drives the top's net to the four slices
  with 119 fF and 181 ps of slew; an estimate, the register files' view
  being typical only), which the partitions' timing views do not show to
  the top; hold -6.1 ps (func) and -4.7 ps (shift) at link 1 transmit
  registers at SS. The top's repair is to buffer such partition-to-partition
  nets by what flat timing reads.
- Cell count (about 180,000 placed against the corrected 135,000), the
  sequencer's outline goal, B0 at every level (its slice's utilization at
  the final stage), the hand-off views, a whole ``make signoff`` and
  release 1.0.
