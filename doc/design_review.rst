====================
Design review
====================

The plan was reviewed before design work by reviewers who had no part in it
and had only the requirements and the plan. Each finding below is a failing
case worked through the plan, with the fix that the plan or the specification
took and the test or run that covers it. A second review of the plan raised
the cases D1 to D5, and a review of the changed plan raised the cases C1
onwards. Where a covering test or run does not exist yet, the row says so.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - Link 0 brings line 4 round 2 and link 1 brings line 6 round 3 in one
       cycle. Both need bank 0 and egress link 1, so one is held. With random
       line parity about 70% of cycles collide and a link takes about 0.65
       flit per cycle.
     - The two flits of a cycle must use different banks; egress collisions
       are taken by the egress queues (D4). The sustained workload streams
       lines with opposite parity on the links and must reach 1.0; the
       contended rate is measured.
     - bench runs ``workload`` (figure ``flits_per_link_cycle``) and
       ``skew`` (figure ``contended_flits_per_link_cycle``)
   * - R2
     - high
     - Flit A of a line writes its sum at the end of its cycle 6, and flit B
       of the same line, four cycles behind, reads the row on that edge and
       gets the stale partial, so the two tiles of the pair diverge.
     - A read on the edge that writes the row returns the old data, in the
       macro models too. The operand comes from the stage-6 sum at a gap of
       three cycles, from the result register at four and from the bank at
       five or more; a flit one or two cycles behind is parked or held.
     - pipeline model; bench run ``gaps`` (gaps of 1 to 6 cycles and a drain
       right after an accept)
   * - R3
     - high
     - Early flits arrive on both links in one cycle and both are parked,
       but the early-arrival buffer has one write port, so one entry is lost.
       Two drains in one cycle meet the single read port the same way.
     - At most one park and one drain per cycle; the other early flit is
       held.
     - pipeline model; bench run ``collide``
   * - R4
     - medium
     - Drains used only cycles without an incoming flit, so every park cost
       a second link cycle and a line whose in-order partial was parked
       stalled until the buffer filled.
     - A drainable entry has priority over the incoming flit of its link.
     - message model (liveness); bench run ``skew``
   * - R5
     - medium
     - The egress credit is taken at the decision and returns 11 to 14
       cycles later, so with 4 router credits an egress link runs at about
       0.36 flit per cycle.
     - The router grants at least 16 egress credits per link; the
       specification derives the loop.
     - bench run ``workload`` at 16 credits
   * - R6
     - high
     - A tile loads late while its six partners send; 64 partials are parked,
       the rest are held and fill the router, the loads queue behind them and
       the die deadlocks.
     - End-to-end credits: the 64 entries are shared among the partners, a
       partial is sent only with a credit of its receiver, and credits
       return in headers or credit flits. Hold is left only for conflicts
       that clear inside the engine.
     - message model with a late tile; bench run ``late``
   * - R7
     - high
     - A core reset alone clears the credit counts while the router keeps
       its own, a pre-reset partial is later added into a new sum, and a
       flit of a passed round is held for ever.
     - ``linkN_ready`` with a restart of the link credits when it rises; an
       epoch in the header; a drop outcome for another epoch, a line out of
       range, a wrong destination or kind, and a passed round, counted with
       an interrupt.
     - bench runs ``core_reset`` and ``drops``
   * - R8
     - high
     - A register reset alone returns the tile index to 0 and the idle core
       sends its round-0 partial to the wrong tile; an accepted AXI write
       never gets its response.
     - The core takes configuration only on an APPLY write and ignores the
       register side during its reset; transactions in flight at a register
       reset are abandoned, as the interface states.
     - bench run ``reg_reset``
   * - R9
     - medium
     - Asynchronous reset on every register cannot be built with full scan,
       because no ASAP7 scan flop has a reset pin.
     - Synchronous resets on every scan flop; the wrapped synchronizers are
       the only non-scan flops.
     - scan shift simulation (not built yet); the floorplan and scan check
       lists the non-scan flops
   * - R10
     - high (B0)
     - Lane buses kept to the western half of the rows need 102% of the free
       M7 tracks there in A0 and 114% in B0.
     - Buses spread over the whole row width; east-west runs in the channels
       on reserved M4 and M6 tracks.
     - global route of the top in A0 and B0 (not run yet); the floorplan
       check measures the M7 reservation
   * - R11
     - medium
     - With the flag write in cycle 1 and the flag table across a full-width
       row, the accept-or-hold path needs 980 to 1,100 ps against about 875.
     - Flags are written in cycle 2 with a forward to the next lookup; the
       flag table sits within about 70 um of the header pins.
     - placed timing of the flat accept-or-hold path; pipeline model
   * - R12
     - medium
     - At 2.5 to 3.4 W/mm2 with bumps on a 40 um pitch, the top's drop of
       1.3 to 1.8% leaves little room in a 2.0% share.
     - Shares of 2.4% for the top and 0.6% for each partition; each bump
       is modelled as feed points across its pad.
     - sign-off ``ir`` at every level (not run yet)
   * - R13
     - low
     - A NaN sum's payload depends on operand order, so the two tiles of a
       pair could hold different bits.
     - A NaN sum is the canonical quiet NaN.
     - bench run ``special``
   * - R14
     - low
     - The cell ceiling of twice each estimate lets the size check pass a
       netlist three times the plan.
     - No change. The count at the first synthesis is compared with the
       estimates and ``LINES`` is set from it.
     - cell counts of the first synthesis (runs)

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - D1
     - high
     - Tiles move to a new epoch one after another. Tile 0 changes first and
       loads line 0; its round-0 partial reaches tile 1, still in the old
       epoch, and is dropped with its credit returned, so tile 1 later waits
       for round 0 for ever. At power-up the links come ready before software
       has applied any configuration.
     - Two-step start in the specification: every tile applies the new epoch
       while no load or barrier is issued, software confirms it on all
       tiles, and only then issues loads. ``linkN_ready`` stays low until a
       configuration with ENABLE is applied, and a core reset clears it.
     - bench runs ``core_reset`` (ready low until APPLY) and ``registers``
       (two-step epoch change); message model
   * - D2
     - medium
     - Four loads are held while drains take their link's slot. If only
       accepted, parked and dropped flits return the link credit, the router
       runs out of credits and the link stops.
     - Every presentation spends one credit and gets exactly one response;
       ``linkN_rx_hold`` returns the credit too.
     - bench assertion on every run (one response per presentation); bench
       run ``gaps`` with a held load
   * - D3
     - high
     - The raw reset forced handshake outputs low inside the router's setup
       window. The path cannot be timed: a reset input's 533 ps plus
       ``barrier_done``'s 587 ps exceed the period.
     - Reset assertion is synchronized as well as release; no output is
       gated by the raw reset; every handshake output register resets on the
       same edge as the logic behind it.
     - bench assertion that handshake outputs change only at clock edges,
       in runs ``core_reset`` and ``reg_reset``; crossings check
   * - D4
     - high
     - Link 0 brings round 2 of an even line and link 1 round 3 of an odd
       line; both sums leave on link 1, so one flit is refused although the
       parities differ. With arrivals not in exact pairs about 41% of full
       cycles collide.
     - Each egress link has a queue of four slots, written by both pipes,
       with the slot reserved at the decision. A sum without contention
       leaves in cycle 7, so the latency stays at 7.
     - bench run ``skew`` (two sums to one egress link in one cycle)
   * - D5
     - medium
     - B0 keeps the row heights and removes a tenth of the width, so the
       slice, whose macros keep their size, exceeds 56% utilization.
     - Row and channel heights of both revisions are derived up front from
       B0's limits with the macro area held constant, and the slice rows grow
       in B0 too.
     - floorplan of B0 and the floorplan check (not run yet)

