=====================================
Dachstein-ARE protocol model checking
=====================================

The ordering and flow-control rules of the engine are checked in two Murphi
models with the explicit-state checker rumur, before the sequencer's RTL is
written. The message model covers the exchange between tiles: router links,
end-to-end credits, early arrival and parking, epochs, the barrier and a core
reset. The pipeline model covers one tile's sequencer and slice data path
cycle by cycle: the flag table with its cycle-2 write and forward, the bypass,
the park and drain ports, both links deciding in one cycle, and the egress
slots. Both are in ``model/murphi`` and run with ``make model`` (outside CI).
The target needs the ``rumur`` package, compiles the generated C with
``-O2 -mcx16`` and gives each run 300 s and 2 threads. A run that ends with
an error, a violated property or the time-out fails.

Each model runs at the smallest size at which requests collide, with a few
constants changed per run (``MODEL_RUNS`` in ``model/murphi/model.mk``).
Values are abstract: a running partial is the set of tiles (message model) or
the allreduce and the round level (pipeline model) that it contains, so a
sum taken out of round order, a stale operand or a partial of another
allreduce is an assertion failure. Idle fields (empty router slots, free
entries, invalid pipeline stages) are undefined so that they do not multiply
the states. A message that a state does not expect (a passed round, a
duplicate, a load on a busy line, a drop without a reset) is an error.

Message model
=============

Tiles are numbered so that round r goes to the partner whose index differs
in bit r and arrives on link r. Each ingress link of each tile has a router
buffer of 3 flits, kept in presentation order, and a sender may put a flit
into it only while it has room (the egress credit). The router presents the
head flit and the engine answers at once: accepted, parked or dropped flits
leave the buffer, and a held flit goes behind the flits waiting on that
link. A nondeterministic conflict on each decision stands for what the
pipeline model resolves cycle by cycle: no slot (bank, egress slot, bypass gap
or a drain), or no slot and no park port. Loads come from each tile's host on
either link, only after both steps of the epoch start, and at most one per
line until its result has come back.

The engine keeps per line the active, round, seq, load link and parked
current and next flags, an entry pool of ``ENTRIES`` shared by the partners,
and for each partner the credits that it holds and the credits that it owes.
Every accept, park, drain, credit and barrier rule follows *Dachstein-ARE
specification*, Flow control, Decision and Barrier. A credit flit may be sent
at any time while a credit is owed, which covers the 16-cycle timer.

A core reset may hit any one tile once in mid-traffic. It clears the tile as
the specification states, and the router then presents every unanswered flit
again. Recovery is a core reset of every other tile (in any order, while the
others still send) followed by the two-step start of a new epoch.

The checks are:

- data: every add takes the running partial and the partner's partial of the
  same round and allreduce, each being exactly the round-ordered block of
  tiles, and every result holds all tiles;
- ownership: no end-to-end credit count exceeds its share, no credited partial
  finds the entry pool empty, no parked flag is set twice or cleared without
  its entry;
- order: no partial for a passed round, no duplicate, no load on a busy line,
  no next-sequence partial on an idle line, no epoch drop without a reset;
- progress: from every reachable state the run can reach the state in which
  every allreduce and the barrier have completed on every tile, every router
  buffer and entry is empty, and every credit is back with its owner. This
  rumur ``liveness`` property also shows that no credit is lost.

.. list-table:: Message model runs
   :header-rows: 1

   * - run
     - tiles, rounds
     - lines, allreduces
     - credits per partner, entries
     - barrier, core reset
     - states
     - time
     - result
   * - ``messages_mesh``
     - 4, 2
     - 1, 1
     - 1, 2
     - no, no
     - 809,450
     - 142 s
     - pass
   * - ``messages_reset``
     - 2, 1
     - 1, 2
     - 2, 2
     - yes, yes
     - 76,043
     - 3 s
     - pass
   * - ``messages_lines``
     - 2, 1
     - 2, 1
     - 1, 2
     - no, no
     - 522
     - under 1 s
     - fails (deadlock, below)
   * - ``messages_paired``
     - 2, 1
     - 2, 1
     - 1, 2
     - no, no
     - 1,082
     - under 1 s
     - pass
   * - ``messages_paired_seq``
     - 2, 1
     - 2, 2
     - 1, 2
     - no, no
     - 7,286
     - under 1 s
     - pass
   * - ``messages_loads``
     - 2, 1
     - 3, 1
     - 1, 2
     - no, no
     - 14,705
     - 1 s
     - fails (router buffers full of loads, below)

