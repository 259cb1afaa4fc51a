Fifth routing pass: global routes free of overflow, and make signoff from a clean checkout (A0)
===============================================================================================

The fourth pass left the partitions' global routes overflowing by single
tracks (the slice 17, the sequencer 10) and had never run ``make signoff``
from a clean checkout. This pass found that the overflow came from routing
the repaired placement in the session of the repair, changed the global
route stage so that the repaired placement is routed in a session of its
own, and then ran ``make -j3 signoff THREADS=8 SIGNOFF_JOBS=4`` on a fresh
clone of commit 7c8b567, with an empty ``build/``. Every figure below comes
from that run unless a row names another; the netlists are those of commit
254057b (RTL freeze).

Global route after repair
-------------------------

The global route stage routes the placement, repairs slew, load and setup
on the route's parasitics, legalizes, and routes the repaired placement
again. In the fourth pass the second route ran in the session of the
repair and ended with 17 (slice) and 10 (sequencer) of overflow after its
15 congestion iterations, all in boxes of one track. The saved database of
that stage (``groute.odb``, the repaired and legalized placement) was routed
again in fresh sessions, with nothing else changed:

.. list-table:: Second global route of the fourth pass's repaired placements
   :header-rows: 1

   * - session
     - congestion iterations
     - slice overflow
     - sequencer overflow
   * - the repair's own (fourth pass, flow of commit 3f31c82)
     - 15
     - 17
     - 10
   * - fresh, database only (no constraints read, so no clock nets)
     - 15
     - 0 (after 13)
     - 7
   * - fresh, database only
     - 60
     - 0 (after 13)
     - 0 (after 29)
   * - fresh, as the stage now runs it (constraints read, 860 clock nets
       in the sequencer on M4 to M6)
     - 60
     - 0 (after 16, 4 min 26 s)
     - 0 (after 33, 11 min 14 s)

The slice's route is the same at 4 and 8 threads (361,106 um in both
database-only runs). Why the route in the repair's session ends worse was
not found; the router's log there prints ``EST-0026`` (missing route to a
pin) during the congestion iterations, which the fresh sessions do not.
The stage now writes the repaired placement (``groute.repaired.odb``) and
routes it in a new session with 60 congestion iterations (commit 7c8b567).
With global routes free of overflow, the detailed router's bound was raised
from iteration 3 to iteration 10 (it stops earlier when no marker is left).

make signoff from a clean checkout
----------------------------------

``make -j3 signoff THREADS=8 SIGNOFF_JOBS=4`` ran on a fresh clone of
commit 7c8b567 with the shared lock beside it and an empty ``build/``,
started at 23:05 UTC. Commit 9c080dd, one before, had put the top's
sign-off, the own checks, flat timing, the scan simulation and B0 into one
make, so that they run beside each other once their databases stand. The
stages before the global route repeated the fourth pass exactly (same
netlists, same placement slack: slice -280.03 ps after global placement and
+20.66 ps after detailed placement, sequencer -417.22 and -24.14 ps).

.. list-table:: Partitions of A0 in the clean-checkout run (flow of commit 7c8b567)
   :header-rows: 1

   * - level
     - overflow, first global route / after repair
     - setup at the global route, before / after repair
     - router markers by iteration
     - detailed route
     - setup (sign-off, SS)
     - hold (sign-off, worst corner)
   * - slice, fourth pass
     - 46 / 17
     - -400.3 / -414.7 ps
     - 13,453, 3,351, 2,446, 117
     - 48 min, stopped after iteration 3
     - -502.1 ps
     - -78.8 ps (FF)
   * - slice, this run
     - 46 / 0
     - -400.3 / -359.6 ps
     - 10,180, 2,805, 2,266, 94, 10, 5, 5, 0
     - 46 min, ended at 0 after iteration 7
     - -377.9 ps
     - -63.8 ps (FF)
   * - sequencer, fourth pass
     - 20 / 10
     - -309.2 / -108.5 ps
     - 21,121, 8,155, 8,006, 1,959
     - 61 min, stopped after iteration 3
     - -199.5 ps
     - met
   * - sequencer, this run
     - 20 / 0
     - -309.2 / -191.2 ps
     - 17,106, 8,386, 8,136, 2,155, 1,387, 1,005, 914, 773, 590, 476, 411
     - 98 min, stopped after iteration 10
     - -229.3 ps
     - met