Review of the changed plan
==========================

The specification changed the plan (egress queues, synchronized reset
assertion, held flits returning their credit, ready gated by ENABLE, the
two-step epoch start, the header and credit-return details). A review of the
changed plan, with only the requirements and the plan, raised these cases.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - C1
     - high
     - After all tiles finish line 0 (seq 1), tile 5 takes a core reset and
       returns to seq 0. The epoch change then loads line 0 everywhere, and
       tiles 4 and 5 each park the other's partial as the next sequence, so
       line 0 stops on every tile. In mid-traffic tile 4 never reports idle,
       so the epoch change cannot even start.
     - An APPLY that changes the epoch clears the protocol state (lines,
       entries, barrier, end-to-end and owed credit counts). The procedure
       waits for STATUS quiet with ENABLE clear, not for idle.
     - bench run ``core_reset`` (recovery by epoch change); message model
   * - C2
     - high
     - Tile 1 loads lines 0 to 10, tile 0 loads lines 11 to 21 and then 0
       to 10. Each spends all of the other's partner-0 credits on partials
       that the other parks, and neither can send what the other waits for.
     - Host obligation: every tile loads the lines of an epoch in one common
       order, with barriers at the same places.
     - message model (common order); not shown sufficient beyond its size
   * - C3
     - high
     - ENABLE is cleared and set again without a core reset; the router
       grants 16 more credits on top of the 16 held, and the 5-bit count
       wraps to 0, so the link's egress is dead.
     - The egress count is held at 0 and credit pulses are ignored while
       ``linkN_ready`` is low; flits already decided leave into the buffer
       their credits reserved, and the router grants again at the rise.
     - bench run ``registers`` (ENABLE cleared and set in mid-traffic and
       with the whole grant held)
   * - C4
     - medium
     - A credit owed for a round-5 partial waits for its 16-cycle credit
       flit; the partner changes epoch first and drops it, losing one credit
       of its share for good at every epoch change.
     - Covered by C1: every tile starts a new epoch with full counts.
     - bench run ``registers`` (epoch change with credits owed)
   * - C5
     - medium
     - The line's seq toggled when the result left, 6 to 9 cycles after the
       decision, outside the one-cycle forward; a next-sequence partial parked
       in that window wrote its mask bit on the edge that moved the masks, and
       the line stopped after its next load.
     - The round-5 decision makes the line idle, toggles seq and moves the
       masks in its own cycle-2 flag write; the barrier likewise.
     - bench run ``collide`` (next-sequence partial while the result is
       queued, and a round-5 completion beside a next-sequence park);
       pipeline model
   * - C6
     - medium
     - A reset pulse shorter than a clock period is never sampled, and the
       outputs keep their values for up to 5 edges after the reset input
       falls, while AXI wants BVALID and RVALID low during ARESETn.
     - Each reset is held low for at least 5 edges of its clock with both
       clocks running; outputs are defined from the fifth edge; the deviation
       from AXI's reset rule is stated in the interface.
     - bench runs ``core_reset`` and ``reg_reset`` hold each reset 5 edges
       or more
   * - C7
     - low
     - The specification counted reset entry and exit from the synchronizer
       output, two edges early.
     - Counted to the fourth or fifth edge, with the distribution register.
     - bench runs ``core_reset`` and ``reg_reset``
   * - C8
     - low
     - A copy of an in-order partial that is parked but not yet drained is
       taken again and added twice; a copy dropped as passed or duplicate has
       its credits counted twice.
     - The duplicate check covers in-order partials too, and copies are
       dropped whole.
     - bench run ``drops``
   * - C9
     - low
     - The order and the wait of two sums for one egress link were not
       stated exactly.
     - Each sum takes the first free slot, link 0's first; the wait is 0 to
       3 cycles.
     - bench run ``skew``
   * - C10
     - low
     - The 16-credit egress loop assumed that the router frees its buffer in
       the cycle it registers a flit.
     - Router obligation: the credit pulse within 2 cycles; 14 + 2 = 16 is
       derived in the specification.
     - bench run ``workload`` (router model at the obligation's limit)
   * - C11
     - low
     - The pipeline table placed egress steering in the top in cycle 7,
       after a partition register, which would add a cycle.
     - Steering is in the slice in cycle 6, after the last add stage, and is
       part of the slice's stage-6 timing.
     - placed timing of the slice
   * - C12
     - low
     - A register-side strobe lasts two core cycles, so a write-one-to-clear
       could erase a flag set in the second cycle, and an APPLY could act when
       the core leaves reset in between.
     - Each register-side write acts on exactly one core edge, the first
       after its ``reg_clk`` edge.
     - bench run ``registers``; the top's scratch register test (not kept)

Review of the changed floorplan
===============================

The first full pass changed the floorplan: the sequencer stopped being a
full-width row, the west strip and the bands grew, and the partitions' M5
straps halved their pitch. A review of the changed plan, with only the
requirements, the specification and the floorplan, raised these cases. The
plan it read had the sequencer at the west end of a band between slice 0 and
slice 1 and a strip of 18.9 um; F1 and F3 changed that.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - F1
     - high
     - The top's area east of the sequencer lies between slice 1 and slice 0,
       so their edges face each other across 76.4 um (A0) and 74.3 um (B0)
       against the channel ceiling of 12 um. No sequencer outline can fill a
       band between two full-width slices.
     - The sequencer takes the north-west corner, above slice 0; the area
       east of it faces only slice 0 and the north edge.
     - channel check (``make check-targets``), which measures every facing
       pair of partitions: 11.61 um at placement, passing
   * - F2
     - high
     - Every lane wire crosses x = 19 um from the strip into a gap, and the
       gaps gave 2,332 M4 and M6 tracks in A0 and 2,047 in B0 for 2,048 lane
       wires; a channel between two slices carries 512 lane wires against
       422 tracks (A0) and 343 (B0).
     - Partly taken: the south band grows to 17.8 um and the north band to
       10.5 um, so the gaps at the strip add up to 74.8 um (about 2,730 M4
       and M6 tracks in A0, with M2 besides) and lane wires can run east in
       the bands and reach their slice on M7. Not taken: lane pins on the
       slices' west edges, because the lane buses are to spread over the
       rows' width on M7. Still open: the top's global route overflows by
       19,988 at the channel mouths east of the strip and uses 2.7% of the
       M7 tracks, so the west-edge pins are the next candidate.
     - global route of the top (overflow by layer and region)
   * - F3
     - medium
     - At y = 205.5 um about 981 lane, header and command wires run along
       the strip against 1,008 vertical tracks in 18.9 um (101% after a 5%
       derate).
     - The strip is 21.6 um wide (85%).
     - global route of the top: M3 still overflows by 13,107, near the
       channel mouths
   * - F4
     - medium
     - The header bits lie 85 to 110 um from the sequencer's pins; an RVT
       driver at SS takes 143 to 160 ps on the input side against 135 ps,
       and the sequencer in the corner moves link 1's header further away.
     - The top's header and response registers need not stand at the pins,
       since the link ports leave 427 ps and 480 ps of the cycle outside;
       placement and repair put them near the sequencer, with LVT where
       repair needs it.
     - placed and routed timing of the top and flat timing
       (accept-or-hold paths)
   * - F5
     - medium
     - The outline trials were placed without fences or repair at about
       6,745 um2, and the chosen outline is 6 to 7% smaller and has both
       fences.
     - The sequencer of A0 is placed and routed globally with its fences
       and repair; a trial without fences runs beside it. With its fences it
       overflowed by 98,526, without them by 183, so the fences were
       dropped; the routed sequencer's second global route has no overflow.
     - global route of the sequencer
   * - F6
     - medium
     - Halving the M5 pitch divides only the rail part of the slice's 1.86%
       drop by four; 0.6% needs 90% of the drop in the rails, and B0's die
       loses the VSS bump column at x = 200 um.
     - Open. On the new grid the slice drops 0.83% on VDD (1.86% before);
       B0's top is not routed in this pass.
     - ``ir`` of the slice's sign-off run
   * - F7
     - low
     - The specification and the floorplan kept figures of the old die (die
       size, pin spans, M7 track counts, B0 row width) and printed the
       target utilizations as achieved ones.
     - The floorplan's figures follow the new plan; the specification's
       floorplan section is brought in line.
     - reading of both documents

Protocol model
==============

The protocol models (see *Dachstein-ARE protocol model checking*) found two
faults in the rules as written.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - M1
     - high
     - With one credit per partner, both hosts load line 0 then line 1; A
       spends its credit of B on line 0, B's line-0 load is held and comes
       back behind line 1, B spends its credit of A on line 1, each parks the
       other's partial, and both remaining loads wait for ever for a credit.
     - Open. Candidate: a sum goes to partner k without a credit, as a
       paired partial (kind 6), when partner k's partial of the same line,
       round and sequence is already parked here, since partner k's line
       awaits it. It removes this deadlock in the model at two tiles; holding
       a paired partial for a credit could not be checked at a size where a
       circular wait can form (eight tiles), so it is not adopted yet.
     - model runs ``messages_lines`` (fails, the record of the fault) and
       ``messages_paired``, ``messages_paired_seq`` (pass with the
       candidate); bench cases ``crossed_lines`` and ``paired``, which fail
       on the RTL of the freeze and pass with owed lines and paired partials
       (*Deadlock cases against the frozen rules*)
   * - M3
     - high
     - With three lines, both hosts' loads fill the router buffers of both
       links; every load needs buffer room at the other tile for its round-0
       partial, so every load is held and no partial is ever sent.
     - Open. The specification does not yet say whether the router keeps
       loads apart from partner traffic; a separate buffer or a bound on the
       loads in the router removes the case.
     - model run ``messages_loads`` (fails); bench case ``full_loads``,
       which fails on the RTL of the freeze and passes with owed lines
       (*Deadlock cases against the frozen rules*)
   * - M2
     - medium
     - One link completes a line while the other parks that line's
       next-sequence round-0 partial in the same cycle; the toggle moves the
       next parked rounds to current while the park writes next, and the
       entry is lost to its line.
     - Parked rounds are kept per sequence bit, so the toggle moves no bits;
       the sequencer keeps them in the tags with their sequence bit.
     - model runs ``pipeline_lines`` and ``pipeline_seq`` (pass);
       ``pipeline_spec`` keeps the old wording and fails; bench run
       ``collide``

Review of the owed lines and paired partials
--------------------------------------------

The rules that fix M1 and M3 (owed lines, paired partials, holds, owed sends
and drains) were reviewed from the requirements and the changed sections of
the specification alone, by a reviewer with no part in the change, who worked
cases by hand. The review stopped before its report was complete, so the
findings below are those it gave, and the cases it worked without a fault
are not known. The status column gives the fix of each.

.. list-table::
   :header-rows: 1

   * - finding
     - case and effect
     - status
   * - R1
     - An owed result (round 6) needs only an egress slot and a credit, so it
       can be decided one cycle after the round-5 partial was accepted and
       read the bank before the round-5 sum is written in cycle 6. The tile's
       result then lacks partner 5's share. The four-cycle gap of owed sends
       must cover round 6 as well.
     - Fixed in the specification (Bypass, gap rule for every operation;
       Owed sends). The RTL already applied the gap of five cycles to every
       round, and its scan put a new owed line's send at T + 5 at the
       earliest, which reads the bank one edge after the round-5 sum is
       written; the registered pick keeps both. Bench case ``owed_result``
       (run ``drops,paired,owed_result``) sends owed results as early as the
       rules allow and checks their values; it passed on the RTL before the
       registered pick and failed at cycle 340 with a wrong lane value on a
       copy without the gap (*Deadlock cases against the frozen rules*).
       Model runs ``pipeline_result_gap`` (fails on the rule as first
       written) and ``pipeline_pick_history`` (fails without the pick's
       history check).
   * - R2
     - The internal operation is decided first in cycle 1, so the owed-send
       pick (slot map, credits, parked bits, each owed line's history and a
       round-robin over the lines) lies on the accept-or-hold path, and the
       815 ps budget of the decision was derived from netlists without it.
     - Fixed: the owed send is picked a cycle ahead into registers, with its
       egress and partner credits held against the sums of the pick's cycle,
       and the decision sees only the registered pick (Owed sends). At
       synthesis the owed candidate's path to the response went from 24
       cells (+167.8 ps) to 17 (+361.3 ps); the header paths did not
       shorten (run record *Registered owed-send pick*). Layout not run.
       Model runs ``pipeline_pick_credit`` (fails when the pick does not
       hold its credits) and ``pipeline_late_pair`` (fails without the late
       pairing).
   * - R3
     - No hold has a stated bound: with drainable entries and owed lines
       ahead of it, a load can be held for 33 plus LINES cycles, and new work
       can refill the queue, so the bench has no number to assert.
     - Fixed: after 4 held presentations in a row on a link, drains and owed
       sends stop until the link's next flit is taken; a flit presented in
       every cycle is taken at the eighth presentation at the latest
       (Holds). This count was replaced by the window of Q2 below, whose
       bound the bench asserts (Q3).
       The pipeline model carries this count, not the window, and at its
       sizes no flit is held twice in a row, so the yield is not exercised
       there (``pipeline_frozen_holds`` fails on the frozen rules, which
       hold a load for a credit).
   * - R4
     - A core reset of one tile while it owes a line or while a paired
       partial is in flight towards it, and an epoch change while a line is
       owed, are not defined by the changed sections (stale partials, a kind
       error that the checks say the rules never produce, lost credits).
     - Fixed in the specification (Clocks and resets, Starting and changing
       epochs, check 8): a reset tile is enabled again only in the new
       epoch, so old flits are dropped by the epoch check. The RTL clears the
       registered pick on a reset or epoch change. Bench case ``core_reset``
       resets with a line owed, and ``epoch_live`` changes the epoch with
       lines owed (run record *Hold, conflict-run and credit-flit rules in
       the bench*).
   * - R5
     - End-to-end credits says a credit flit reserves an egress slot, and
       Egress slots says it takes a slot left free by the sums decided in
       that cycle.
     - Fixed: the rule is stated once, in Egress slots, as the RTL places
       the flit (the slot one past the sums of its cycle, three egress
       credits).

Review of the fixes of R1 to R5
-------------------------------

The rules as fixed for R1 to R5 were reviewed from the requirements, the plan
and the specification alone, by a reviewer with no part in the change, who
worked cases cycle by cycle (a decision in cycle D is that operation's cycle
1). Six faults were shown. None loses data, deadlocks or gives a wrong sum
under the two-step epoch procedure. All six are fixed in the
specification. Q2 needed an RTL change, and the RTL already did what Q4 and
Q6 now state. The bench now checks each case (run record *Hold,
conflict-run and credit-flit rules in the bench*), and all of them pass on
the RTL of 07887d3, as the status column says. The hold window and the
conflict runs of Q2 are new rules, reviewed below.

.. list-table::
   :header-rows: 1

   * - finding
     - case and effect
     - severity
     - status
   * - Q1
     - A credit flit takes its egress credit at placement and reaches the
       pins 10 cycles later, and an owed send's credit is held from its pick
       a cycle before its decision, so both keep a credit for 15 cycles, 17
       with the router's two, against Link credits' 14 and the router's
       minimum grant of 16. A link carrying such flits stalls a cycle for
       each at a grant of exactly 16. The sustained stream without
       contention has none, so the throughput target is not touched.
     - medium
     - Fixed in the specification (Link credits) and the router's
       obligations: the loop is 15 cycles from placement or pick, the
       minimum grant stays 16, and the loss of one cycle of full rate per
       such flit at a grant of exactly 16 is stated, with 17 or more
       avoiding it. No RTL change. Bench case ``egress_grant`` measured it
       on the RTL of 520f22c: with the router's credit 3 cycles after it
       registers the flit, 18 of 96 results went owed for 6 barrier flits
       at a grant of 16, none at 17 or 20, and none at 16 with the credit
       after 2 cycles. H3 and K5 below corrected the loops and the cost.
   * - Q2
     - A router cannot present the same flit in consecutive cycles, since
       its response returns only after the router's credit loop, so other
       flits come between. Each flit taken resets the hold count, so with 20
       drainable entries of link 0 and kind-2 partials taken between, a load
       is held at every fourth cycle while the count never passes 1, about
       20 to 33 times. The stated bound of 7 does not hold for any real
       router.
     - medium
     - Fixed in the specification (Holds) and the RTL: drains and owed sends
       stop in a cycle in which at least 4 of a link's responses in the 16
       cycles before it were holds. The window counts cycles rather than
       presentations, which keeps the header's valid bit off the response
       path and lets the yield end on an idle link. A per-flit bound also
       needs the bank and park-port conflicts to stop alternating against a
       re-presented flit (a flit presented every fourth cycle among
       conflicts in every cycle lost each one), so a flit held by the other
       link gives its link every conflict of the next 4 cycles. For a router that presents a held
       flit again within 4 cycles, a flit is held at most 6 times. Bench 16
       of 16 pass on the changed RTL (run record *Hold window and conflict
       runs*). The bench's link model now checks the window in every run (a
       hold during the yield must match a flit of the other link taken in
       the same cycle), and case ``conflict_runs`` checks the winner of
       every conflict. Written to the rule that the next conflict without
       runs goes to the link that lost the previous one, that case failed
       on the RTL, whose ``priority_q`` passes after every conflict. The
       specification and the interface were corrected to the RTL's rule
       (H2 below), and the case, following it, passes on the RTL of
       07887d3.
   * - Q3
     - After the yield starts, a load or paired partial can be held only by
       the other link's flit taking the bank or park port, once, and a
       kind-2 partial in its gap is parked, so the bound of a flit presented
       every cycle is 4 + 1 = 5 (6 with an epoch change), not 7. A bench
       assertion of 7 would pass a defect that adds two holds.
     - low
     - Fixed in the specification (Holds) for the new rules: 4 holds before
       the yield covers the flit and at most 2 by the other link after it,
       6 in all, 7 with an epoch change. The link model asserts the bound
       in every run; case ``hold_bound`` drives drains and owed sends on
       both links against one load and reaches 4 holds of it on the RTL,
       and 7 on a copy that never yields.
   * - Q4
     - An epoch change while ENABLE stays set: the cycle-2 updates of a
       decision of the cycle before the change, and a drain in the change's
       own cycle, may land after the clear, leaving a line active in the new
       epoch (its next load dropped by check 5) and credit counts over the
       partner's share. The epoch field is also not said to be set at
       decision. The two-step procedure never meets this, since the core is
       quiet before the APPLY.
     - low (high effect outside the procedure)
     - Fixed in the specification (Starting and changing epochs): the
       epoch change while enabled is defined, not refused. The RTL already
       did what is now stated (the clear wins over the cycle-2 writes of the
       flag table, tags, barrier and credit counts; no drain, owed send,
       pick or barrier or credit flit in the change's cycle; the header's
       epoch from the decision's cycle, credits only for flits of the
       current epoch); this was read in the RTL, not simulated. Case
       ``epoch_live`` now covers it. ``HOLD_COUNT`` left out the flits held
       in the change's cycle until the RTL fix of 07887d3, on which the
       case passes.
   * - Q5
     - Starting and changing epochs says the owed send picked in the cycle of
       the change is not decided; the pick rule already forbids that pick,
       and the send meant is the one picked in the cycle before.
     - low
     - Fixed in the specification (Starting and changing epochs).
   * - Q6
     - The credit-flit trigger (owed for 16 cycles without a flit to the
       partner) does not restart at placement, so a credit flit may be placed
       in every cycle until the first departs 10 cycles later, each taking an
       egress credit and refusing that link's owed-send pick.
     - low
     - Fixed in the specification (End-to-end credits). The RTL already
       placed at most one credit flit per partner until its departure and
       restarted the age at every departure to the partner. Case
       ``credit_age`` sees the second credit flit of a partner 26 cycles
       after the first, and the link model checks the age in every run.

