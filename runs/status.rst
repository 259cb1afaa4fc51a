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

- Slice of A0, run e5 (flow of e4): SIGNOFF PASS, 29 checks, setup
  +18.8 ps, hold +9.4 ps, drop 0.586%. The top below is built on it.
- Slice of A0, run e6, in a build folder of its own on e5's floorplan: the
  macro grid's M5 straps at half the core's pitch over the register files,
  the grid's vias onto their 0.096 um M4 supply pins replaced by single-cut
  vias in a 0.072 um enclosure at the grid stage, and a second round of
  routed changes (``eco/are_slice/round2``). SIGNOFF PASS, 29 checks with
  the lock, setup +8.98 ps, hold +10.0 ps, drop 0.34% on VDD and 0.46% on
  VSS. A KLayout probe of M4.W.3 on the slice's grid counted 0 edges on e6
  and 2,342 on e5. The committed flow is e6's.
- Sequencer of A0, run13 repeated: 27 checks pass, open only on its outline
  goal (7,915 against 6,530 um2); setup +15.0 ps, hold +9.2 ps.
- Top of A0 on slice e5 and sequencer run13: global route +8.05 ps after
  the reroute repair's new retry took GRT-0183; detailed route to 12 M6
  markers; the routed change stage ran for the first time and was mended
  twice; final stage +4.99 ps setup and +6.6 ps hold. Sign-off
  (``build/signoff/are_top-a0``): setup and hold met in both modes; fails
  on port-register skew (74.0 ps at SS, 57 of 2,189 registers over 53.3 ps),
  slew (38 pins in func, 104 in shift), the 11 M6 markers at the partitions'
  pin windows (one short between two top nets, which LVS also finds), the
  drop (5.18% on VDD and 2.73% on VSS against 2.4%) and the deck (see the
  top's record).

What is open, and the next step for each
----------------------------------------

- The top on slice e6: build it (``make gds-top bumps``) and sign it off;
  that removes e5's M4.W.3 markers from the top's deck run.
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