The slice routes clean: sign-off's routing check reads 0 violations,
0 shorts and 0 opens, the flow's deck and LVS pass, and the slice's run
failed only on the three pending rows that no longer had anything under
them (``nothing fails under the pending row are_slice:routing: remove the
row``, and the same for drc and lvs). With those rows removed (commit
fced818) the same layout was signed off again: SIGNOFF OPEN with 23 checks
passing (was 20), open on ir, slack, clocks, electrical and record. The
sequencer's run is SIGNOFF OPEN with 21 checks passing; its 411 markers
(78 shorts) lie at x = 72 to 80 um, y = 22 to 34 um, where the deck finds 11
markers and LVS 50 shorts. Its later router iterations took about 8
minutes each for a few hundred markers.

Setup moved with the routes: the slice's worst path is still inside the
adder of lane 2 of pipe 1 (-377.9 ps, was -502.1), the sequencer's now runs
from the header input ``rx1_hdr[13]`` to ``g_egress[0].reserve_delay[2]_reg``
(-229.3 ps) and to the output ``rx1_hold`` (-185.1 ps). The slice's clock
slew fell from 285.7 to 183.9 ps at TT (195 pins over 60 ps); its worst pin
is still ``tx1_lanes[23]_reg/CLK``, on a leaf net of ten port registers
that carried 40.1 fF and 92 ps of wire delay in the fourth pass. In that
tree 105 clock nets span over 40 um; building the tree again from the same
placement with ``-distance_between_buffers 30 -sink_clustering_max_diameter
25`` or ``20``, ``20`` and clusters of 10 did not shorten the longest nets
(135.3 and 116.3 um, against 120.6 um), so the long nets are the tree's
upper levels across the slice's width, not its clusters; left open.

The top, on the routed partitions' views:

.. list-table:: Top of A0 in the clean-checkout run
   :header-rows: 1

   * - run
     - overflow, first global route / after repair
     - setup at the global route, before / after repair
     - router markers by iteration
     - detailed route
     - setup (sign-off, SS)
   * - fourth pass (flow of commit 8b8d252)
     - 0 / 0
     - -179.1 / -168.4 ps
     - 6,014, 1,035, 772, 17
     - 50 min, stopped after iteration 3
     - -139.9 ps
   * - this run
     - 0 / 0
     - -251.7 / -240.1 ps
     - 4,012, 902, 717, 17, 5, 5, 0
     - 40 min, ended at 0 after iteration 6
     - -230.4 ps

Its floorplan began at 01:38, once both partitions' views were written,
and its GDS was written at 02:53. The engineering-change stage changed no
cell, so the detailed route stands; it restored the partitions' M6
obstruction. Sign-off counts 4 M6 spacing markers (was 15 with 6 M6
shorts), all between wires at the partitions' west pins (x = 21.57 um) and
that obstruction, and LVS finds no short (was 1). The top's setup follows
the sequencer's view: the worst path is the header into the sequencer
(``rx1_flit[13]_reg`` to ``u_sequencer/rx1_hdr[13]``, -230.4 ps), which
inside the sequencer continues to the worst path there. Six of the 2,189
port registers stand 53.9 ps from the mean clock arrival at SS, 0.6 ps over
the limit (``link1_tx_flit[467]_reg/CLK``); TT and FF are within it. This
run's sign-off of the top is SIGNOFF FAIL, since the port skew miss and the
removed short were not on the pending list; both rows were brought up to
date (commit d148b1d) and the top's run repeated on the same layout.

Time line of the run (UTC, 15 cores, flow runs at 8 threads, make -j3):

