Hold, conflict-run and credit-flit rules in the bench
=====================================================

The hold window, the conflict runs, the per-flit hold bound, the credit-flit
age, the epoch change while enabled and the egress loss at the router's least
grant (*Dachstein-ARE specification*, Holds, End-to-end credits, Link credits,
Egress slots, Starting and changing epochs) are checked by the bench in its
link model in every run, and by ten cases and a part of ``owed_scan``.
The cases run inside six of the twelve runs, so the run count stays at
twelve.

Link model
----------

The link model checks these rules at the ports in every run:

.. list-table::
   :header-rows: 1

   * - rule
     - check
   * - per-flit hold bound
     - a flit that the router has presented again within 4 cycles of each
       of its holds is held at most 6 times, 7 when the hold of an epoch
       change is among them
   * - hold window
     - in a cycle in which either link had at least 4 holds in the 16
       cycles before (epoch-change holds left out, the change clears the
       count), no drain or owed send is decided, so a hold of one link must
       match a flit of the other link that is accepted or parked in the
       same cycle
   * - credit-flit age
     - a credit flit to partner k is seen only when the credits owed to k
       were not zero in any of the 16 cycles that end 11 cycles before it,
       and when no other flit to k was seen from 25 to 10 cycles before it
       (a departure restarts the age)
   * - flits across an epoch change
     - a flit of the old epoch that departs in the change's first cycle E or
       later carries no credits, and no credit flit of the old epoch departs
       in E or later
   * - barrier-flit wait
     - while a case enables it, each barrier flit is placed at most 16
       cycles after it is due: 3 cycles after ``barrier_arrive`` is on the
       pin, 2 cycles after the decision of the partner's flit that it
       follows, and never before the cycle after this tile's flit of the
       round before was placed

The bench sees an egress flit 3 cycles after its departure and a response 2
cycles after its decision, so E is 2 cycles before the bench sees the holds
of the change. The barrier latencies from the trigger to the bench, 15 cycles
from ``barrier_arrive`` and 12 from the partner's response, were derived from
the specification and match the shortest seen on the RTL in case
``barrier`` (15 cycles, longest wait 0).

The router model presents a held flit again behind the flits that wait, as
before, unless a case asks for a prompt router, which presents it again at
once, 3 cycles after the held presentation, or for a router that registers
its flit output as well and presents it again in cycle 4 of the held
presentation. The bench counts a credit as owed
from the response to the flit and as returned when it sees the flit that
carries it, so its count is never below the engine's and the age check can
only be too weak, never wrong.

Cases
-----

.. list-table::
   :header-rows: 1

   * - case (run)
     - what it drives
     - what it checks
   * - ``conflict_runs`` (``latency,duplicates,conflict_runs``)
     - loads on link 0 and paired round-3 partials, then loads, on link 1,
       all of bank 0, in every cycle with a prompt router; line 41, after
       one allreduce of its own, takes its round 0 with partner 1's round 1
       (sequence bit 1) parked in entry 10 behind ten early partials of
       idle lines, and partner 1's round 1 of the next allreduce (bit 0)
       arrives while the links yield
     - the loser of every bank conflict, from a model of the runs and the
       priority (a loss gives the link every conflict of the next 4 cycles,
       the older run wins, else the priority link; the priority passes to
       the other link after every conflict, whichever link won it), judged
       while no drain or owed send can go; at least one conflict decided by
       the priority after a run decided one against it; the next-sequence
       partial is parked beside the current one and the line completes both
       allreduces
   * - ``hold_bound`` (``skew,hold_bound``)
     - parked rounds 1 and 2 of ten lines become drainable on link 0, owed
       round-3 sums send on link 1, and line 60's load waits alone on link
       0 between round-0 partials, with a prompt router; loads of its bank
       on link 1 from its third hold on
     - the load is held at least 4 times (the yield is reached for one
       flit) and never more than 6, and holds fall in yield cycles
   * - ``credit_age`` (``barrier,credit_age,epoch_credit,epoch_barrier,ready_credit``)
     - one partial of partner 4 and then nine of partner 3 dropped by the
       line check, whose credits are owed back
     - the credit flit is seen exactly 27 cycles after the response that
       made the credit owed, carrying 1; partner 3's first carries 7 after
       27 cycles and the second carries 2, 26 cycles after the first
   * - ``epoch_credit`` (same run)
     - one credit owed to each of the six partners, 3 cycles apart on each
       link, and an APPLY with a new epoch and ENABLE set timed so that the
       credit flits depart from 4 cycles before E to 3 cycles after it;
       flits for another tile on link 1 in every cycle; before and after
       it, an egress census of link 0: results of 40 lines at round 5 with
       the router's credit returns stopped
     - a credit flit that departs before E is seen with the old epoch and
       1 credit, one that departs in E or later is not sent; the census
       spends exactly the router's credits, so an unsent credit flit has
       returned its egress credit
   * - ``epoch_live`` (``core_reset,epoch_live``)
     - a barrier that partner 0 never answers, then an APPLY with a new
       epoch and ENABLE set, with lines active, parked, drainable and owed,
       loads of idle lines on link 0 and flits for another tile on link 1
       in every cycle, and ahead of the loads the round-0 partials of six
       lines whose rounds 1 and 2 are parked, so that drainable entries
       are still undrained in E - 1; afterwards a barrier of the new epoch
     - both links held in one cycle (6 cycles after the ``reg_clk`` edge of
       the APPLY write), flits decided before it leave with the old epoch
       and no credits once they depart in E or later, later flits of the
       old epoch dropped with ``ERR_STATUS`` bit 0, no partial of a line
       that the new epoch has not loaded, STATUS idle (no line, entry or
       barrier left), every line accepted again in the new epoch from full
       credit counts, and the new barrier completes with no overrun
   * - ``egress_grant`` (``special,egress_grant``)
     - 96 lines loaded on link 0 wait at round 5, and paired round-5
       partials on link 1 send their results on link 0 in every cycle
       while barriers run, at grants of 16, 17 and 20 with the router's
       credit 2 cycles after it registers the flit (its limit), at 16 with
       3 cycles (beyond it), and at 16 with 2 cycles and loads of 32 more
       lines on link 0 beside the results
     - results that leave later than cycle 10 (owed), at first with none
       allowed at a grant of 17 or 20, since 7f9534f read against the K5
       check and since dc8ba06 judged by the replay of link 0 (see Review
       findings K2, K3 and K5); every barrier flit within its wait bound
       where the router meets its obligation, and every barrier completes
   * - ``epoch_barrier`` (``barrier,credit_age,epoch_credit,epoch_barrier,ready_credit``)
     - three epoch changes with ENABLE set, E taken as 4 cycles after the
       core cycle of the APPLY write: a barrier waiting at round 5 whose
       partner-5 flit is decided in E - 2; the same with the flit decided
       in E - 1 and a pulse on ``barrier_arrive`` in E - 2; a pulse in
       E - 1 with no barrier in flight
     - E lies where the bench put it; one ``barrier_done`` for the step in
       E - 1; none for the step in E, no overrun in ``ERR_STATUS``, no
       barrier flit after the change and STATUS idle; the barrier started
       in E - 1 sends its flits with the new epoch and completes
   * - ``ready_credit`` (same run)
     - after an APPLY with ENABLE clear, a router that pulses
       ``link0_tx_credit`` in every cycle from before the APPLY that sets
       ENABLE until 5 cycles after ``link0_ready`` rises, and grants
       nothing else; then an egress census of link 0
     - the census spends exactly the pulses in cycles c with
       ``link0_ready`` high in c + 2, so none of those while it is low
       further back is counted
   * - ``owed_scan``, last part (``drops,paired,owed_result,owed_scan``)
     - the owed round-3 line left waiting takes partner 3's next credit
       flit, with one credit owed to partner 3 for a partial dropped by the
       line check, and an APPLY with a new epoch and ENABLE set is timed so
       that the owed send departs a few cycles before E
     - the owed send departs 1 to 8 cycles before E and carries the 1
       credit owed to partner 3