The model leaves out the link credit loop (presentation and response are one
step here and are timed in the pipeline model), egress credits beyond the
router buffer, malformed flits (checks 2 to 4 of the decision), the epoch
wrap after four epochs, and the 16-cycle timer as a count. The four-tile run
has one line and no barrier. With the barrier it explored more than 5
million states without finishing in 300 s, and a second line was not tried
at four tiles, so the barrier and the reset are checked with two tiles, and
two lines with two tiles. The runs named ``messages_paired`` set ``PAIRED``,
which adds the paired partial (see *End-to-end credits deadlock across
lines*); the others run with it off.

Pipeline model
==============

One rule firing is one ``core_clk`` edge. The model holds the flag table,
the entry tags, the decision register and park register (cycle 2), the
operand stage (cycle 3), the three add stages and the result register of
each pipe, the bank row and early-arrival entry of each line, the egress
queue (3 places) and the slot reservations of each egress link, and the
link-priority bit. Two lines sit in the two banks, round 0 arrives on link 0
and round 1 on link 1, so a load and round 0 send on link 0 and round 1 is
the last round, whose result leaves on the load link.

Each cycle the router may present on each link the partner's next partial
of a line (only with the partner's end-to-end credit, and only once this
tile has sent the partial of the previous allreduce to that partner), a
load, or a flit held earlier. The decision follows the specification
exactly: lookup in the table with the forward of the decision and park
registers; a drain first, in the slot of its round's link, at most one per
cycle; accept when the slot, the bypass gap (no same-line flit in this cycle
or the two before), the bank, an egress slot with delay 0 to 3 and the
end-to-end credit allow; otherwise park (one per cycle, never into the entry
being drained) or hold. The link that lost the last conflict is decided
first. The slice reads a bank row and an early entry on the edge that ends
cycle 2, so a same-edge write returns the old data; the operand is the
stage-6 sum at a gap of 3, the result register at 4, and the bank at 5 or
more. Flags are written on the edge that ends cycle 2.

The checks are:

- data: the operand of every add is the running partial of its line and
  allreduce at exactly the flit's round (no stale read) and the incoming
  partial is the partner's for that line, round and allreduce;
- ownership: the parked flags agree with the entry tags in every cycle, no
  credited partial finds the pool empty, and every drain reads the value that
  its park wrote;
- egress: no two sums leave one link in one slot, every sum leaves in exactly
  the slot that its decision reserved, and partials leave on the link of
  their round;
- progress (``pipeline_live``): every allreduce completes and every entry is
  freed.

.. list-table:: Pipeline model runs
   :header-rows: 1

   * - run
     - lines, allreduces
     - flag write
     - progress checked
     - states
     - time
     - result
   * - ``pipeline_lines``
     - 2, 1
     - parked by seq bit
     - no
     - 163,428
     - 66 s
     - pass
   * - ``pipeline_seq``
     - 1, 2
     - parked by seq bit
     - no
     - 6,074
     - 1 s
     - pass
   * - ``pipeline_live``
     - 1, 1
     - parked by seq bit
     - yes
     - 675
     - under 1 s
     - pass
   * - ``pipeline_spec``
     - 1, 2
     - current and next
     - no
     - 182
     - under 1 s
     - fails (misfiled park, below)

The model leaves out egress credits from the router (an egress slot is the
only egress limit), barrier and credit flits and the slots they take, the
drop checks, the link credit count (with a response on the next edge, at
most two presentations are outstanding, so 4 credits never stop a link), and
the router's own delay (a held flit may be presented again on the next
edge, earlier than a real router can). End-to-end credits of this tile come
back as soon as its partial leaves the pins. Two lines with two allreduces
pass 900,000 states and the 300 s limit, so the bank and bypass cases run
with one allreduce and the sequence-bit cases with one line. Progress is
checked on one line and one allreduce only: rumur proves its liveness
property at about 40 states a second on this model, so neither two lines
(163,000 states) nor two allreduces (6,000 states) finished in 300 s. The
larger runs check safety only, and a deadlock of the pipeline with two lines
or two allreduces is not excluded by this model.

The data check was seen to fail once: with the operand at a gap of 4 taken
from the bank instead of the result register, ``pipeline_lines`` stops after
5 s on an operand read before its row was written.

Counterexamples
===============

End-to-end credits deadlock across lines
----------------------------------------

``messages_lines`` violates progress, even with every host loading lines in
the same order. With one credit per partner and two lines:

#. Tiles A and B (partners in round 0) apply the epoch and confirm.
#. Host A loads line 0. Host B loads line 0, then line 1.
#. A accepts its load of line 0 and sends its round-0 partial to B, which
   spends A's only credit of B.
