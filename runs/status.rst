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
  chains at twice the M3 width (flow of commit afe46bb): SIGNOFF OPEN, 27
  checks pass (setup +17.6 ps, hold +7.7 ps, port registers 49.5 ps, clock
  slew 37.4 ps, routing, deck and LVS trace clean, bench, coverage, gate
  simulation, equivalence, RTL match and mutants), open on slew (4 pins
  over at SS in func, 65 in shift), the drop (2.52% on VDD in sign-off's
  model, 1.20% in the own check) and the levels check
  (``runs/route/top_closure.rst``, last section).
- Top of A0 on slice e5 and sequencer run13 (RTL before the drain pick),
  the top's sign-off before: it failed on port-register skew (74.0 ps), slew
  (38 and 104 pins), 11 M6 markers at the partitions' pin windows (one
  short), the drop (5.18% and 2.73% against 2.4%) and e5's M4.W.3 vias.
- Bump sources: both revisions' committed files are built from their own
  grids (450 VDD feed points each).

What is open, and the next step for each
----------------------------------------

- Flat timing on the sign-off runs' netlists fails at SS: func -136.6 ps
  of setup at slice 3's early register file write data from the
  sequencer's ``park_link`` (1,039 ps of slew at slice 3's pin; an
  estimate, the register files' view being typical only), -6.1 ps of hold
  at link 1 transmit registers, shift -4.7 ps of hold from ``scan_in[13]``.
  The partitions' views give no slew limit and scalar pin constraints, and
  their clock-to-output arcs serve early paths with one table, so the
  top's own timing meets all three. A change round that buffers the
  partitions' pins on the routed top did not finish its incremental global
  route (``eco/are_top/trial/``, outside the build). Next step: the pin
  buffers and repeaters in the top's placement, hold repaired with the
  partitions' early arcs derated, and the top built again from placement.
- The top's slew at sign-off: the link output drivers about 100 um from
  their ports want a larger size in the route stage's repair, with shift's
  output load.
- The top's drop: sign-off reads 2.52% on VDD against 2.4%, at slice 1's
  pin middle, where it draws each partition's current; the own drop check
  (``scripts/check_ir.tcl``), with that current spread over the 1,760 VDD
  vias that land on each slice's pins, reads 1.20% on VDD and 1.05%
  on VSS, and fails at four times the partitions' power (4.80%, 2.94%).
  The item stays open under a ``tool:`` row, with the own check standing
  in.
- Cell count (143,236 logic cells over the three levels at sign-off, about
  180,000 placed, against the corrected 135,000), the
  sequencer's outline goal, B0 at every level (its slice's utilization at
  the final stage), the hand-off views, a whole ``make signoff`` and
  release 1.0.