R1 (an owed result read against the round-5 write) stays covered by the case
``owed_result`` as recorded in *Review of the owed lines and paired
partials*; it was not run again on a fault copy here.

Conflict priority
-----------------

Before commit 830e6c2 the specification gave a conflict without runs to the
link that lost the previous conflict. The case ``conflict_runs`` was written
to that rule and failed on the RTL of 520f22c at cycle 2013 (``conflict
runs: cycle 2013, link 1 held, expected link 0``): ``priority_q`` toggles at
every conflict, so after a conflict that a run decided against the priority
link the winner keeps the priority. A review of the specification took the
RTL's rule as the intended one and corrected the specification and the
interface in 830e6c2 (Holds, Both links). The case now follows the corrected
rule. It passes on the RTL of 07887d3, with one conflict in which the
priority kept by a run's winner decides, and fails on a copy of the RTL that
gives the priority to the loser of the last bank conflict, at the same cycle
2013 with the roles reversed.

Results
-------

The bench was built with the sign-off command's Verilator options, at
``-O0``, in build/scratch (``build.sh`` there). On the RTL of 520f22c ten of
the twelve runs passed and two failed, ``core_reset,epoch_live`` on
``HOLD_COUNT`` (the two flits held in the change's cycle were not counted)
and ``latency,duplicates,conflict_runs`` on the priority. On the RTL of
07887d3 with this bench (build/scratch/k7) all twelve pass, and so does the
sign-off bench check at every level (``k7-top-bench`` 16 of 16 items,
``k7-sequencer-bench`` and ``k7-slice-bench`` 15 of 15, under build/so; the
first two and ``k7-top-mutants`` were started on the bench with one unused
declaration of ``epoch_credit`` that was removed before the other runs). The
HOLD_COUNT
fix is confirmed: the count matches the bench in ``epoch_live``, and a copy
that counts ``hold_q`` alone fails there (``HOLD_COUNT (034) reads 0000016e,
expected 00000170``).

.. list-table:: Case figures on the RTL of 07887d3
   :header-rows: 1

   * - case
     - figure
   * - ``conflict_runs``
     - 13 conflicts, 11 decided by a run, 7 with both links in a run, 6
       decided by a run against the priority, 1 decided by the priority
       that the winner of such a conflict kept; line 41's round 0 taken at
       cycle 2000, the next round 1 at 2010, the links yielding from 1996
   * - ``hold_bound``
     - line 60's load held 4 times, 4 the most of any flit presented again
       within 4 cycles (bound 6); 12 cycles of yield with 1 hold in them
   * - ``credit_age``
     - 27 cycles, then 26 between two credit flits, as derived from the
       specification
   * - ``epoch_credit``
     - credit flits of partners 0, 3 and 1 depart 4, 3 and 1 cycles before
       E and are seen carrying 1; those of partners 4, 2 and 5 depart 0, 2
       and 3 cycles after E and are not sent; the census leaves 0 of the
       router's credits unspent before and after the change
   * - ``epoch_live``
     - held 6 cycles after the APPLY write's ``reg_clk`` edge on both links;
       3 flits of the old epoch left after the change; the new epoch's
       barrier completes with ``ERR_STATUS`` 0x03
   * - ``egress_grant``
     - see the table below

.. list-table:: Egress at the least grant (``egress_grant``, RTL of 07887d3)
   :header-rows: 1

   * - grant
     - router credit after registering the flit
     - link 0
     - results owed
     - barrier flits judged, longest wait
   * - 16
     - 2 cycles
     - results alone
     - 2 of 96
     - 18, 2 cycles
   * - 17
     - 2 cycles
     - results alone
     - 0 of 96
     - 18, 1 cycle
   * - 20
     - 2 cycles
     - results alone
     - 0 of 96
     - 18, 1 cycle
   * - 16
     - 3 cycles
     - results alone
     - 22 of 96
     - not judged
   * - 16
     - 2 cycles
     - results and loads of 32 lines
     - 44 of 128
     - 18, 4 cycles

A credit 2 cycles after the router registers the flit is the router's limit
in *Link credits*, and 3 cycles lies beyond its obligation, so the bound on a
barrier flit's wait is not judged there. At a grant of 16 and the router's
limit 2 of 96 results go owed, which the specification allows in the cycles
of owed-send picks, and a grant of 17 or 20 loses none, as it states. The
bench then saw the owed results but not the pick cycles, so that the loss
fell only in pick cycles was not checked (it is now, see *Replay of link
0*). On the RTL of 520f22c the same stream
gave 0 owed at 16 with 2 cycles and 18 with 3 cycles; the 22 and 2 now come
with the side-flit rule of 07887d3, under which a due barrier flit takes the
link's room from the sums. With loads of 32 more lines beside the results
two sums a cycle compete for link 0, the barrier flits wait at most 4 cycles
and all three barriers complete. On a copy with the side-flit wait removed,
a barrier flit of round 2 waits 75 cycles at a grant of 16.

Faults
------

Each check was seen to fail on a copy of the RTL with the fault selected by
a plusarg in the copy (rtl/ untouched). The first twelve rows are from the
copy of 520f22c in build/scratch/fault, the rest from copies of 07887d3 in
build/scratch/fault3 to fault6, whose runs with no plusarg pass.

.. list-table::
   :header-rows: 1

   * - fault
     - run
     - first failure
   * - yield at 16 holds (never)
     - ``hold_bound``
     - ``load of line 60 held while the links yield (4 and 0 holds in the 16
       cycles before), and link 1 took no flit``, then ``load of line 60
       held 7 times, each time presented again within 4 cycles``
   * - yield at 5 holds
     - ``hold_bound``
     - the same window failure at cycle 256
   * - credit-flit age 15
     - ``credit_age``
     - ``credit flit 26 cycles after the response, carrying 1; expected 27``
       and ``credit flit to partner 3 25 cycles after another flit to it``
   * - credit-flit age 8
     - ``credit_age``
     - ``credit flit to partner 4, although nothing was owed to it``
   * - flag table not cleared by the epoch change
     - ``epoch_live``
     - ``line 66 round-0 partial without a load``
   * - owed credit counts not cleared by the epoch change
     - ``epoch_live``
     - ``credit flit to partner 5, although nothing was owed to it 11
       cycles before`` and ``engine returned 3 credits to partner 5, owes
       0``
   * - no hold in the epoch change's cycle
     - ``epoch_live``
     - ``epoch change: no cycle in which the presented flits were held``
   * - a credit in the header of flits of the old epoch
     - ``epoch_live``
     - ``link 0: flit of the old epoch carries 1 credits 4 cycles after the
       change``
   * - no hold on link 0 in the epoch change's cycle
     - ``epoch_live``
     - ``epoch change: held on links 10, expected both``
   * - egress credit pulses registered one cycle late in the sequencer
     - ``egress_grant``
     - ``2 results owed at a grant of 17 and 0 at 20; a grant of 17 must
       lose nothing to the credit loop``
   * - ``same_bank_q`` inverted (``are_sequencer.sv``, conflict run)
     - ``conflict_runs``
     - ``cycle 291, link 1 held, expected link 0``
   * - link-0 sequence compare of the lookup copy stuck at 1 for entry 10
       (``are_seq_tags.sv``)
     - ``conflict_runs``
     - ``no progress for 4000 cycles`` (the next-sequence partial dropped as
       a duplicate)
   * - priority to the loser of the last bank conflict
     - ``conflict_runs``
     - ``cycle 2013, link 0 held, expected link 1``
   * - ``HOLD_COUNT`` from ``hold_q`` alone
     - ``epoch_live``
     - ``HOLD_COUNT (034) reads 0000016e, expected 00000170``
   * - drain candidates (``pick_valid_q``, ``candidate_valid``) not cleared
       by the epoch change
     - ``epoch_live``
     - ``line 23 sent round 5, expected round 0`` (an old entry drained in
       the new epoch)
   * - owed-line read (``owed_valid_q``) not cleared by the epoch change
     - ``epoch_live``
     - ``line 33 sent round 1, expected round 0`` (an old line's owed send
       in the new epoch), then STATUS not idle
   * - barrier unit not cleared by the epoch change
     - ``epoch_live``
     - ``STATUS after an epoch change while enabled (018) reads 0000001e``,
       then ``barrier round is 1, expected 0``
   * - credit flit of the old epoch sent at a departure in E
     - ``epoch_credit``
     - ``link 1: credit flit of the old epoch to partner 4 sent, departed 0
       cycles after the change's first cycle``
   * - egress credit of an unsent credit flit not returned
     - ``epoch_credit``
     - ``egress census: the engine stopped with 2 of the router's link-0
       credits unspent``
   * - a due barrier or credit flit does not take the link's room
       (``side_wait`` low)
     - ``egress_grant``
     - ``barrier flit of round 2 seen 87 cycles after its partner's flit, a
       wait of 75 cycles (0 to 16)``

The first flit-across-epoch check was written to start 2 cycles after the
bench saw the holds, which left out departures in E and E + 1; it now starts
at departures in E. The first version of ``epoch_credit`` took the bench's
view of a departure as 2 cycles, and its first runs on the RTL flagged a
credit flit that departed in E - 1 as missing; a copy of the bench that
printed the sequencer's departures (build/scratch/dbg3) showed it sent with
1 credit, as specified, and the bench was corrected.

Epoch-change barrier, ready rise and owed send
----------------------------------------------

These checks answer K4, K8 and K10 of *Design review*, Review of the fixes of
H1 to H5, and two survivors of the sequencer's draw. They were written from
*Dachstein-ARE specification*, Link credits and Starting and changing
epochs, and run on the RTL of 07887d3 (unchanged on main since) with the
bench built at ``-O0`` in build/scratch/v8, where all twelve runs pass.

``epoch_barrier`` places E from the APPLY write, 4 cycles after the core
cycle in which the write is taken (the same offset that ``epoch_live``
measures from its ``reg_clk`` edge), and fails if the held flits show another
cycle. The bench drives a flit or a pulse in the cycle it names and sees the
pins one cycle late, which puts partner 5's flit on the pins in E - 3 or
E - 2 and the ``barrier_arrive`` pulses in E - 2 and E - 1.

``ready_credit`` uses a router that breaks its obligation on purpose and
pulses while ``link0_ready`` is low. The census can only count credits, so
it shows which pulses the engine took, but not in which cycle.

.. list-table:: Figures on the RTL of 07887d3 (build/scratch/v8)
   :header-rows: 1

   * - case
     - figure
   * - ``epoch_barrier``
     - E 4 cycles after the APPLY write in all three changes; 1, 0 and 1
       ``barrier_done`` pulses (the last after the new epoch's barrier);
       ``ERR_STATUS`` as expected
   * - ``ready_credit``
     - 25 pulses from 19 cycles before the rise of ``link0_ready`` to 5
       after it, 8 counted (from the second cycle before the rise), census
       0 unspent
   * - ``owed_scan``, last part
     - the owed round 3 of line 21 departs 3 cycles before E, so it was
       decided in E - 8, and carries 1 credit
   * - ``epoch_live``
     - 8 flits of the old epoch leave after the change (3 before the drain
       burst)

Each new check was seen to fail on a copy of the RTL in build/scratch/fault7,
with the fault selected by a plusarg (rtl/ untouched); the same copy with no
plusarg passes the four runs.

.. list-table::
   :header-rows: 1

   * - fault
     - run
     - first failure of the new check
   * - barrier's ``done`` not overridden by the clear (a step in E pulses
       ``barrier_done``)
     - ``barrier,...,ready_credit``
     - ``barrier_done without a barrier in flight``, then ``epoch barrier:
       barrier_done pulsed for a step in the change's first cycle``
   * - the barrier unit takes the clear one cycle early (from the
       unregistered epoch)
     - ``barrier,...,ready_credit``
     - ``epoch barrier: 0 barrier_done pulses for a barrier whose last step
       is in E - 1, expected 1``
   * - ``barrier_arrive`` one register stage shorter
     - ``barrier,...,ready_credit``
     - first the wait check of ``barrier`` (``barrier flit of round 0 seen
       14 cycles after its barrier_arrive``), and in ``epoch_barrier`` the
       pulse of E - 1 is cleared and its barrier never completes (``no
       progress for 4000 cycles``)
   * - the egress count's hold on the enable taken one cycle late
     - ``barrier,...,ready_credit``
     - ``egress census: the engine stopped with 1 of the router's link-0
       credits unspent``
   * - no credits in round-3 partials of odd lines (a stand-in for a
       departure before E that loses its credits)
     - ``drops,paired,owed_result,owed_scan``
     - ``owed scan: owed send departing before the epoch change carries 0
       credits to partner 3, expected 1`` (the credit-flit age check fails
       earlier in the run on the same fault)
   * - ``candidate_valid`` not cleared by the epoch change (sequencer
       mutant 103)
     - ``core_reset,epoch_live``
     - ``line 46 sent round 2, expected round 0`` (an old entry drained in
       E + 1)
   * - the lookup copy's link-0 sequence compare reads 1 for entry 10
       (sequencer mutant 1)
     - ``latency,duplicates,conflict_runs``
     - ``no progress for 4000 cycles`` (the next allreduce's round 1
       dropped as a duplicate)

After the rewrite described under Build time, the same faults were run
again (build/scratch/fault8, and fault10 for ``ready_credit``), and each
gave the same first failure at the same cycle.

The fault for K8 is not an epoch fault. A departure before E cannot lose its
credits through a causal fault of the epoch logic, because the engine learns
of the change only in E, so the copy drops the credits of the partial
itself. The check is there to hold the rule of Starting and changing
epochs, that a flit departing before E carries credits as usual.

No check was written for K3 at first. A router in the bench that presents a
held flit again in cycle 4 instead of 3 was tried in ``hold_bound``, whose
drains of link 0 come about every third cycle, so a load presented every 4
cycles was held at most once there and a window of 15 decisions changed no
outcome. The case ``hold_edge`` answers K3 with drains that come every fourth
cycle (see *Review findings K2, K3 and K5*).

Build time
----------

The first sign-off runs with the cases above (``s4-top-bench``,
``s4-sequencer-bench`` and ``s4-top-mutants`` under build/so) ended with
``ERROR ... make had not finished after 60 minutes`` in the C++ build at
``-O1``. Verilator inlines every task that a process calls, so the bench's
main process was one C++ coroutine that held every case: 421,876 lines in
``s4-top-bench``, against 393,489 in ``k7-top-bench``, whose whole bench
check took 291 s. The three ``fork ... join_none`` blocks of the new cases
also captured a task-local flag, which Verilator moved into three
``VDynScope`` class objects allocated inside that coroutine.

The forks were replaced first (a background writer process that looks at
each falling edge), and then the event wait (a poll of a write count). Each
build was timed at ``-O1`` on one thread in build/scratch, on a machine
loaded by routing jobs (load about 11):

.. list-table::
   :header-rows: 1

   * - build
     - largest coroutine (lines)
     - result
   * - ``tA``: forks replaced, event wait kept
     - 428,000 (about)
     - big file still compiling after 11 min, stopped
   * - ``tB``: forks and event wait replaced
     - 428,864
     - big file still compiling after 20 min, stopped
   * - ``k7giant``: the big file of ``k7-top-bench`` compiled again
     - 393,489
     - still compiling after 14 min, stopped
   * - ``tD``: cases shared out among four runner processes
     - 128,005
     - built in 828 s; runner files 2 min, 6 min 50 s, 1 min 13 s and
       about 2 min

The forks and the event wait were therefore not the cause. gcc's time grows
much faster than the size of one coroutine (a sample of the compiler showed
it in ``compute_may_aliases`` and ``update_ssa``), and the old bench was
already close to that limit. The bench now hands each case to one of four
runner processes, and the main process waits until that runner is idle
again, so each case still starts in the same time step. The APPLY writes
that a case must watch go through the background writer. The checks are
unchanged.

``ready_credit`` then failed (``egress census: line 0 did not reach round
5``), with 24 pulses of which 7 were counted instead of 25 and 8. The loop
that closes the pulse window read the write's end flag in the same time
step in which the writer set it, and which process ran first had changed
with the runners. The loop now leaves in the cycle after the write's last
edge whatever the order. The case then passed only with the window closing
5 cycles after the rise, not 4, and the cause of that was found later
(*Review findings K2, K3 and K5*, Two faults of the bench): the window was
not the cause.

With that change the bench checks pass at every level (``s6-top-bench``
16 of 16 in 89 s at 3 threads, ``s6-sequencer-bench`` 15 of 15 in 90 s,
``s6-slice-bench`` 15 of 15 in 81 s), and ``ready_credit`` again reports 25
pulses, 8 counted.

Not reached or not run
----------------------

- The coverage checks ran on the rewritten bench (*Bench coverage*).
- The bound of 6 holds of one flit: ``hold_bound`` reaches 4 on the RTL.
- K2 and K3 have directed cases since *Review findings K2, K3 and K5*, and
  K5 is judged by the replay of link 0 described there. K1, K4, K6, K8, K10, H5 and the HOLD_COUNT fix are covered by
  the cases above.
- The fall of ``linkN_ready``: the pulses of its last two cycles are lost
  with the count, which the bench cannot see, since the count restarts
  from 0 at the next rise.
- A first attempt at the saturated stream of ``egress_grant`` loaded lines
  128 to 191, which the engine drops by the line check at the active line
  count of 128 while the bench counted them as taken, and the run stopped
  on ``no progress``; the case now loads lines 96 to 127.

Review findings K2, K3 and K5
-----------------------------

Two cases and one check answer the three findings of *Design review*,
Review of the fixes of H1 to H5, that had no bench test. They were written
from *Dachstein-ARE specification*, Holds, Drains and Link credits, and from
the outcomes table of *Dachstein-ARE interface*. The specification does not
fix the cycle in which a drainable entry is first drained, so each case
places its flits in the cycle in which the RTL's drain candidates present
the entries (4 cycles after the decision that made them drainable), checks
from the egress that the drains were decided in the cycles it assumes, and
fails with a message of its own when the stimulus misses them. The cases
run in the third runner process, at the end of the run
``skew,hold_bound,hold_edge,drain_conflict``, so the bench keeps twelve runs
and four runners.

.. list-table::
   :header-rows: 1

   * - case
     - what it drives
     - what it checks
   * - ``hold_edge`` (K3)
     - round-0 partials of lines 72, 75, 76, 79 and 80 parked while the
       lines are idle; their loads on link 1 presented 4 cycles apart, from
       4 cycles before line 70's load on link 0; a router that presents the
       held load again in cycle 4 of each held presentation
     - the load is held at its presentations 0, 4, 8 and 12 (by the drains
       of lines 72 to 79, whose round-1 partials leave exactly 9, 13, 17 and
       21 cycles after its first presentation), and at its fifth
       presentation, 16 cycles after the first, it must be taken, because
       the 16 cycles before that decision hold four holds of link 0 and no
       drain may take its pipe; line 80's parked round 0 drains afterwards
   * - ``drain_conflict`` (K2)
     - park-port conflicts without a run until one is won by link 1, which
       leaves the priority at link 0; then line 91's round 2 on link 0 (its
       round 3 parked) and line 90's load on link 1 (its round 0 parked) in
       one cycle, and 4 cycles later an early partial on each link
     - link 0 drains (line 90's round 1 leaves 9 cycles after the conflict's
       presentation, at once), link 0's partial is parked at once, link 1's
       partial is held, link 1 does not drain in that cycle (line 91's round
       4 leaves later); in the next park-port conflict without a run link 1
       wins, so the priority passed to link 1 once
   * - ``egress_grant`` (K5)
     - before each stream, partner 0 keeps this tile's credits, so of 15
       more lines loaded on link 0 the last 4 owe their round-0 partials
       for want of a partner-0 credit; during the stream of results (grants
       16, 17 and 20, the router's credit 2 cycles after it registers the
       flit) partner 0 returns one credit every 20 results, so each owed
       line is picked while link 0 runs at its limit
     - link 0's egress replayed from the ports (*Replay of link 0*); a
       result may miss its egress credit only in the cycle of an owed-send
       pick and only at a grant of 16, where at least one must