#. B holds its load of line 0 (a bank or slot conflict), and the router
   presents it again behind the load of line 1.
#. B accepts the load of line 1 and sends its partial to A, which spends B's
   only credit of A.
#. A parks B's partial of line 1 (line 1 is idle at A). B parks A's partial
   of line 0 (its load of line 0 was held).
#. Host A loads line 1, and B presents its load of line 0 again. Neither
   tile holds a credit of the other, so both loads are held for ever: each
   credit comes back only when the other tile takes its load.

The rule that fails is *Dachstein-ARE specification*, Flow control,
End-to-end credits: a reserved entry at the destination does not make the
exchange deadlock-free, because an accept needs a credit that only the
partner's progress on a different line returns. At full size the same
cycle forms whenever two partners start more than their share (11) of lines
in different orders, and a hold of a load is enough to change the order.

Directed test (full size, the engine as tile 0, the bench as its partner
tile 1, link 0): both hosts load lines 0 to 21 in that order. The engine
accepts loads 0 to 10 and spends its 11 credits of tile 1. The bench's router
for tile 1 withholds tile 1's egress credits on link 0 until its loads 0 to
10 have each been presented once and held, so they queue behind loads 11 to
21, which tile 1 accepts; tile 1 sends the round-0 partials of lines 11 to 21
and spends its 11 credits of tile 0. The engine parks them, since lines 11
to 21 are idle. With the rule as written, every later presentation of loads
11 to 21 gets ``link0_rx_hold`` and no result follows. With the paired
partial, loads 11 to 21 are accepted, their partials leave as paired partials
(kind 6) without spending a credit, the parked partials drain, tile 1 gets
its credits back, and all 22 results arrive on both tiles.

Paired partial
~~~~~~~~~~~~~~

The fix under study lets a tile send its round-k partial of a line to
partner k without a credit when partner k's round-k partial of the same line
and sequence is already parked at the tile. Partner k has then decided its
own round-k partial and cannot pass round k without this one, so its line
awaits the flit in order and needs no entry for it. The flit is marked as a
paired partial, takes no entry at the receiver and is owed no credit back.
The receiver accepts it or holds it, and never parks it. The model checks
with an assertion that every paired partial arrives in order.

With the paired partial, ``messages_lines`` becomes ``messages_paired`` and
passes (1,082 states). In step 7 above, tile A has B's line-1 partial parked,
so its load of line 1 goes ahead and its partial leaves paired. B accepts it
and completes line 1, A drains B's partial and owes B the credit that B's
load of line 0 needs. ``messages_paired_seq`` adds a second allreduce on each
line and also passes (7,286 states), so the lookup by sequence bit holds
across the toggle.