Cases worked without a fault: the owed result after a round-5 accept and
after an owed round-5 send (bank read after the sum's write in both), a line
rescanned while its own send is in flight, the bypass distances (3, 4 and 5
or more cycles), a pick with one egress and one partner credit left, the
owed send's slot window, late pairing against a partial parked in the pick's
cycle or the next, a paired partial at its receiver, both pipes sending to
one link with the internal operation, the yield against a flit that needs a
drain, ENABLE cleared between pick and send, a core reset of one tile with
lines owed, an epoch change by the two-step procedure, a next-sequence
partial while the result is owed, and check 8 against resets.

Review of the hold window and conflict runs
-------------------------------------------

The hold window and the conflict runs that fix Q2 were reviewed in the same
way, from the requirements, the plan and the specification with the
interface's router obligations. The per-flit bound of 6 holds (7 with an
epoch change) held in every case worked. Five faults were shown, none of
which loses data, deadlocks or gives a wrong sum. All five are fixed in the
specification and the interface against the RTL as it stands, with no RTL
change. The cycles below were read in the RTL (the sequencer, its egress and
credit units, and the top's link registers), and no bench test aims at any
of the five yet.

.. list-table::
   :header-rows: 1

   * - finding
     - case and effect
     - severity
     - status
   * - H1
     - The hold is on the pins in cycle 2, so a router that presents again at
       once has the flit registered 2 cycles later, not 3, and one that
       registers the hold first 3, not 4; the derivation's t + 3 and t + 6
       are t + 2 and t + 4. The interface states a third timing (response
       in cycle 1). The bound is unchanged, since the other link's older run
       ends by t + 3.
     - medium
     - Fixed in the specification (Link credits, Holds) and the interface
       (Link protocol, ports). The ingress pin register takes the flit at
       the end of cycle 0, the decision is combinational in cycle 1, and the
       response register takes it at the end of cycle 1, so the hold is on
       the pin in cycle 2. A router that presents again at once has the flit
       registered 2 cycles after the held one, and one that registers the
       hold first 3. The derivation now reads t + 2 and t + 4. A run begun
       by a hold decided in cycle t is active in t + 1 to t + 4, and an older
       run of the other link, last renewed by t - 1, ends by t + 3, so the
       bound of 6 stands. The interface states the response in cycle 2
       and the flit "presented two cycles before" for both response pins.
   * - H2
     - The interface says a link whose flit lost wins the conflicts of the
       next 4 cycles, without the exception that the other link's earlier
       run wins; a flit losing at t and t + 2 to a run that began at t - 1
       is correct by the specification, and a testbench written from the
       interface would flag it.
     - low
     - Fixed in the interface (Link protocol, outcomes where requests
       meet): a run wins except against an older run of the other link,
       with the case of a flit losing at t and t + 2. The RTL also showed
       that the rule outside runs was stated wrongly in the specification
       and the interface: one priority bit, link 0's after a core reset,
       passes to the other link after every conflict (two flits for one
       bank or the park port, or drainable entries on both links),
       whichever link won it, so after a conflict that a run decided against
       the priority the winner keeps it. Both documents now state that
       rule; the bound does not use it.
   * - H3
     - The router's credit return within 2 cycles of registering the flit
       gives loops of 15 for sums and 16 for barrier flits, credit flits and
       owed sends, not the 15 and 17 that the specification's stated loss
       at a grant of 16 assumes, so the grant of 16, that loss and the
       advice of 17 cannot all hold.
     - medium
     - Fixed in the specification (Link credits) and the interface: the
       loops are corrected, and the obligation, the grant of 16, the loss
       and the advice of 17 stand. The RTL registers the credit pulse at the
       pin, again at the sequencer's input and then in the counter, and
       the derivation had left out the sequencer's register. A sum at the
       latest slot is registered at the pins in cycle 10 and in the router
       in 11. A router that frees at once puts its pulse in its own register
       in 12, and the pulse is in the engine's pin register in 13, the
       sequencer's in 14 and the counter in 15, a loop of 15. Within 2
       cycles of registering the flit is one cycle more than at once, a
       loop of 16. Barrier and credit flits, registered at the pins in cycle
       11 from placement, and owed sends, held from their pick, take one
       cycle more, 16 at once and 17 at the router's limit, so a grant of 16
       can lose a cycle for each and 17 avoids it. The interface states the
       obligation at the pins: the pulse is on ``linkN_tx_credit`` at the
       latest in the third cycle after the flit was on ``linkN_tx_flit``.
       Bench case ``egress_grant`` measures the loss on the RTL of
       07887d3: at a grant of 16, with the router's credit 2 cycles after
       it registers the flit (its limit), 2 of 96 results go owed, and none
       at 17 or 20.
   * - H4
     - The owed-send pick is not stopped during the yield: a pick holds the
       last partner credit, a sum accepted in the same cycle goes owed for
       want of it, and the pick's send is then dropped by the yield, again
       at each pick while the yield lasts. A rate loss bounded by the yield.
     - low
     - Fixed in the specification (Owed sends, Holds) by stating the loss;
       the pick is unchanged. The pick holds one egress credit of its link
       and one credit of partner R against the sums of its cycle, with no
       term for the yield or the drains, and the send is dropped in the
       next cycle. At most two sums are decided in a cycle, and every sum
       that needs partner R's credit leaves on the pick's link, so a
       dropped pick makes at most one sum owed. That sum costs its link one
       pipeline slot when its owed send goes, after the yield. A yield
       therefore costs at most one sum for each of its cycles, and the held
       credits are free again in the next cycle.
   * - H5
     - A credit flit placed in the cycle before an epoch change reaches
       departure with nothing owed, since the counts are cleared; the
       epoch section says flits decided before the change still leave, and
       End-to-end credits says a credit flit always carries 1 to 7.
     - low
     - Fixed in the specification (End-to-end credits, Starting and
       changing epochs) and the interface (outcomes where requests meet). A
       credit flit departs 9 cycles after its placement. At departure the
       egress unit compares the flit's epoch with the applied one and takes
       no owed credits for a flit of an older epoch, and a credit flit with
       nothing taken is not sent and refunds its egress credit in the same
       cycle. So a credit flit placed in E - 9 to E - 1 is dropped and its
       credit returns, while partials, results and barrier flits decided
       before E leave with the old epoch, with no credits when they depart
       in E or later.

Cases worked without a fault: a held flit among drains on both links (the
fifth presentation sees the yield), the bound of 6 and that it is reached,
both links losing to each other in turn, two overlapping runs, an idle link
after holds, drains waiting during the yield (bounded by the host's load
order, as the specification claims no more), a flit needing a drain to be
taken (none exists), an epoch change inside a run, the 15-cycle loop at a
grant of 17, and the credit-flit age.

Review of the fixes of H1 to H5
-------------------------------

The sections changed for H1 to H5 were reviewed from the requirements, the
plan and those sections alone: Link credits, End-to-end credits, Holds, Both
links, Drains, Owed sends and Starting and changing epochs of the
specification, with the parts of Decision, Pipeline and Egress slots that
they use, and the interface's link protocol, router's obligations and
outcomes. Concrete cases were worked cycle by cycle, where "in cycle n"
means that a register loads at the end of n and the response to a flit
decided in cycle 1 is on the pins in cycle 2. Two small throwaway models
served as aids, one of the egress slot and credit rules and one of the
hold, yield, run and priority rules, with an adversarial other link and
adversarial drains. They were not kept, and the figures below that come
from them are marked as theirs.

Ten faults were shown. Each was then taken against the RTL cycle by cycle
(the sequencer with its flag, tag, credit, barrier and egress units, and the
top's link and barrier registers). In nine of them the RTL already did what
is now stated, and only the text was wrong or silent. K6 needed an RTL
change, because the RTL let a barrier or credit flit wait without a bound
that the text could state. No bench test aims at any of the ten yet.

.. list-table::
   :header-rows: 1

   * - finding
     - case and effect
     - severity
     - status
   * - K1
     - With ENABLE set and E = 200, the text stopped drains and owed sends
       only in E and the send picked in E - 1, while a drain candidate and
       an owed-line read made in E see the old state. A drain of line 9's
       parked round-2 partial decided in 201 would then make line 9 active
       in the new epoch, free entry 17 twice, owe partner 2 a twelfth credit
       and send an old sum as a new-epoch partial, and an owed line scanned
       in 199 would send its old sum in 202.
     - high
     - Fixed in the specification (Starting and changing epochs). The RTL
       was right: the flag table and the tags take the clear as their
       reset, so at the end of E the drain candidates (``candidate_valid``)
       and their registered picks (``pick_valid_q``), the ready, valid and
       free-entry registers, the scan (``scan_valid_q``), the registered
       read (``owed_valid_q``) and the pick (``send_q``) are cleared, as are
       the owed credits' age and pending flags and the barrier's send
       request. Nothing is decided in E, so the decision register is empty
       in E + 1, and no drain, owed send, barrier flit or credit flit comes
       from a read made in E or before. Read in the RTL, not simulated.
   * - K2
     - Two conflicts in one cycle: with the priority at link 0, drainable
       entries on both links and a partial of each link that must park, the
       text allowed three outcomes of the park port and of the priority in
       the next cycle, and the outcomes table had no row for the case.
     - medium
     - Fixed in the specification (Holds) and the interface (Link protocol,
       a new row of the outcomes). The RTL keeps one register
       (``priority_q``) that the drain choice and the bank and park-port
       resolution all read, and toggles it once when either has a conflict.
       In the case, link 0 drains and parks, link 1's partial is held and
       starts a run, and the priority is link 1's in the next cycle.
   * - K3
     - The timing of a re-presentation was stated three ways. Accept, park
       and hold sent the held flit behind the waiting flits, which gives no
       bound (a load behind 5 parked partials, decided every sixth cycle,
       is never held 4 times in 16 cycles), and "within 4 cycles of each
       hold", read from the hold on the pin, allows decisions 5 apart, at
       which the window misses the fourth hold. The hold model reached 11
       holds with gaps of 5 and 6 and at most 6 with gaps of 2 to 4.
     - medium
     - Fixed in the specification (Accept, park and hold, Holds) and the
       interface (Link protocol, router's obligations), with one phrase: the
       router presents the held flit again no later than cycle 4 of its held
       presentation, so its decisions are at most 4 cycles apart. The RTL's
       window counts the holds of the 16 decisions before a cycle (15
       registered bits and ``hold_q``), which holds four such decisions.
   * - K4
     - The egress count at the rise of ``linkN_ready`` was not tied to
       cycles. A router that pulses in the rise's cycle for a buffer freed
       the cycle before, and grants that buffer too, leaves the engine one
       credit more than its free buffers.
     - medium
     - Fixed in the specification (Link credits) and the interface (router's
       obligations). The RTL loads ``linkN_ready`` and the sequencer's
       enable from one register, and a pulse on the pin in cycle c is in the
       link register at the end of c, in the sequencer's at the end of c + 1
       and in the count at the end of c + 2, which is held at 0 while the
       enable is low. So a pulse is counted when ``linkN_ready`` is high in
       c + 2. The router now sends no pulse while ``linkN_ready`` is low and
       returns each buffer once, by its own pulse or in the grant.
   * - K5
     - The cost of a grant of exactly 16 was laid on barrier flits, credit
       flits and owed sends. A barrier or credit flit is placed only with
       three credits free and its slot lies in the window of the next
       decisions, so it costs no sum. Only the owed-send pick costs one, in
       its own cycle. The egress model, saturated at the router's limit,
       made 407,915 sums owed with a free slot but no credit at 16, all in
       pick cycles, and none at 17.
     - low
     - Fixed in the specification (Link credits), the interface and the
       integration notes. The RTL places a barrier or credit flit only on
       ``egress_have3``, and the pick's ``egress_hold`` lowers the room of
       the sums of its own cycle.
   * - K6
     - A due barrier or credit flit needs three egress credits and had no
       precedence over the sums or the pick. On a saturated link these take
       every returning credit: the egress model had exactly 1 free in 4,988
       of 5,000 cycles and never placed a due barrier flit in 19,988
       cycles. ``barrier_done`` and the credit returns wait as long as the
       link stays saturated.
     - low
     - Fixed in the RTL and the specification (Egress slots, Owed sends)
       and the interface (outcomes). The RTL placed the flit only on
       ``egress_have3`` and gave the sums their room first, as the review
       had it. Now a due flit that finds fewer than three credits
       (``side_wait``) takes the room of the link from its sums, and no
       owed send is picked on a link with a due flit (``side_request``). In
       the cycle of an owed send on the link the sums keep their room,
       because the send's credit is held. No credit of the link is taken
       after that cycle, so every tied credit returns within the longest
       loop and the flit is placed at the latest 16 cycles after it became
       due. Both signals come from registers alone, so the header's response
       path is not touched (run record *Barrier and credit flits that
       wait*).
   * - K7
     - A re-presentation in cycle 2 is not possible within the port
       budgets: the hold can reach the pin 587 ps into the cycle, and the
       flit must be there by 427 ps. Holds also said "presented" for the
       cycle of the decision.
     - low
     - Fixed in the specification (Holds) and the interface: a router
       presents the flit again in cycle 3 after registering the hold, or in
       cycle 4 when it also registers its output. F is decided again at
       t + 3 at the earliest, and the next time at t + 6, after the older
       run of the other link has ended by t + 3, so the bound of 6 stands.
   * - K8
     - An owed send decided before an epoch change was said to leave with
       no credits, although one decided in E - 8 departs in E - 3 and takes
       credits like any flit that departs before E.
     - low
     - Fixed in the specification (Starting and changing epochs). The
       RTL's egress unit takes the owed credits at departure when the
       flit's epoch equals the applied one, so only a departure in E or
       later carries none.
   * - K9
     - Holds said that a link in a run wins every conflict, which the next
       sentence and the interface's example (a flit losing at t and t + 2
       to an older run) contradict.
     - low
     - Fixed in the specification (Holds) with the interface's wording. In
       the RTL the conflict goes to the older run (``run_first``) whenever
       a run is active.
   * - K10
     - The barrier around an epoch change was not defined: the completion
       of a round-5 barrier flit decided in E - 1, and a ``barrier_arrive``
       taken in E - 1 or E, which end with no flit, no ``barrier_done`` and
       no overrun flag, so the host waits for ever.
     - low
     - Fixed in the specification (Starting and changing epochs) and the
       interface (outcomes). The barrier unit takes the clear as its reset.
       A step in E (the cycle after the decision of partner 5's flit in
       E - 1) sets ``barrier_done`` and is overridden, and a pulse on
       ``barrier_arrive`` reaches the unit two cycles after the pin, so a
       pulse in E - 2 or before belongs to the old epoch. A barrier lost in
       this way is lost on every tile, as the lines are, and software issues
       it again after the change.

A bench run found one more fault of the same kind, outside the review.
``HOLD_COUNT`` counts the flits held on both links, but the sequencer's
event count took ``hold_q`` only, while ``rx0_hold`` and ``rx1_hold`` also
hold every flit decided in the first cycle of an epoch. The sequencer now
registers the epoch change beside the decision register
(``epoch_clear_q``), and the event count adds ``present_q`` of that cycle to
``hold_q``, which is zero for those flits, so every hold on the pins is
counted, from registers alone and off the response path.

Cases worked without a fault:

- the ingress credit loop of 3 cycles for a router that registers the
  response and 4 for one that registers its outputs as well, both within
  the 4 credits;
- the bound of 6 with decisions 2 to 4 cycles apart (the hold model's worst
  case was 6 in its trials), a load never held by the bypass gap, a paired
  partial always in order at its receiver, and a kind-2 partial held only
  when it loses the park port;
- the bound of 7 across an epoch change, because a new-epoch flit is
  dropped before E and an old-epoch flit after it; a load of the new epoch
  held in E + 1 by the gap of an old operation of E - 1 is one of the four
  holds before the yield, so the bound is kept;
- the operand select of the first operations of a new epoch, which find no
  old operation of their line in the bypass history, since nothing is
  decided in E;
- conflict runs: a run begun by a hold in t covers t + 1 to t + 4, the
  interface's example, and the order of two runs whether or not a restart
  resets its start;
- both links in runs in turn against loads on one bank, and the priority
  after a conflict that a run decided;
- the egress credit loops of 15 and 16 for sums and 16 and 17 from
  placement or pick, the owed send's free last slot when no barrier or
  credit flit is placed in its pick's cycle, and its bank gap of at least 5;
- the yield against a pending owed send: the picks of the yield's cycles are
  dropped, each costs at most one sum, and the held credits are free again
  in the next cycle;
- an epoch change with flits in flight at E = 100: the credit flits placed
  in 91 to 99 are not sent, a partial decided in 97 leaves with the old
  epoch and no credits, a barrier flit placed in 99 leaves in 109, and
  partners that change epoch earlier or later end with full shares.

After the RTL change the twelve bench runs pass on the top and on the
sequencer's configuration, as do the four-state check and the model check
(run record *Barrier and credit flits that wait*). The bench tests that the
ten findings and the count still need are listed with the open items.
Since then the bench covers K1 (a drainable entry, an owed line and a
barrier in flight across an epoch change with ENABLE set, now with entries
still undrained in E - 1), K6 (the wait of a barrier flit due on a
saturated link), H5 (a credit flit that departs in or after the change's
first cycle is not sent and its egress credit returns) and the count. It
also covers K4 (credit pulses counted from the second cycle before
``link0_ready`` rises), K8 (an owed send decided in E - 8 departs in E - 3
with its credit) and K10 (a last step in E - 1 completes the barrier, one in
E is overridden, a pulse in E - 2 is lost without an overrun and one in
E - 1 starts a barrier of the new epoch). Each check was seen to fail on a
fault copy, and all pass on the RTL (run record *Hold, conflict-run and
credit-flit rules in the bench*). K2 and K3 now have directed cases
(``drain_conflict`` and ``hold_edge``), each seen to fail on a fault copy.
For K5 the stream of ``egress_grant`` reaches sums lost in pick cycles at a
grant of 16 and none at 17 or 20. The bench checks this by replaying link
0's egress from the ports, with each owed send dated by the slots, the
credit pulses and the holds of link 1, and five fault copies of the rule
fail it (same record, Review findings K2, K3 and K5, Replay of link 0).

Review of the lane register fence and the sequencer at 56%
==========================================================

Two floorplan changes were reviewed from the requirements and the plan
alone (the floorplan, and the specification's and the constraints'
sections on size and budgets): the links' lane registers (flit bits 32 to
543 of both links and the inverter in front of each output pin, 3,072
cells) in an exclusive fence 6.53 um wide along the top's west edge, and
A0's sequencer at the specification's 56% with an aspect of 2.2. The review
found no fault that a case could show. The cases worked, with their
figures:

- the fence holds 791 um2 of cells in 2,279 um2 (34.7%, 36.4% with the tap
  of each of its 1,292 rows), and the hold cells, tree buffers and lane
  drivers that stand east of it take about 13% of the strip beside it, at
  most 15 um from their registers;
- a lane input leaves about 429 ps after 427 ps outside the pin,
  uncertainty, setup, 5% OCV and the port-register skew bound, and two
  HB4xp67 take about 150 ps of it; a lane output leaves about 470 ps, of
  which the register and its pin inverter take about 125 ps;
- the strip's worst cut carries about 920 wires against 1,152 vertical
  tracks, the fence moves no wire out of the strip, and the fence's east
  edge is crossed by about 12.6 wires per um against about 34 M4 and M6
  tracks per um;
- the west pins stand 0.16 um apart, 6.6 M4 and 5.0 M6 tracks a pin on
  each layer's own pins, with every register at least 1.08 um from the
  edge;
- with the header registers free, link 1's header pins lie 125 um and link
  0's 92 um from the sequencer's header pins, and the accept-or-hold
  path's legs keep about 429 ps and 322 ps;
- the longest lane wire to its channel is 306 um in A0, inside the plan's
  bound of about 400 um for the top's share;
- in B0, with the same fence, the openings at x = 21.6 um give 2,422 M4 and
  M6 tracks for 2,048 lane wires, and each slice-to-slice channel's
  shortfall of 167 tracks is taken by spare tracks elsewhere with detours
  of at most 398 um;
- the sequencer's core of 136.66 um rounds up to an outline of 140.40 um,
  226 rows give 62.10 um, and A0 starts at 55.9% and B0 at 56.9%, which
  with 3.1 points of repair is 60.0% against B0's ceiling of 62%;
- the row stack adds up to 351.0 um in both revisions, the channels are
  11.78 to 11.98 um after the raises, the north band 9.61 um, and the north
  pins' span (21.6 to 95.99 um) lies over the sequencer with no track
  between 95.985 um and 95.99 um.

The review noted that the plan did not say where the input paths' hold
cells stand when the fence is never released; the floorplan now says that
they and the transmit clock gates stand east of it. The fence together
with the sequencer at 56% was routed in the top of A0 built on them
(run record *Top closure*, last section); B0's top has not been taken
through the tree or routing with the fence.