The first K5 check (bench of 7f9534f) explained each owed result by a due
barrier flit waiting in its cycle, by every slot of its window carrying a
flit in the end, or, at 16 only, by an owed send decided in the next cycle.
It was a necessary condition only. Its slot view came from the flits that
left, and a sum that missed its credit in a pick cycle leaves a free slot
that later sums or the owed send itself fill, so such a loss was also read
as a full window, and a loss of credit at a grant of 17 passed the same way.
The check before it, that no result is owed at 17 and 20, no longer holds
on this stream: the owed sends of the 4 lines are extra flits on a link that
carries a result in every cycle, so a result decided in the cycle of an owed
send finds no second slot and goes owed at every grant. The replay of
dc8ba06 replaced both.

Whether the stream reaches the loss was established on a copy of the bench
that prints the sequencer's room signals for every sum that goes owed
(build/scratch/dbg7, not kept, since the bench must not reach inside the
design). At a grant of 16, 3 of the 5 owed results had a free slot
(``slot_free_one``) and no credit (``egress_room1`` low) in a cycle with the
pick's ``egress_hold`` set, and the other 2 fell in cycles of a waiting
barrier flit (``side_wait``). At 17 and at 20 no result missed a credit: 6
of 7 found no second slot behind the owed send of their cycle and 1 met a
waiting barrier flit or no slot at all. This agrees with *Dachstein-ARE
specification*, Link credits: at exactly 16 a sum of the pick's cycle can
find a free slot and no credit, and 17 or more avoid this loss. The bench
check of 7f9534f alone did not show it, and the replay does.

