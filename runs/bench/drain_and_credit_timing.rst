Drain timing and the credit-gain forward in the bench
=====================================================

Three directed cases check the drain timing and the forward of end-to-end
credits that the specification gives (*Dachstein-ARE specification*,
Decision, Drains and End-to-end credits). They run after ``late`` and
``crossed_lines`` in the run ``+test=late,crossed_lines,drain_gap,drain_burst,credit_forward``,
since the design's bench allows at most twelve runs (a run of their own
failed the design check, 13 runs). A sum
decided in cycle D is on the pins in D + 7 when it leaves at once, and the
bench sees it one cycle later.

.. list-table::
   :header-rows: 1

   * - case
     - stimulus
     - assertion
     - RTL before the change
     - RTL after it
   * - ``drain_gap``
     - link 0 only, one line; partner 0's round-0 partial accepted in T,
       partner 1's round-1 partial presented one cycle behind it and parked
       in order in T + 1
     - round-2 partial on the pins in T + 10 (drain decided in T + 3)
     - fails: on the pins in T + 12
     - T + 10
   * - ``drain_burst``
     - lines 0 to 7 loaded on link 0; partner 1's round-1 partials parked
       early, then partner 0's round-0 partials in eight consecutive
       cycles from p0
     - last round-2 partial on the pins by p0 + 30; link-0 flits at most
       3 cycles apart while entries are drainable
     - fails: p0 + 39 (drains decided in p0 + 5, 8, 11, 17, 20, 23, 29, 32)
     - p0 + 23, flits at most 1 cycle apart
   * - ``credit_forward``
     - partner 0's 11 credits spent by eleven lines; its round-0 partial of
       the second line carries one credit and is accepted in T; a load on
       link 1 is decided in T + 1 and sends to partner 0
     - the load's round-0 partial on the pins 7 cycles after the load
     - fails: 12 cycles (the line became owed and left in an owed send)
     - 7 cycles

The bound of ``drain_burst`` follows from the rules: link 0 has 16
operations and can take one in every cycle from p0 + 1 to p0 + 8. After
that a cycle can only go idle when the candidate's line had an operation
two cycles before (at most once for each of the five later round-0
partials) or when the last entry became drainable in the cycle before, so
the last drain is decided by p0 + 22 and its sum is on the pins by p0 + 29,
one more for the credit flit that partner 0's owed credits place. The
spacing check was seen to fail on a copy of the RTL that drains at most
once in four cycles. ``credit_forward`` also checks that partner 0's partial
carried exactly one credit and that nothing was held.

Cases retimed to the new drain timing
-------------------------------------

Three cases were built around the drain candidate of the earlier RTL, which
offered an entry four cycles after the decision that made it drainable. They
keep their rules and are retimed to the specification's cycles:

- ``hold_edge``: link 1's loads come one cycle later (decided at
  first - 2 + 4i), so that their drains again fall in the cycles of line
  70's first four decisions. Line 70's load is held at its first four
  presentations and taken at its fifth, the drain sums are seen at first +
  9, 13, 17 and 21 as before, and line 80's drain is now checked at the
  exact cycle (first + 18, sum seen at first + 26), where before only its
  drain was checked.
- ``drain_conflict``: the two partials now meet the drain candidates at
  p0 + 4, one cycle earlier. Link 0 drains and parks, link 1's partial is
  held once, and link 1's drain is now checked at p0 + 5, where before it
  was only checked not to fall in the conflict's cycle.
- ``core_reset``: with the faster drains and credits no line was owed when
  the reset came. Line 47 is kept out of the random traffic and loaded on
  link 1 once link 0's egress credits are spent, so it is owed at round 0,
  and the case now requires that line itself to be owed for more than 20
  cycles at the reset (21 in the run).

Each tightened check was seen to fail on a planted fault: the drain one
cycle late after a lost conflict (``drain_conflict``, 11 against 10), a hold
window of 17 cycles (``hold_edge``, 27 against 26), and a bench that never
stops link 0's credits (``core_reset``).

The comment of ``hold_bound`` claimed owed round-3 sums on link 1; partner
3's held-back credits return at the start of the burst, so every round-3
sum leaves at once and the case decides no owed send. The comment now says
so; no check depended on it.

One change to the shared egress check: a result on link 0 can leave in the
same cycle as its own round-5 partial on link 1, and the check read link 0
first and reported the result as early. In that case link 1 is now read
first; the random sequences of the other runs are unchanged.

Bench result (``signoff run signoff/are_top.toml --only bench`` on the RTL of
this change): 16 of 16 items passed.

Owed send at an ENABLE pause
----------------------------