Holding a paired partial is the open question. A paired partial of round k
that finds the receiver without a credit of partner k+1 (and without
partner k+1's round-(k+1) partial parked, which would pair it again) is held
until a credit comes back from another tile. That is a hold that waits
outside the engine, which the end-to-end credits were introduced to remove,
and it leaves the flit in the router buffer. In the model every round has its
own link, so the credit that releases a round-k hold never queues behind it.
In the engine rounds 0 to 2 share link 0 and rounds 3 to 5 share link 1, so
a router buffer filled with held paired partials could block the credit flit
that would release them. The model cannot show this case, and the runs that
could show a held paired partial did not finish:

.. list-table:: Paired partial at four tiles, two rounds, two lines
   :header-rows: 1

   * - cut
     - states explored in 300 s
     - left in the queue
   * - none (router buffer 3)
     - 11.9 million
     - 2.8 million
   * - router buffer 2
     - 12.3 million
     - 2.7 million
   * - router buffer 2, loads on link 0 only
     - 8.4 million
     - 1.4 million
   * - as above, no park-port conflict
     - 8.0 million
     - 1.3 million
   * - as above, no conflict on any partial
     - 7.6 million
     - 0.7 million

With two rounds a round-1 partial never needs a credit, so even a finished
run would bound the wait to one step. A circular wait needs three rounds on
at least eight tiles, which is far beyond the model. The paired partial is
therefore checked only for two tiles and one round, where it is never held
for a credit, and the candidate is not adopted as it stands.

The fix proposed instead keeps the pairing and removes the outside wait. A
paired partial is accepted whenever the local conditions allow it (pipeline
slot, bypass gap, bank, egress slot and egress credit), with or without a
credit of partner k+1. When that credit is missing and the line is not
paired for round k+1, the sum stays in the bank and the line is marked as
holding an unsent sum. The sum leaves, through the adder with the operand -0
like a load, as soon as a credit of partner k+1 returns or partner k+1's
round-(k+1) partial is parked, which pairs it. Until then a partial of
round k+1 for the line is parked and not drainable. Every hold then clears
inside the engine again. This variant was not model-checked: it changes
nothing at one round, and the four-tile runs did not finish.

Router buffers full of loads
----------------------------

``messages_loads`` violates progress with three lines, with or without the
paired partial. Both hosts load lines 0, 1 and 2 on link 0, which fills both
router buffers (3 flits each) with loads. Each load needs room in the other
tile's buffer for its round-0 partial, so every load is held and no partial
can leave. The end-to-end credits play no part. The model takes the sender's
egress room as room in the receiver's router buffer, so this is the case in
which the router toward a tile is full of held loads while a partner's
partial waits in the mesh behind it. At full size it needs more waiting loads
than the router buffers toward both tiles can hold, and whether the router
keeps loads apart from partner traffic is not stated in the specification.
The case is recorded and left open.

Park of the next sequence misfiled in the completing cycle
----------------------------------------------------------

``pipeline_spec`` fails with "parked flags disagree with the entries" after
about 2 s. In one cycle the link-1 pipe drains (or accepts) the last round
of a line, and link 0 parks the line's next-sequence round-0 partial. Both
look up the flags of the cycle before, so the park is filed as *next*. On
the cycle-2 write the completion toggles seq and moves the next parked
rounds to current, and the park then sets *next*, which now means the
sequence after. The entry is lost to its line: drained by the flags, the
line waits for ever for a round-0 partial that was sent once; drained by
the entry tags, the stale next bit later drops a good partial as a
duplicate.

The rule that fails is *Dachstein-ARE specification*, Lines and sequences
(parked current and next, moved when the result is sent) together with
Both links (both decided against the flags of the cycle before).

Directed test (full size): line 4 (bank 0) was loaded on link 0 and awaits
round 5, and its partner 0 is one allreduce ahead. In cycle 0, link 1
registers the round-5 partial of line 4 with the line's seq, and link 0
registers partner 0's round-0 partial of line 4 with the other seq. In
cycle 1 the first is accepted and the second parked. The host then reloads
line 4 after the result. Expected: the parked round-0 partial drains as soon
as the load is accepted and the allreduce completes. The same test with the
round-5 partial drained from an entry instead of accepted covers the drain.

Proposed fix, which passes in ``pipeline_lines``, ``pipeline_seq`` and
``pipeline_live``: keep the parked rounds by the value of the sequence bit.
Proposed wording for Lines and sequences: "parked, seq 0 and parked, seq 1
(6 bits each): rounds that hold an early-arrival entry for a flit with that
sequence bit. A parked flit sets the bit of its own seq. The current parked
rounds are those of the line's seq." The toggle then changes only the seq
flag and moves no bits.

Decisions
=========

These points are not stated in the specification, or are stated loosely,
and the models take the reading below. Each must be recorded in the
specification.

- The credits field of a held flit is not taken, because the flit is
  presented again. (The message model first took it at every presentation
  and overflowed a credit count at once.) Credits are taken when the flit is
  accepted, parked, or dropped by checks 4 to 7.
- The line goes idle, its seq toggles and its parked rounds change over in
  the cycle-2 flag write of the decision that accepts or drains round 5, not
  when the result leaves the pins, which can be up to 9 cycles later and
  would need a third writer of the flags without a forward.
- An entry returns to the free list on the cycle-2 flag write of its drain
  and is seen free by the next lookup through the forward. A park never takes
  the entry chosen by a drain in the same cycle.
- A park decided in cycle 1 makes its in-order partial drainable in the next
  cycle through the forward, and the drain then reads the entry written on
  the edge before.
- When both links have a drain that can go, the link that lost the last
  conflict drains, as for the other shared resources. Among the drainable
  entries of one link the models take the lowest index; the specification's
  round-robin is not modelled.
- The operand select uses the latest decision of the same line in the last
  four cycles on either pipe. A gap of 0, 1 or 2 never accepts, 3 takes the
  stage-6 sum, 4 the result register and 5 or more the bank. No stale read
  was found with these rules.
- The router keeps a held flit in its buffer and returns the sender's egress
  credit only when the flit is answered with a credit, so a held flit always
  has room to wait.
- After a core reset of one tile, the partners' lines in flight and their
  credit counts for that tile are never cleared by an APPLY, and the partners
  never report idle for step 1 of the epoch start. The models recover by a
  core reset of every tile followed by the two-step start of a new epoch, and
  the specification's Starting and changing epochs must say so.