Two faults of the bench
~~~~~~~~~~~~~~~~~~~~~~~

``epoch_barrier`` run alone failed with ``ERR_STATUS (01c) reads 00000083,
expected 00000003``. The first ``barrier_arrive`` pulse of each change was
driven right after ``core_cycles``, which returns on the rising edge, so the
pin register took the pulse on that edge and on the next. A trace of a copy
of the bench showed the pin high at cycles 110 and 111, the sequencer's
``arrive_q`` at 112 and 113, and the barrier unit's overrun at 114, because
the second cycle of the pulse met the barrier that the first had started.
The specification gives ``barrier_arrive`` as a one-cycle pulse and flags a
pulse while a barrier is in flight as an overrun (Barrier), so the RTL was
right and the bench wrong. In the whole run the overrun that ``barrier``
flags on purpose had already set bit 7, which hid the fault and also made
the check of K10 (no overrun for a pulse in E - 2) unable to fail there. The
pulse now starts a quarter cycle after an edge, as in the other cases, as
does the fifth barrier of ``barrier``, which followed ``wait_quiet`` in the
same way, and ``ERR_STATUS`` is cleared before each change. The pulse in
E - 2 of the second change was on the pin in E - 2 as intended (cycle 404
against E = 406 in the trace) and flagged nothing.