An owed send is picked one cycle ahead of its decision. The specification
drops it in its decision cycle when ENABLE is clear, because the link is then
not ready and its egress count reads 0 (*Dachstein-ARE specification*, Owed
sends and Link credits). The sequencer of commit 32512d5 decided such a send.
Its sum found no egress slot and never left, but the paired send still made
partner 0's parked partial drainable. The line then went on to round 1 while
partner 0 never received this tile's round-0 partial, so partner 0 could not
finish the line. Commit 3fa8b82 adds ENABLE to the decision of the owed send.

The case ``owed_pause`` runs last in
``+test=drops,paired,owed_result,owed_scan,owed_copy,owed_pause`` in all
three design files. Both links have 31 egress credits. Eleven loads on link
0, two cycles apart, spend partner 0's 11 credits, which partner 0 keeps.
Eight more loads (lines 11 to 18) are owed at round 0, and partner 0's
round-0 partials of them are presented in eight consecutive cycles from p0
and parked early, so their owed sends pair. CTRL is written with ENABLE
clear beforehand, and the APPLY handshake falls at p0 + 4 in the first of 16
passes and one cycle later in each further pass. Each pass starts with an
epoch change. Once both links are down, ENABLE is set again in the same
epoch, and the partners present the other partials of every line. The case
fails when:

- ready is not seen low 5 cycles after the APPLY handshake, or partner 0's
  partials are not taken from their presentations at p0 to p0 + 7;
- a round-0 partial is seen more than 6 cycles after the bench sees ready
  low, since link 0 then carries only owed sends, each in the first slot of
  its window, so it was decided with ready low;
- any of the eight lines has not sent its round-0 partial within 100 cycles
  of the new ENABLE, or sent it as another kind than a paired partial;
- a line does not finish after the pause (the sums are checked lane by lane
  as they leave), or no pass finds the APPLY among the owed sends.

A pass that loses a partial goes on to the next pass, whose epoch change
clears the line. The shared egress check now also fails a sum seen more than
9 cycles after the bench sees ready low, a cycle earlier than the 10 that it
allows a barrier or credit flit placed in the last cycle before the fall.

.. list-table::
   :header-rows: 1

   * - sequencer RTL
     - result of the run
     - first lines
   * - commit 32512d5
     - fails at the third pass (handshake at p0 + 6) on the design's
       assertion
     - ``%Error: are_sequencer.sv:1123: Assertion failed in are_top_tb.dut.u_sequencer``
   * - commit 32512d5, assertion removed
     - fails at p0 + 6 to p0 + 9, where the bench stops at 8 errors; a run
       without that limit also fails at p0 + 14 and p0 + 15
     - ``BENCH FAIL cycle 5396: line 17 sent round 1, expected round 0``,
       ``BENCH FAIL cycle 5491: owed pause: round 0 of line 17 never left, so
       partner 0 cannot finish the line (APPLY handshake at p0 + 6)``
   * - commit 3fa8b82
     - passes all 16 passes; 3 of the 8 paired partials leave before the
       pause at p0 + 4, 8 of 8 from p0 + 16
     - ``owed pause: APPLY handshake at p0 + 6, ready seen low at p0 + 11,
       3 of 8 paired partials before the pause``

The two bounds on sums after the fall were seen to fail on copies of the RTL
with planted faults. With the 32512d5 sequencer and an egress count that
stays usable while ENABLE is clear, the case reports ``round 0 of line 12
left 7 cycles after ready fell``. With picks and decisions that ignore
ENABLE and a count that is not cleared, the shared check reports ``link 0
sent a sum 10 cycles after ready fell``. On the 32512d5 sequencer without
the assertion, the passes at p0 + 4, p0 + 5 and p0 + 10 to p0 + 19 pass,
since no owed send is decided in the first cycle of their pause. An APPLY earlier than p0 + 4 would make
the router present the last of partner 0's partials while ready is low, so
the first pass already finds three owed sends gone and no pass pauses on
them. The checks of the stimulus itself (the presentation cycles, ready 5
cycles after the handshake, a pass among the sends and the paired kind) were
not seen to fail on a bad input.

Bench result on the RTL of commit 3fa8b82 (``signoff run --only bench``):
``are_top`` 16 of 16 items passed, ``are_sequencer`` and ``are_slice`` 15 of
15. The run with the new case takes 11,555 cycles and 0.38 s, against 4,259
cycles and 0.12 s before, and the bench check of ``are_top`` took 69 s
against 63 s. Coverage of ``are_top`` is 100% of lines (1,088) and 98.4% of
branches (440 of 447). The mutant draw was not run again.
