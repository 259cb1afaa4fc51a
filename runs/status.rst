Status of the fifth routing pass
================================

This is the state of A0 after the clean-checkout run of ``make signoff`` on
commit 7c8b567 (the fifth routing pass, ``runs/route/fifth_pass.rst``), on
the netlists of commit 254057b, with the changes made since then in its
first paragraph. The README keeps the summary and the table of targets.

Since the figures below, the rules of the end-to-end credits have changed
against the deadlocks M1 and M3 (commit f4905c6): a sum without a credit
stays in the bank and its line owes it, and a partial to a partner whose own
partial is parked here goes as a paired partial. The bench's twelve runs pass
on the changed RTL (three of them carry the new cases crossed_lines,
full_loads and paired), the four-state check passes, and ``make model`` passes
12 of its 13 runs, with messages_owed_rounds timing out at 300 s. A review of
the changed rules left five findings open (R1 to R5 in
``doc/design_review.rst``, R1 a possible read of an owed result before its
sum is written). The new cases have not yet been run against the frozen
rules, coverage and mutants have not been run on the changed RTL, and no
layout has been built from it: every layout figure below comes from the
netlists of commit 254057b.

The RTL is frozen at commit 254057b (*Dachstein-ARE specification*, RTL
freeze). ``make -j3 signoff THREADS=8 SIGNOFF_JOBS=4`` has run from a clean
checkout of commit 7c8b567 with an empty ``build/`` (fifth routing pass,
``runs/route/fifth_pass.rst``; 5 h 38 min, 23:05 to 04:44 UTC): every level of A0 was
synthesized, placed, routed and streamed to GDS, and has a complete
``signoff run`` report in both modes; the own target and drop checks, the
scan shift simulation and B0's placement ran in the same make. Flat timing
started there before the top's sign-off had written its parasitics and
stopped without a verdict (fixed in commit 4f061f9); it was then run by
make in the same tree. Nothing is signed off: the slice and the sequencer
are SIGNOFF OPEN (the slice after its routing, deck and LVS rows were
removed, since nothing failed under them), and the top is SIGNOFF FAIL on a
new miss of 0.6 ps in its port skew and on rows under which nothing failed
any more. Repeated on the same layout with its rows brought up to date but
the deck's, the top's run passed 23 checks and failed on that row alone,
which was then removed; every failing check now stands in
``signoff/pending`` with its figure, but no top run has been made with the
final list.

Closed so far:

- the bench's twelve runs pass on the RTL and on the final netlists of every
  level (gate-level simulation); coverage is 100% of lines at every level
  and at least 97% of branches (``runs/bench/coverage.rst``); the mutant draws
  catch 28 of 30 at the top, 30 of 30 in the slice and 29 of 30 in the
  sequencer, and every survivor is proved or argued equivalent
  (``runs/bench/mutants.rst``);
- no global route overflows: the slice 0 (was 17), the sequencer 0 (was
  10) and the top 0, with the repaired placement routed in a session of its
  own (commit 7c8b567);
- the slice routes clean: 0 router markers, 0 shorts and 0 opens in
  sign-off's count, and its deck and LVS pass; it passes 23 checks (was
  20) and is open only on drop, slack, clocks, electrical and the record;
- the sequencer passes 21 checks, among them clocks and its drop (0.19%),
  and its hold is met at every corner; the top passes gate-level
  simulation, equivalence, the RTL and netlist checks, structure,
  crossings, placement, macros, grid, power, corners, parasitics, LVS (no
  short, was 1), the deck (nothing in its 154 windows, was 2 markers) and
  the three constraint checks (``runs/signoff/``);
- router markers fell to 411 in the sequencer (was 1,959) and 4 at the top
  (was 15), all four M6 spacing markers at the partitions' pins; the
  sequencer's deck markers to 11 (was 54) and its shorts to 50 (was 76);
- the top's drop: sign-off's analysis draws a hard block's whole current at
  one node of each of its pins and reads 7.63% there; the project's own
  check, with the partitions' current along their pins and sign-off's own
  loads, reads 1.39% on VDD and 1.81% on VSS (limit 2.4%) and stands in
  (``tests/ir/README.rst``);
- the scan shift simulation passes every chain of every level on the final
  netlists, the top with both partitions linked (18,345 scan flops), and
  catches a planted broken chain (``tests/scan/README.rst``);
- the own target checks pass on the final databases for SLVT (12.4% of the
  engine), the partitions' starting utilization (50.4%, 56.3%), the
  channels (11.51 to 11.71 um) and the M7 reservation (no shape of the top
  on the 1,111 reserved tracks);
- B0 is placed at every level in the same make (slice 55.0%, sequencer
  58.3%, channels 9.08 to 9.28 um, 1,000 of 3,000 M7 tracks reserved);
  every floorplan and own target check passes (147,573 cells placed), and
  its west and north pins are identical to A0's in position and order.

Open:

- setup at SS: the slice misses by 377.9 ps, inside the adder of lane 2 of
  pipe 1, whose cells stand on both sides of the high-half register files;
  the sequencer by 229.3 ps from the header input ``rx1_hdr[13]`` and 185.1
  ps to ``rx1_hold``; the top by 230.4 ps on the header into the sequencer;
  flat timing reads -377.9 ps, -166.5 ps on the accept-or-hold path and
  -291.9 ps at the sequencer's boundary on ``rx1_hdr``;
- hold: the slice -63.8 ps at FF and the top -33.7 ps in shift at SS; no
  repair has run on any routed database;
- the sequencer's detailed route ends with 411 markers (78 shorts) after
  eleven iterations, where the deck finds 11 markers and LVS 50 shorts;
  the top's 4 M6 spacing markers lie between its wires at the partitions'
  pins and the partitions' own M6 obstruction;
- the slice's drop is 0.83% in sign-off's analysis (limit 0.6%), and the
  own check, with the register files' current along their pins, reads
  0.69% on VDD at a clock buffer beside the high-half register files;
- the slice's clock slew (183.9 ps at TT at 195 pins) and port skew
  (83.1 ps), and the top's port skew at SS (53.9 ps, limit 53.3, at 6 of
  2,189 port registers); Liberty's slew limit at every level, and ports
  without a buffer (slice 2, sequencer 80, top 11 scan outputs);
- the lane wires cross the slices on M7 mostly over their west half, not
  over the rows' width;
- the engine has 173,246 cells at the final stage, 28.3% over the
  specification's corrected 135,000;
- the deadlock fix (M1 and M3) is in the RTL but not closed: the model run
  messages_owed_rounds times out, the review's findings R1 to R5 are open,
  and the changed RTL has no layout yet.