.. list-table:: make -j3 signoff from a clean checkout of commit 7c8b567
   :header-rows: 1

   * - step
     - from
     - to
   * - synthesis of the three levels
     - 23:05
     - 23:07
   * - slice: floorplan to GDS and views
     - 23:07
     - 00:53
   * - sequencer: floorplan to GDS and views
     - 23:07
     - 01:38
   * - slice sign-off
     - 00:50
     - 01:19
   * - sequencer sign-off
     - 01:34
     - 02:03
   * - top: floorplan to GDS (on the partitions' final views)
     - 01:38
     - 02:53
   * - B0 placed at every level and checked
     - 01:43
     - 02:07
   * - scan shift simulation, own target checks (final)
     - 02:53
     - 03:10
   * - top sign-off
     - 02:53
     - 04:38
   * - own drop check and its planted fault
     - 04:38
     - 04:44

The make took 5 h 38 min of wall time and ended with exit status 2: by
design on the verdicts (slice FAIL on its stale rows, sequencer OPEN, top
FAIL), on the cell count (``make check-targets``) and on the slice's own
drop check, and by fault on flat timing, which ran before the top's
sign-off had written its parasitics and stopped without a verdict
(``ERROR missing build/signoff/are_top-a0/layout/final.v``). Commit
4f061f9 makes flat timing on the sign-off runs' files wait for those runs;
``make FLAT_STAGE=signoff flat-timing`` then ran in the same tree at that
commit (9 minutes; no sign-off run was repeated, since none of their
inputs had changed).

Top sign-off
------------

The top's run in the make was SIGNOFF FAIL with 22 checks passing: clocks
failed on a port skew of 53.9 ps at SS at 6 of 2,189 port registers
(limit 53.3 ps), and lvs and drc failed only on their pending rows, since
LVS finds no short and the deck nothing in its 154 of 770 windows. Open:
routing (the 4 M6 spacing markers), ir, slack, electrical, levels and the
record. The pending rows were brought up to date (clocks row added, lvs
row removed, commit d148b1d) and the run repeated on the same layout
while the first was still in its deck, so that the deck's row was still on
the list. The repeat run (4 jobs, 104 minutes) was SIGNOFF FAIL with 23
checks passing, on that row alone (``nothing fails under the pending row
are_top:drc: remove the row``), and open on routing, ir, slack, clocks,
electrical, levels and the record; the row was removed afterwards (commit
99d884f). No run of the top has been made with the final list.

Sign-off's drop analysis of the top again reads 7.63% on VDD and 6.38% on
VSS at the slices' middle column (the pending ``tool:`` row); the own
check, with each partition's current drawn along its pins, reads 1.39% on
VDD and 1.81% on VSS (limit 2.4%) and 5.57% / 4.22% with four times the
partitions' power (the planted fault, caught). The slice's own check reads
0.69% on VDD at ``clkbuf_4_12_0_g_pipe[1].stage3_clk`` (was 0.66%) and
0.48% on VSS, so the slice's drop stays open on its own account.

Flat timing and own checks
--------------------------

.. list-table:: Flat timing on the sign-off runs' netlists and parasitics (each mode and corner alone)
   :header-rows: 1

   * - mode, corner
     - setup
     - hold
   * - func, SS
     - -377.9 ps (1,418 endpoints)
     - -87.7 ps (529 endpoints)
   * - func, FF
     -
     - -63.8 ps
   * - shift, SS
     -
     - -64.9 ps
   * - shift, FF
     -
     - -32.1 ps

The accept-or-hold path misses by 166.5 ps (``rx1_flit[13]_reg`` through
the sequencer's header input to ``link0_rx_credit_reg``; was -96.5 ps), and
the worst boundary is the sequencer's ``rx1_hdr`` input (-291.9 ps). The
slices' worst boundaries are now ``cmd1_drain`` (-120.8 to -214.3 ps); the
fourth pass's ``cmd1_line`` to the bank read address is no longer the
worst. The scan shift simulation passes every chain of every level on the
final netlists, the top with both partitions linked (18,345 scan flops),
and catches the planted broken chain. The own target checks on the final
databases pass for SLVT (12.4% of 173,246 cells), utilization, channels
(11.51 to 11.71 um) and the M7 reservation, and fail on the cell count
(173,246, +28.3% over 135,000); each of their 19 planted bad inputs is
caught. B0 was placed and checked in the same make: every floorplan and
own target check passes, with 147,573 cells placed.

What this pass leaves open
--------------------------

- Setup at every level (slice -377.9, sequencer -229.3, top -230.4 ps) and
  hold in the slice and at the top; no repair runs on a routed database.
  The sequencer's header input ``rx1_hdr`` now carries the worst paths of
  the sequencer, the top and the accept-or-hold path.
- The sequencer's detailed route stops at iteration 10 with 411 markers,
  whose later iterations took about 8 minutes each; the top's 4 M6 markers
  at the partitions' pins.
- The slice's clock slew and port skew (the tree's upper levels across the
  slice's width), the top's port skew (0.6 ps over at SS), drop in the
  slice, Liberty's slew limit and unbuffered ports at every level, and the
  cell count.