``ready_credit`` passed only with the pulse window closing 5 cycles after
the rise of ``link0_ready``. The failure was reproduced on a copy of the
bench with the loop exit that was in place before the runners' fix: the
census stopped with ``egress census: line 0 did not reach round 5`` for 23
pulses with 6 counted and for 24 with 7. A trace showed the engine's link-0
count and the bench's equal (7 and 7), while the dump read ``egress
credits 7 0``, with every line at round 3, whose partial leaves on link 1.
The case gives link 1 its 20 credits after the loop, and the router model
sees the rise a cycle after the pins show it and then sets both links'
counts to the grant, which is 0 in this case. When the loop left in the
cycle in which the pins showed the rise, link 1's credits were overwritten
and link 1 never sent. The window's length only moved the loop's exit. The
RTL counts as the specification says (a pulse in cycle c counted when
``linkN_ready`` is high in c + 2). The loop now waits until the router model
has seen the rise on both links, and the window closes 5 cycles after the
rise, counted from the rise. On a copy that closes it 2, 3, 4 or 6 cycles
after the rise the case passes, with 5, 6, 7 and 9 pulses counted.

Fault copies
~~~~~~~~~~~~

The new checks of K2, K3 and K10 were seen to fail on a copy of the RTL
(build/scratch/fault_s5, rtl/ untouched) with the fault selected by a
plusarg. The same copy with no plusarg passes the runs named. The K5 check
of this bench was not seen to fail on any fault tried (the last three rows).
The replay that replaced it fails on each, see *Replay of link 0*.

.. list-table::
   :header-rows: 1

   * - fault
     - run
     - first failure
   * - window of 15 decisions instead of 16
     - ``hold_edge``
     - ``link 0: load of line 70 held while the links yield (4 and 0 holds
       in the 16 cycles before), and link 1 took no flit in that cycle``,
       then ``hold edge: line 70's load held at its presentation 16 cycles
       after its first, with 4 holds of link 0 in the 16 cycles before that
       decision`` (the window check of ``skew`` and ``hold_bound`` fails
       first in the whole run)
   * - priority toggled once for each conflict of a cycle
     - ``skew,hold_bound,hold_edge,drain_conflict``
     - ``drain conflict: in the next park-port conflict link 0 was held 0
       times and link 1 1 times; the priority must be link 1's``
   * - the park port read against the priority after the drain conflict
     - ``skew,hold_bound,hold_edge,drain_conflict``
     - ``drain conflict: link 0's partial held 1 times (taken at 7), link
       1's 0 times; expected link 0 parked at once and link 1 held``
   * - overrun flagged in the epoch change's first cycle
     - ``barrier,credit_age,epoch_credit,epoch_barrier,ready_credit``
     - ``ERR_STATUS after a barrier_arrive in E - 2 that met a barrier in
       flight (01c) reads 00000083, expected 00000003``; before the clear
       of ``ERR_STATUS`` this whole run passed on the same fault
   * - a barrier or credit flit placed on one free credit instead of three
     - ``special,egress_grant`` (bench of e428597)
     - not caught: the stream then loses no result at 16 (0 of 96 owed) and
       the K5 check has nothing to judge
   * - a sum needs two free egress credits instead of one (build/scratch/
       fault_k5, bench of 7f9534f)
     - ``special,egress_grant``
     - not caught: 14 results owed at 16 and 9 at 17, every one read as a
       full window or a waiting barrier flit, which is the limit stated
       above
   * - a sum of link 0 loses its room every 50 cycles (same copy)
     - ``special,egress_grant``
     - the RTL's own assertion that an owed send finds room stops the run
       first, so the K5 check is not reached

.. list-table:: Case figures on the RTL as it stands at e428597 (build/scratch/t1)
   :header-rows: 1

   * - case
     - figure
   * - ``hold_edge``
     - line 70's load held at presentations 0, 4, 8 and 12, taken at 16;
       round 1 of lines 72, 75, 76 and 79 seen 9, 13, 17 and 21 cycles
       after the first presentation, of line 80 at 26 (drained in the cycle
       after the load was taken)
   * - ``drain_conflict``
     - link 0's partial parked at once, link 1's held once; line 90's
       round 1 seen 9 cycles after the conflict's presentation, line 91's
       round 4 10 cycles after; the next park-port conflict held link 0
   * - ``egress_grant`` (bench of 7f9534f, build/scratch/t2)
     - at 16: 5 results owed, 2 while a barrier flit waited and 3 read as a
       full window (the probe's 3 pick-cycle losses); at 17 and 20: 7 each,
       1 while a barrier flit waited and 6 with a full window; before the
       owed lines were added the stream lost 2 of 96 at 16, both in full
       windows, and none at 17 or 20
   * - ``ready_credit``
     - 25 pulses from 19 cycles before the rise to 5 after, 8 counted

Sign-off runs
~~~~~~~~~~~~~

On the bench of 7f9534f (RTL unchanged), each check in its own folder under
build/so, with ``signoff run signoff/<level>.toml -D revision=a0 -j 4 --only
bench --out build/so/s5b-<level>-bench``:

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - ``s5b-top-bench``
     - PASS, 16 of 16 items (101 s); ``bench_flits_per_link_cycle`` 1,
       ``bench_sum_latency_cycles`` 7,
       ``bench_contended_flits_per_link_cycle`` 0.8111
   * - ``s5b-sequencer-bench``
     - PASS, 15 of 15 items (87 s); same figures
   * - ``s5b-slice-bench``
     - PASS, 15 of 15 items (102 s), all four copies tested; same figures

The bench of e428597, before the owed lines of ``egress_grant``, passed
``s5-top-bench``, ``s5-sequencer-bench`` and ``s5-slice-bench`` in the same
way. The draws and the coverage checks on 7f9534f are in *Bench and
mutants* and *Bench coverage*.

Replay of link 0
~~~~~~~~~~~~~~~~

Since dc8ba06 the bench judges K5 by replaying link 0's egress decisions
after each stream of ``egress_grant`` at the router's limit without loads
(grants 16, 17 and 20). The replay uses the ports alone and these timings
of *Dachstein-ARE specification*, Pipeline, Egress slots and Link credits,
counted in the bench's cycles:

.. list-table::
   :header-rows: 1

   * - event
     - seen by the bench
   * - round-5 partial presented in cycle p
     - its result decided in p + 1
   * - sum decided in cycle T with a wait of w slots
     - T + 8 + w (w from 0 to 3); later means owed
   * - barrier flit placed in cycle X
     - X + 12
   * - credit pulse driven in cycle c
     - counted from the decision of c + 3

The results' decisions, the barrier flits' placements and due cycles, the
credit pulses, the holds of link 1 and the yield are known from the ports.
The decision cycles of the owed sends are not. The stream first waits until
every link-0 credit has returned and no flit is in flight, so the replay
starts from the full grant. It then follows every path that takes a pick or
none in each cycle, with these rules:

- the owed send is the first sum of its cycle, takes the first free slot of
  its window, and comes 5 or more cycles after its line went owed;
- a pick needs an egress credit beyond the owed send's and no barrier flit
  requested, and lowers the room of the sums of its cycle by one;
- a barrier flit is placed on three credits, and while it waits with fewer
  the link's sums find no credit, except in the cycle of an owed send;
- a result takes the first free slot that is left when a credit remains
  beyond those of the owed send and the pick, and otherwise goes owed;
- link 1's paired partial is held exactly in the cycle of an owed send of
  its bank, since the internal operation takes its pipe and bank first
  (Both links), and nothing else holds it in this stream;
- a flit is seen in a slot exactly when a decision took it.

A path ends at the first disagreement, paths of equal state are merged, and
the check fails when none is left or when more than 256 are open. Each owed
result is classed on the path that is left: a barrier flit waiting, no free
slot, no credit in the cycle of a pick, or no credit otherwise. The check
also fails on a result of the last class, on any of the pick class at 17 or
20, and when 16 has none of it, so the stream must keep reaching the loss.

The specification gives the due cycle of a barrier flit that follows this
tile's flit of the round before only as a bound (not before the cycle after
that placement). The RTL requests it one cycle later, because the barrier
unit steps on the registered placement, so the replay lets the request
start anywhere between the bound and the placement.

.. list-table:: Replay on the RTL of 4407a7b with the bench of dc8ba06 (build/scratch/final)
   :header-rows: 1

   * - grant
     - results owed
     - barrier flit waiting
     - no free slot
     - no credit, pick cycle
     - no credit otherwise
     - owed sends dated
   * - 16
     - 5
     - 2
     - 0
     - 3
     - 0
     - 9
   * - 17
     - 7
     - 1
     - 6
     - 0
     - 0
     - 11
   * - 20
     - 7
     - 0
     - 7
     - 0
     - 0
     - 11

Two paths are left in each stream, and they differ only by a pick in the
last cycle replayed. A copy of the bench that also printed the sequencer's
``pick_go``, ``send_now``, ``egress_have1``, ``egress_have3`` and
``side_request`` (build/scratch/d5, not kept) confirmed the replay. A count
kept from the ports with the sequencer's own picks matched
``egress_have1`` and ``egress_have3`` in every cycle of the three streams,
the replay's picks were the sequencer's at 16 and 17, and at 20 it dated
the first of 11 picks 3 cycles late (4661 against 4658), with the same
classes. The 3 pick-cycle losses at 16 are those at decisions 1924, 1944
and 1984, where ``egress_room1`` was low with ``slot_free_one`` high. The
barrier due cycles were the only disagreement found while the replay was
written (the first version took the bound as exact and lost every path at
16).

Each fault below was put into a copy of the RTL (build/fault_k5, rtl/
untouched, the fault chosen by the plusarg ``k5fault``) and run in
``special,egress_grant`` with the bench of 4407a7b and with that of dc8ba06.
The copy passes both with no fault. The old bench's K5 check caught none.
Where the run still failed, the RTL's assertion that an owed send finds
room stopped it in the saturated stream, after the K5 check.

.. list-table::
   :header-rows: 1

   * - fault
     - bench of 4407a7b
     - replay, first failure
   * - a sum needs two free egress credits
     - 16 owed at 16 and 9 at 17, all read as full windows or waiting
       barrier flits; stopped by the assertion
     - at 16, decision 1901: the owed send's first free slot holds no owed
       send on every path
   * - the pick holds two credits against the sums of its cycle
     - 14 owed at 16, read in the same way; stopped by the assertion
     - at 16, decision 1919: the result should leave at 1929 and went
       owed, or link 1's paired partial was taken in the bank of the owed
       send
   * - the pick holds no credit against the sums of its cycle
     - passes (4 owed at 16)
     - at 16, decision 1925: link 1's paired partial held without an owed
       send in its bank; every path with the sequencer's pick in 1924 had
       ended before
   * - a barrier flit placed on two credits instead of three
     - passes (9 owed at 16)
     - at 16, decision 1908: barrier flit placed with 2 credits
   * - the pick's hold applied one cycle late
     - 14 owed at 16; stopped by the assertion
     - at 16, decision 1921: the owed send's first free slot holds no owed
       send

Every fault fails the replay at 16. The first two and the barrier fault
fail it at 17 as well, and none fails it at 20.

Before the hold rule was added, the copy with no hold of the pick passed the
replay: it dated the pick one cycle late, where the result of 1925 was held
and so showed nothing. The holds of link 1 tie an owed send to its cycle
whenever the two lines share a bank.

Sign-off runs with the replay
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the bench of dc8ba06 (RTL of 4407a7b), with ``signoff run
signoff/<level>.toml -j 3 --only bench --out build/so-bench-<level>``:

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - ``so-bench-top``
     - PASS, 16 of 16 items (158 s, against 138 s for ``so-base`` on the
       bench of 4407a7b); ``bench_flits_per_link_cycle`` 1,
       ``bench_sum_latency_cycles`` 7,
       ``bench_contended_flits_per_link_cycle`` 0.8111
   * - ``so-bench-sequencer``
     - PASS, 15 of 15 items (186 s); same figures
   * - ``so-bench-slice``
     - PASS, 15 of 15 items (158 s), all four copies tested; same figures

The replay's lines in the log of ``special,egress_grant`` there are those of
the table above. The machine ran layout jobs meanwhile (load about 17), so
the times are not comparable with earlier runs. The coverage checks and the
mutant draws were not run again on this bench.

The twelve runs of the scratch build (build/scratch/final, at ``-O0``) pass
as well, in 19 s together.

Not reached
~~~~~~~~~~~

- K5 is replayed only in the three streams at the router's limit without
  loads. The stream at 3 cycles has no barrier due cycles judged, and the
  saturated stream's round-0 partials need partner-0 credits that the
  ports do not show, so neither is replayed. Link 1's egress is not
  replayed.
- The replay does not model the pick's other conditions (the partner
  credit, the line's quiet cycles and the scan order), nor the exact due
  cycle of a barrier flit that follows the round before, so a path can
  pick or wait where the engine could not. This can only let a faulty
  egress pass, never fail a correct one, and the five faults above were
  caught regardless.
- The bound of 6 holds of one flit: ``hold_bound`` and ``hold_edge`` reach
  4.
- ``drain_conflict`` runs the case with the priority at link 0 only, as in
  the specification's example, and not its mirror with link 1.
