=====================================
Dachstein-ARE protocol model checking
=====================================

The ordering and flow-control rules of the engine are checked in two Murphi
models with the explicit-state checker rumur. The message model covers the
exchange between tiles: router links, end-to-end credits, early arrival and
parking, owed lines and paired partials, epochs, the barrier and a core
reset. The pipeline model covers one tile's sequencer and slice data path
cycle by cycle: the flag table with its cycle-2 write and forward, the
bypass, the park and drain ports, the owed-send scan and pick, the hold
window that makes drains and owed sends yield to a held link, the conflict
runs, both links deciding in one cycle, and the egress slots. Both are in
``model/murphi`` and run with ``make model`` (outside CI). The target needs
the ``rumur`` package, compiles the generated C with ``-O2 -mcx16`` and
gives each run 300 s and 2 threads. A run that ends with an error, a
violated property, a cover statement never hit or the time-out fails.

Both models keep the rules of the frozen RTL (commit 254057b) behind the
constant ``OWED``. With ``OWED`` false an accept needs the egress slot, the
egress credit and the end-to-end credit, and a flit that lacks one is held.
The runs that found deadlocks M1 and M3 and the misfiled park M2 run on those
rules and stay in ``make model`` as records: each passes only when the
checker still reports its recorded error (``_EXPECT`` in
``model/murphi/model.mk``), so a record that stops failing fails the target.
Every other run uses the rules of the specification (*Dachstein-ARE
specification*, Decision).

Each model runs at the smallest size at which its waits can collide, with a
few constants changed per run (``MODEL_RUNS`` in ``model/murphi/model.mk``).
Values are abstract: a running partial is the set of tiles (message model) or
the allreduce and the round level (pipeline model) that it contains, so a
sum taken out of round order, a stale operand or a partial of another
allreduce is an assertion failure. Idle fields (empty router slots, free
entries, invalid pipeline stages, the operands of a stage after its operand
select, the data of a freed entry) are undefined so that they do not
multiply the states. The message model also leaves the credits field of a
parked partial undefined, because those credits were taken at the park, and
clears the recorded load order once no load is left. A
message that a state does not expect (a passed round,
a duplicate, a load on a busy line, a paired partial that its receiver does
not await, a drop without a reset) is an error. Cover statements mark the
owed paths (a sum kept in the bank, an owed send with a credit, a paired
owed send, a paired partial held), and rumur reports one that is never hit
as an error, so a run that claims these paths must reach them. Runs too
small to reach a path drop its cover statement (``_UNCOVERED``).

The checks follow rumur's semantics in two ways that matter. Progress is
rumur's ``liveness``: from every reachable state some sequence of steps
reaches the goal. Where the engine fixes an order (a drain before an owed
send, the lowest entry first) the message model lets either go, so a
progress failure is a real deadlock of the rules, while a pass shows that a
good order exists and relies on the pipeline model for the order that the
engine takes. Second, rumur checks an invariant on every successor of a
state before it looks the state up, which took 60 to 85% of the message
model's run time (``perf`` at the size of ``messages_owed_rounds``). The
message model therefore checks its state properties in rules whose guard is
the property's negation and whose body is an error, so every state is
checked once, when it is expanded.

Message model
=============

Round r goes to the partner whose index differs in bit r and arrives on
link r. A tile is named by its two index bits (column and row), each a
scalarset, because flipping one bit of every tile index maps the exchange
onto itself. rumur's symmetry reduction then keeps one state of each group
of up to four; its default heuristic may keep more than one. The bit-flip
group cannot be written as one scalarset of four tiles, which would also
allow swaps that break the pairs, so the model is limited to one or two
rounds.

The lines are a scalarset as well. No rule tells one line from another
except the common load order, so the order is kept in the variable
``order`` instead of being fixed by the line index. Each load puts its
line ahead of every other line that the host has loaded equally often, and
a host may load a line only when it has loaded no other line fewer times
and every line ahead of it more times. These are exactly the behaviours
of one fixed order, with the lines named in the order of their first
loads. Once every host has made all its loads (and no core reset can
follow), no rule reads ``order``, so it is cleared, and a state and its
image with the lines swapped are then one state. The entry pool is kept sorted by round and
sequence, since the engine never reads an entry by its index. Two entries
of different lines at one round and sequence keep their order of arrival,
because a scalarset has no order, so such pools are not always merged.
The free order runs only at two tiles.

Each ingress link of each tile has a router
buffer of ``DEPTH`` flits, kept in presentation order, and a sender may put a
flit into it only while it has room, which stands for the egress credit. The
router presents the head flit and the engine answers at once: accepted,
parked or dropped flits leave the buffer, and a held flit goes behind the
flits waiting on that link. A nondeterministic conflict on each decision
stands for what the pipeline model resolves cycle by cycle: no slot (bank,
bypass gap, a drain or an owed send), or no slot and no park port. A
conflict changes nothing for a barrier or credit flit, and a load or paired
partial is held under either kind, so those decisions fire once for each
outcome. Loads come
from each tile's host on either link, only after both steps of the epoch
start, and at most one per line until its result has come back. With
``COMMON_ORDER`` every host loads its lines in one order.

The engine keeps per line the active, round, owed and seq flags and the
parked rounds of the current and next sequence, an entry pool of
``ENTRIES`` shared by the partners, and for each partner the credits that it
holds and the credits that it owes. An accept needs only a free slot. Its sum
leaves at once when the engine holds a credit of the partner and the
partner's router buffer has room; otherwise the line becomes owed. An owed
line sends its partial in a separate step when the buffer has room and either
the partner's partial of the same round and sequence is parked here (a
paired partial, which spends no credit) or a credit is held. A drain needs
only the line's round. A result goes to the host at once, so the load link
is not kept. A credit flit may be sent at any time while a credit is owed,
which covers the 16-cycle timer.

A core reset may hit any one tile once in mid-traffic. It clears the tile as
the specification states, and the router then presents every unanswered flit
again. Recovery is a core reset of every other tile (in any order, while the
others still send) followed by the two-step start of a new epoch.

The checks are:

- data: every add takes the running partial and the partner's partial of the
  same round and allreduce, each being exactly the round-ordered block of
  tiles, and every result holds all tiles;
- ownership: no end-to-end credit count exceeds its share, no credited
  partial finds the entry pool empty, no parked flag is set twice or cleared
  without its entry, and the credits of each partner (held, in partials on
  their way or parked, owed back, and in the credits fields of flits on their
  way) always add up to the share;
- order: no partial for a passed round, no duplicate, no load on a busy line,
  no next-sequence partial on an idle line, no add to an owed line, no epoch
  drop without a reset; every paired partial, from the moment it is sent, is
  in order at its receiver (line active at its round and sequence, not owed,
  nothing parked for that round), and no paired partial is ever parked;
- holds: a flit is held only under a conflict, never for a credit or for
  router room;
- progress: from every reachable state the run can reach the state in which
  every allreduce and the barrier have completed on every tile, every router
  buffer and entry is empty, and every credit is back with its owner. This is
  rumur's ``liveness`` property and is checked in every message run.

.. list-table:: Message model runs
   :header-rows: 1

   * - run
     - rules
     - tiles, rounds
     - lines, allreduces
     - credits, entries, buffer
     - states
     - time
     - result
   * - ``messages_lines``
     - frozen
     - 2, 1
     - 2, 1
     - 1, 2, 3
     - 194
     - under 1 s
     - fails as recorded (M1)
   * - ``messages_loads``
     - frozen, paired partial
     - 2, 1
     - 3, 1
     - 1, 2, 3
     - 3,621
     - under 1 s
     - fails as recorded (M3)
   * - ``messages_owed_lines``
     - owed
     - 2, 1
     - 2, 1
     - 1, 2, 3
     - 457
     - under 1 s
     - pass
   * - ``messages_owed_loads``
     - owed
     - 2, 1
     - 3, 1
     - 1, 2, 3
     - 7,994
     - 1 s
     - pass
   * - ``messages_owed_seq``
     - owed
     - 2, 1
     - 2, 2
     - 1, 2, 3
     - 5,892
     - under 1 s
     - pass
   * - ``messages_owed_order``
     - owed, any load order
     - 2, 1
     - 2, 1
     - 1, 2, 3
     - 459
     - under 1 s
     - pass
   * - ``messages_mesh``
     - owed
     - 4, 2
     - 1, 1
     - 1, 2, 3
     - 27,568
     - 8 s
     - pass
   * - ``messages_reset``
     - owed, barrier, core reset
     - 2, 1
     - 1, 2
     - 2, 2, 3
     - 39,631
     - 2 s
     - pass
   * - ``messages_owed_rounds``
     - owed
     - 4, 2
     - 2, 1
     - 1, 2, 3
     - over 3,850,000 (1,147,244 left in the queues)
     - 300 s (time-out)
     - fails (time-out)

The runs with two lines or more at two tiles hit every cover statement of
the owed paths. With one line (``messages_mesh``, ``messages_reset``) a tile
never runs short of a credit or of router room, so nothing becomes owed there
and those runs check the rest of the exchange under the new rules.
``messages_owed_order`` lets each host load its lines in any order and still
passes, so at one round the common load order is not needed.

``messages_owed_rounds`` is the size at which pairing meets a second round:
four tiles, two rounds and two lines with one credit per partner, so that a
round-1 owed send can wait for credits that round-0 traffic holds. It does
not finish in 300 s and is a failed run (figures in the table above, from
``make model``). Runs of 30 minutes at this size, with a router buffer of 3
flits, show that its state space is larger than the remaining reductions
by symmetry or idle fields can bring within the limit:

.. list-table:: Runs of the size of ``messages_owed_rounds`` outside ``make model`` (30 minutes, stopped)
   :header-rows: 1

   * - model
     - progress checked
     - threads
     - states seen
     - states in the queues
   * - lines by index (before the line symmetry)
     - yes
     - 2
     - 21,170,000
     - 5,154,690, still growing
   * - lines by index, state packing and scalarset schedules off
     - no
     - 3
     - 30,530,000
     - 6,406,467, still growing
   * - lines as a scalarset, as in ``make model``
     - yes
     - 2
     - 19,170,000
     - 4,526,002, still growing

rumur counts a state as seen when it enters the set, so every figure is a
lower bound on the number of distinct states after its symmetry reduction,
and no run came near the end of its search. The space therefore holds more
than 30.5 million states with the tiles reduced by rumur's default
heuristic, which keeps between one and four states of each group of four
tile images. On ``messages_mesh`` it keeps 1.36 (27,568 states against
20,345 with the exhaustive reduction, which is exact but took 31 s against
4 s), and the line symmetry merges at most two states into one. Both
symmetries taken exactly would still leave more than 11 million states at
the heuristic's ratio on ``messages_mesh``, and more than 3.8 million in any
case. The fastest run above added about 17,000 states a second with 3
threads, and the progress check then expands again, in one thread and in
each of its passes, every state that the search did not link to the goal.
In a run bounded at depth 24 (2,887,615 states, 3 threads), the search took
about 2 of the 9 minutes and one such pass the rest. A run that finishes in
300 s must therefore stay near 2 million states, more than 15 times fewer
than the 30.5 million already seen, while the two symmetries remove about
2.7 times at the heuristic's ratio.

No idle field is left to reduce. Empty router slots, free entries, the
round, owed flag and running partial of an idle line, the credits field of
a parked partial and of a load, and the fields of a credit flit that it
does not carry are undefined, and the recorded load order is cleared once
no load is left. The running partials and the flits' values are functions
of the round and the tile, so they do not multiply the states. Every other
field is read again by a rule or by the progress goal. The other candidates
fall short as well:

- Canonical order of the router buffer. A buffer of one flit, which has no
  order, went past 14,990,000 states in 29 minutes without finishing
  (safety only, 1 thread, before the line symmetry). A buffer kept as a
  multiset would also let the router present a flit ahead of a credit flit
  that came before it, which the ordered buffer, rotated only by holds,
  cannot do, so the progress property would change meaning.
- Loads on one link. With every load on link 0, which leaves out the
  router room that a load takes from round-1 partials and is therefore a
  cut rather than a reduction, a run with progress passed 14,290,000
  states in 15 minutes (3 threads) without finishing.
- A smaller bound. One flit per router buffer, two entries (one credit for
  each of two partners), one credit and two lines are already the least
  that this case needs.
- A longer time-out. No run of this size has finished at any time-out
  tried, the longest 30 minutes, so no budget can be named for it.

``perf`` on a single-thread run puts 55% of the time in reading and
writing the packed state and 14% in the symmetry reduction's swaps and
compares. No run of this size has finished, so neither safety nor progress
is proved at it, and progress across rounds rests on the argument under
Larger sizes. The runs are in ``build/exp`` (``base``, ``safe``,
``sym2_full``, the bounded run ``b24``, the exhaustive and heuristic
``messages_mesh`` runs ``mesh_x`` and ``mesh_h``, and ``e2f`` for the loads
on one link) and the earlier ones in ``build/mexp``.

The model leaves out the link credit loop (presentation and response are one
step here and are timed in the pipeline model), egress credits beyond the
router buffer, the result's egress (a result goes to the host at once, so a
line is never owed at round 6 here), malformed flits (checks 2 to 4 and 8 of
the decision), the epoch wrap after four epochs, and the 16-cycle timer as a
count. The barrier and the core reset are checked with two tiles and one
line only.

Pipeline model
==============

One rule firing is one ``core_clk`` edge. The model holds the flag table
with the owed flag, the entry tags, the decision register and park register
(cycle 2), the operand stage (cycle 3), the three add stages and the result
register of each pipe, the bank row and early-arrival entry of each line,
the egress queue (3 places) and the slot reservations of each egress link,
the link-priority bit, the hold window and conflict run of each link, the
owed-send scan register and its round-robin pointer, the candidate read
from the flag table, the registered pick, and with ``EGRESS`` above 0 the
egress credit count of each link, whose credits come back ``EGRESS_DELAY`` (4) cycles after their
flit leaves the pins. Two lines sit in the two banks, round 0 arrives on
link 0 and round 1 on link 1, so a load and round 0 send on link 0 and round
1 is the last round, whose result leaves on the load link.

Each cycle the router may present on each link the partner's next partial
of a line (only with the partner's end-to-end credit, and only once this
tile has sent the partial of the previous allreduce to that partner), the
partner's paired partial of a line (only once this tile's partial of that
allreduce has left as a partial, which the partner then holds parked), a
load, or a flit held earlier. A held flit is presented again no earlier
than 3 cycles after the cycle that held it, because the hold reaches the
router in cycle 2 (``REPRESENT``), and other flits may be presented in
between. The decision follows the specification: lookup
in the table with the forward of the decision and park registers; first the
internal operation, a drain in the slot of its round's link (the link that
lost the last conflict first when both have one), else the owed send picked
in the cycle before; then the incoming flits, the link in a conflict run
first (the older run when both are in one) and otherwise the link that lost
the last conflict, accepted when the slot, the bypass gap (no same-line
operation in this cycle or the two before) and the bank allow; otherwise a
partial is parked (one per cycle, never into the entry being drained) and a
load or paired partial is held. The sums then take egress slots, egress
credits and end-to-end credits, the internal operation's first and then pipe
0's and pipe 1's, and a sum that finds none makes its line owed. The slice
reads a bank row and an early entry on the edge that ends cycle 2, so a
same-edge write returns the old data; the operand is the stage-6 sum at a
gap of 3, the result register at 4, and the bank at 5 or more, and an owed
send takes the bank row with the incoming operand -0. Flags are written on
the edge that ends cycle 2.

The owed send runs through three registers as the specification gives it
(*Dachstein-ARE specification*, Owed sends). The scan takes the first owed
line after the last one taken from the registered flag table, the next
cycle reads that line's round, seq and load link and whether partner R's
partial is parked or being parked, and the cycle after picks it. The pick
needs no operation of the line in the three cycles before and no owed send
of the line decided in its own cycle, an egress credit beyond the internal
operation's, and for a partial either the partner's parked partial
(including one parked by the decision of the cycle before) or a credit
beyond the internal operation's. It takes both credits at once, so the sums
of the pick's cycle, which are placed after it, see one credit fewer. In
the next cycle the owed send is decided in the first free slot of its
window with the held credits, unless a drain goes or the yield has started,
and then its credits are given back. It pairs with a partner's partial
parked by the decision of the pick's cycle and then gives the held partner
credit back.

The yield and the conflict runs follow the sequencer's RTL. No drain or
owed send is decided, and a picked owed send is dropped, in a cycle in
which 4 of either link's responses in the 16 cycles before were holds. The
model keeps the ages of each link's last 4 holds rather than 16 response
bits, and drops the k-th newest hold once it is older than 12 + k cycles,
because at most one hold a cycle can join it and it can then never be one of
4 holds in 16 cycles. The yield decisions are therefore exactly those of
the RTL's window. A load or paired partial held because the other link's
flit took its bank, with its own slot, bypass gap and bank otherwise free,
and a partial held because the other link took the park port, start a
conflict run of their link for the next 4 cycles, renewed by every such
hold. When both links are in a run the link whose run began first wins,
and the bit that names the last loser still toggles at every conflict, as
in the RTL. The drain of each link when both have one is still chosen by
that bit alone. The constant ``HOLD_YIELD`` (4) sets the number of holds in
16 cycles that starts the yield, and ``CONFLICT_RUNS`` and ``YIELD`` turn
the two rules off.

The router side also keeps, for each flit that waits after a hold, its
count of holds and the cycles since the last one. A hold 3 or 4 cycles
after the flit's previous hold adds to the count, and the count ends when 5
cycles pass without a presentation. A flit is held at most ``HOLD_BOUND``
(6) times in such a series, the bound of *Dachstein-ARE specification*,
Holds, for a router that presents a held flit again within 4 cycles. The
hold of an epoch change is not modelled, so the bound of 7 is not checked.

The checks are:

- data: the operand of every add is the running partial of its line and
  allreduce at exactly the flit's round (no stale read), the incoming
  partial is the partner's for that line, round and allreduce, and every
  owed send reads its line's running sum of the owed round from the bank;
  an owed result reads the sum of the last round, never the row as it was
  before that sum was written (finding R1 of the design review);
- ownership: the parked flags agree with the entry tags in every cycle, no
  credited partial finds the pool empty, and every drain reads the value that
  its park wrote;
- credits: this tile's credits of each partner (held or in a partial between
  decision and pins) and the partner's credits of this tile (held, in a
  presented or held partial, or in an entry) always add up to the share, and
  with ``EGRESS`` the egress credits of each link (held, reserved by a
  decided flit, or on their way back) add up to the grant;
- egress: no two sums leave one link in one slot, every sum leaves in exactly
  the slot that its decision reserved, and partials leave on the link of
  their round;
- order: every paired partial is in order when it is decided, and none is
  parked;
- owed sends: an owed send is decided only with no operation of its line in
  the four cycles before, for a line that is still owed at the round, seq
  and allreduce of its pick, and finds a slot within four and its credits
  in every case; it spends no credit while the partner's partial of its
  round is parked;
- holds: a flit is held only in a cycle in which its slot went to the
  internal operation, the other pipe's operation took its line or bank, the
  other link took the park port, or an operation of its line was decided in
  one of the two cycles before, and a flit that the router presents again
  3 or 4 cycles after each hold is held at most 6 times (``HOLD_BOUND``);
- progress (``pipeline_live``): every allreduce completes and every entry is
  freed.

.. list-table:: Pipeline model runs
   :header-rows: 1

   * - run
     - rules
     - lines, allreduces
     - egress credits
     - progress checked
     - states
     - time
     - result
   * - ``pipeline_spec``
     - frozen, park filed as current and next
     - 1, 2
     - not modelled
     - no
     - 142
     - under 1 s
     - fails as recorded (M2)
   * - ``pipeline_result_gap``
     - owed, send chosen in its own cycle, result without the gap
     - 1, 2
     - 1 per link
     - no
     - 10,001
     - 2 s
     - fails as recorded (R1)
   * - ``pipeline_pick_history``
     - owed, pick without the history check
     - 2, 1
     - not modelled
     - no
     - 23,831
     - 6 s
     - fails as recorded
   * - ``pipeline_pick_credit``
     - owed, pick without held credits
     - 2, 1
     - 1 per link
     - no
     - 52,506
     - 11 s
     - fails as recorded
   * - ``pipeline_late_pair``
     - owed, no late pairing
     - 1, 2
     - 1 per link
     - no
     - 12,793
     - 2 s
     - fails as recorded
   * - ``pipeline_frozen_holds``
     - frozen, held flit presented again in every cycle
     - 2, 1
     - not modelled
     - no
     - 23,675
     - 2 s
     - fails as recorded (hold bound)
   * - ``pipeline_hold_bound``
     - owed, hold bound of 1
     - 2, 1
     - not modelled
     - no
     - 72,197
     - 13 s
     - fails as recorded (hold bound)
   * - ``pipeline_lines``
     - owed
     - 2, 1
     - not modelled
     - no
     - 1,472,406
     - 229 s
     - pass
   * - ``pipeline_yield``
     - owed, yield at 3 holds in 16 cycles
     - 2, 1
     - not modelled
     - no
     - 1,821,262
     - 232 s
     - pass
   * - ``pipeline_seq``
     - owed
     - 1, 2
     - 1 per link
     - no
     - 22,389
     - 3 s
     - pass
   * - ``pipeline_live``
     - owed
     - 1, 2
     - 1 per link
     - yes
     - 22,389
     - 25 s
     - pass

The figures in both tables come from one ``make model`` run of the model
with the lines as a scalarset (results in ``build/model``, log in
``build/make-model.log``) on a shared machine, whose load lengthens the
times: 19 of the 20 runs pass, and ``messages_owed_rounds`` fails on its
time-out. ``pipeline_yield``, at 232 s, is the run nearest the limit, and
every record stops within 13 s. A record's state count changes from run to
run, because the two threads race to the first error. The hold window, the hold counts of waiting flits
and the router's delay took ``pipeline_lines`` from 224,247 states to
1,472,406. Two changes keep the runs within 300 s. A hold that can no longer count in a yield is dropped from
the window, and a pick that cannot present a flit in the next cycle is not
fired, because its successor is that of an empty pick. Together they took
``pipeline_seq`` from 29,282 states and 468,512 rules fired in 15 s to
22,389 states and 139,593 rules in 5 s (1 thread).

``pipeline_lines`` hits every cover statement except the owed result, which
needs the egress to run shorter than four slots allow, a load held twice
within 4 cycles, a drain or owed send held back by the yield, and a
conflict that a conflict run gives to the link that alternation would not.
It reaches owed sends paired late, picked owed sends dropped for a drain,
and partials held twice within 4 cycles. ``pipeline_seq`` and
``pipeline_live`` reach the owed result, owed sends with a credit, paired
owed sends and late pairing through the single egress credit, but never hold
a paired partial, drop a picked owed send or hold a flit twice within 4
cycles, which take a second line. Two lines with one egress credit per link
passed 650,000 states in 300 s without finishing (before the registered
pick), so the owed result is checked with one line only.

The model leaves out barrier and credit flits and the slots they take, the
drop checks, the link credit count (with a response on the next edge, at
most two presentations are outstanding, so 4 credits never stop a link),
the round-robin order among drainable entries (the model takes the lowest
index), and the epoch change with its hold, its clearing of the hold window
and its end of both conflict runs. The router may present a held flit at
any time from 3 cycles after its hold, so a flit that comes back later than
4 cycles starts a new series of holds. Because the model has no barrier or
credit flits, the pick's condition that none is placed on its link in its
cycle always holds, and ENABLE, which also drops a picked owed send, is not
modelled. End-to-end credits of this tile come back as soon as its partial
leaves the pins.

Holds at the model's sizes
--------------------------

At two lines with one credit per partner the rules never start the yield.
A full run at the size of ``pipeline_lines`` with cover statements added
for the purpose (``build/pexp/probe/p1.log``, 1,472,406 states) reached 3
holds of one link in 16 cycles but never 4, and a flit presented again
within 4 cycles was held at most twice, always a partial that lost the park
port. The two lines sit in different banks and the other link's flit of
the same line is never in order in the same cycle, so two incoming flits
never meet in a bank. A hold there comes only from a drain or owed send in
the flit's slot or from the park port, and with one credit per partner each
link has one credited partial to park at a time. The bound of 6 is
therefore met with room at these sizes, and no conflict run ever gives a
conflict to the link that alternation would not have chosen.

Finding H1 of the design review puts a router's earliest presentation of a
held flit one cycle sooner than the specification's Holds section does. The
same run with ``REPRESENT`` 2 (``build/pexp/probe/p7.log``, 1,721,728
states in 380 s, 1 thread) passed every property and gave the same maxima,
so ``make model`` keeps the specification's 3 until H1 is settled.

Larger sizes were searched with the yield, or a conflict decided by a run,
turned into an assertion, so that a run stops at the first such state:

.. list-table:: Searches for the yield and the conflict runs (1 thread)
   :header-rows: 1

   * - size
     - searched for
     - states
     - time
     - result
   * - 3 lines, 1 allreduce
     - yield
     - 2,210,000
     - 1,196 s (stopped)
     - not found, 1,329,089 states left
   * - 2 lines, 2 allreduces, 1 egress credit per link
     - yield
     - 1,020,000
     - 1,188 s (stopped)
     - not found, 352,617 states left
   * - 2 lines, 1 allreduce, 2 credits per partner, 4 entries
     - yield
     - 4,520,000
     - 899 s (stopped)
     - not found, 554,753 states left
   * - 3 lines, 1 allreduce
     - conflict decided by a run
     - 160,000
     - 85 s
     - found, 6 cycles (loads of lines 0 and 2 meet in bank 0)
   * - 2 lines, 1 allreduce, 2 credits per partner, 4 entries
     - conflict decided by a run
     - 60,000
     - 11 s
     - found, 6 cycles (two park-port conflicts in a row)

Three lines or two credits per partner are thus the smallest sizes at which
the conflict runs change an outcome, and no size that finishes within 300 s
reaches the yield. Neither larger size finishes in 300 s, so the runs are
checked for safety only at sizes where they never change an outcome. To run
the yield's paths all the same, ``pipeline_yield`` starts the yield at 3
holds in 16 cycles (``HOLD_YIELD``), which two lines reach. Drains and
picked owed sends are then held back (its cover statement is hit) and every
property holds, which checks how the yield meets the pick's held credits,
the drain order and the owed sends, though not at the threshold of 4.

The bound's assertion is seen to fail in two records. ``pipeline_hold_bound``
sets the bound to 1 and fails when a partial is held a second time within 4
cycles. ``pipeline_frozen_holds`` runs the frozen rules with a router that
presents a held flit again in every cycle (``REPRESENT`` 1), and fails when
a load of line 1 on link 1 is held a seventh time while it waits for an
end-to-end credit. With the router's delay of 3 cycles the frozen rules did
not reach the bound in 300 s (the run did not finish). The bounds of 6 and
7 beyond these sizes therefore rest on the argument of *Dachstein-ARE
specification*, Holds, and no bench test asserts them yet.

Progress is checked on one line: rumur proves its liveness property at
about 900 states a second on this model, so two lines (1,472,406 states)
would not finish in 300 s, and a deadlock of the pipeline that needs two
lines is not excluded by this model.

Specification rules and model rules
===================================

Each rule of the owed line and the paired partial (*Dachstein-ARE
specification*, Decision) and the rules around it were compared with both
models. The message model departs from none of them except where the table
says that it leaves a rule out or allows more than the rule. The pipeline
model follows the registered pick of the specification, and keeps the owed
send chosen in its own cycle (``PICK_AHEAD`` false) only for the record
``pipeline_result_gap``, which shows that the rule as first written, with
no gap for the result, fails. Where the pick's history check names the
owed send of its own cycle, the model takes the owed send actually decided
in that cycle, as the specification words it; the RTL takes the registered
pick, which also excludes a pick dropped in that cycle, so the model allows
more.

.. list-table::
   :header-rows: 1

   * - rule (specification section)
     - message model
     - pipeline model
   * - in order: a load on an idle line, or a partial of the line's
       sequence for the round that the active line awaits while it is not
       owed; a partial for an owed line's round is early (Accept, park and
       hold)
     - ``decide``: ``in_order`` needs ``!line.owed``; an early partial is
       parked by its sequence
     - ``core_clk``, incoming flits: the same test against the flags with
       the forward
   * - an accept needs only the pipeline slot, the bypass gap and the bank
       (Accept, park and hold)
     - ``decide``: with no conflict every in-order flit is accepted; no
       credit or router room is looked at
     - ``can_go`` from the slot, ``same_line_busy`` and the other pipe's
       line and bank
   * - the sum leaves at once with an egress slot, an egress credit and, for
       a partial, an end-to-end credit; otherwise the line is owed (Accept,
       park and hold; Lines and sequences)
     - ``send_or_owe``: a credit of the partner and room in its router
       buffer
     - ``leaves``: a slot within four, an egress credit and a credit; sums
       in the order internal operation, pipe 0, pipe 1 (Both links)
   * - a partial that is not accepted is parked when the park port is free;
       a load or paired partial is held (Accept, park and hold)
     - ``decide``: ``SLOT`` parks, ``PORT`` holds
     - one park per cycle, never into the entry being drained
   * - a hold waits only for the engine's pipeline (Holds)
     - assertion "flit held without a pipeline conflict"
     - assertion "flit held while the engine takes no step"
   * - a drain needs its line at the entry's round and sequence, not owed,
       and the bypass gap (Drains)
     - ``drainable``; the gap is left to the pipeline model
     - ``drainable`` and ``same_line_busy``, ahead of the incoming flit of
       its link; the lowest entry instead of round-robin
   * - an owed send of round R needs partner R's parked partial or a credit
       and an egress credit, and pairs when the partial is parked (Owed
       sends)
     - ``owed send``: ``can_send_owed`` (router room, parked partial or
       credit); the gap is left to the pipeline model
     - the pick: ``egress_ok``, pair or credit, with the credits of the
       internal operation already taken
   * - the owed send is scanned round-robin, read and picked from registers
       a cycle ahead, with its egress and partner credits held against the
       sums of the pick's cycle, and is decided in the first free slot of
       its window unless a drain goes or the yield has started (Owed sends)
     - not modelled: the message model has no cycles
     - ``scan_valid``, ``candidate`` and ``owed_pick``; the held credits
       are taken at the pick and given back when the send is dropped; the
       assertion "picked owed send found no egress slot or credit"
   * - the owed send pairs with a partner's partial parked by the decision
       of the pick's cycle (Owed sends)
     - not modelled
     - ``late``; the assertion "owed send spends a credit beside a parked
       partial of its partner"
   * - every owed send, the result's included, has no operation of its line
       in the four cycles before: the pick needs none in its three cycles
       before and no owed send of the line in its own (Bypass, Owed sends;
       finding R1 of the design review)
     - not modelled: a result goes to the host at once
     - ``quiet`` in the pick; the assertions "owed send within four cycles
       of an operation of its line", "owed send of a line that is not owed"
       and "owed result read the bank before the sum of the last round was
       written"
   * - no drain or owed send in a cycle in which 4 of a link's responses
       in the 16 cycles before were holds (Holds)
     - not modelled
     - ``window`` (ages of the last 4 holds) and ``yielding``; the hold of
       an epoch change and its clearing of the window are not modelled
   * - a flit held because the other link took its bank or the park port
       starts a conflict run of 4 cycles, a link in a run wins, the older
       run first (Holds; Both links)
     - not modelled
     - ``beaten``, ``run_left`` and ``run_first``, which set the order of
       the incoming flits; the end of both runs at an epoch change is not
       modelled
   * - a flit presented again within 4 cycles of each hold is held at most
       6 times, 7 with an epoch change (Holds)
     - not modelled
     - ``count_hold`` and the assertion "flit presented again within 4
       cycles held more often than the bound", with the router presenting a
       held flit again 3 cycles or more after its hold; the bound of 7 is
       not checked
   * - a paired partial is in order when it arrives, takes no entry and no
       credit, and is never parked (Owed sends; End-to-end credits)
     - rules "every paired partial is awaited by its receiver" and "no
       paired partial is parked"; no credit owed back for it
     - assertions "paired partial not awaited" and on the credit counts
   * - a credit is spent when the sum is decided to leave, taken from the
       credits field when a flit is accepted or parked, and owed back for
       every partial (kind 2) accepted or drained (End-to-end credits)
     - ``send_partial``, ``take_credits``, ``add_partial``; the rule "end-to-end
       credits conserved"
     - the credit counts and the invariant "end-to-end credits conserved"
   * - a credit flit after 16 cycles with credits owed and no flit to the
       partner (End-to-end credits)
     - ``credit flit`` at any time while a credit is owed, which allows more
     - not modelled
   * - parked rounds kept by the sequence bit (Lines and sequences)
     - current and next sets moved at the result, which is the same here
       because a decision and its flag write are one step
     - ``PARK_BY_SEQ``
   * - a core reset of one tile, old-epoch flits dropped, recovery by a new
       epoch on every tile (Clocks and resets; Starting and changing epochs)
     - ``core reset``, ``recovery reset`` and ``apply`` with the new epoch;
       the recovery reset stands for the first step of the epoch change,
       which clears the same state
     - not modelled

Larger sizes
============

The rules have four kinds of wait, and none of them grows a new case with
more tiles, lines, rounds or credits:

- A held flit waits only for the engine's own pipeline (*Dachstein-ARE
  specification*, Holds). It depends on no other tile, so it is never an edge
  between tiles, and its bound is per cycle whatever the size.
- A parked partial waits for its line to reach its round, not owed.
- An owed line waits for an egress slot and credit, and for a credit of its
  partner or the partner's parked partial. The egress credit comes back when
  the router passes the flit on, which needs only that the receiver answer
  its presentations, and every presentation is answered in the next cycle
  with a hold or a credit, where a hold is again only the first kind.
- A line at round R waits for partner R's round-R partial.

The only wait between tiles that can close on itself is therefore an owed
line waiting for a credit of its partner. The partner holds that credit in a
partial of this tile that it has parked, and it finishes that partial once
its own line reaches the partial's round: at once when the line is there and
not owed, after its own owed send when it is owed (which can always pair,
because this tile's partial is parked there), and after lower rounds or an
earlier allreduce of that line otherwise. A wait at round R thus leads either
to the same pair at round R, where pairing ends it, or to a wait at a lower
round, or to the host's loads. Two tiles with one round and one credit close
the first case with two lines (M1) and the router room with three
(``messages_owed_loads``); four tiles with two rounds are the smallest size
at which a round-1 wait leads to a round-0 wait of another pair. Each more
round adds one more step down the same chain; more credits or lines only
need more lines to run them out in the same pattern. A wait through an
earlier allreduce of a line and through the host's order is excluded by the
common load order: a tile that has loaded allreduce B has finished the
earlier allreduces of every line that it reloaded before B, so no two tiles
can each wait for the other's earlier allreduce. This last argument is not
model-checked beyond two tiles (``messages_owed_seq``), because the
four-tile run has one allreduce per line. The whole section is an argument
from the rules and not a proof: no run covers more than one round with more
than one line, since ``messages_owed_rounds`` does not finish.

The pipeline model's waits are inside one tile: a held flit waits for its
slot, bank, the park port or the bypass gap, a drain for its line's round,
and an owed line for its scan and pick (the gap of five cycles, an egress
credit, and a credit or a parked partial), after which its send waits only
for a drain or the yield. More owed lines lengthen the scan's round-robin
by one cycle each, which a model of two lines does not show beyond one
other line. Two lines in the two banks are the smallest size
at which both links contend for a bank and the park port, and one egress
credit per link the smallest at which a sum is owed for want of it. More
lines only add contenders for the same bank, slot and port, which the
conflict rule shares out between the links, and more egress credits only make
the owed case rarer, so neither brings a new kind of wait. Progress of the
pipeline is checked with one line only (``pipeline_live``).

In the engine rounds 0 to 2 share link 0 and rounds 3 to 5 share link 1,
where the models give each round its own link. A shared link adds only the
first two kinds of wait across rounds: holds, which stay inside the engine,
and egress slots and credits, which come back as described. Neither waits
for another tile's progress, so sharing a link closes no new cycle.

Counterexamples
===============

The first two are deadlocks of the frozen rules and are closed by the owed
line and the paired partial. The third is the owed result of finding R1 of
the design review, read before its last sum is written, on the owed send
as first written. The fourth is a
misfiling of the frozen flag write. All four run as records in ``make
model``.

End-to-end credits deadlock across lines (M1)
---------------------------------------------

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

The frozen rule accepted a flit only with the credit of the partner that its
sum goes to, so an accept waited for the partner's progress on a different
line. Under the specification's rules, step 7 ends differently: A accepts
its load of line 1 without a credit, and the line becomes owed. B's partial
of line 1 is parked at A, so A's owed send leaves as a paired partial, which
B accepts in order. A then drains B's partial and owes B its credit, B
accepts its load of line 0 and both lines complete. ``messages_owed_lines``
passes at this size.

Directed test at full size (the engine as tile 0 with its load link 0, the
bench playing tile 1 and the other partners, 22 active lines):

#. The engine's host loads lines 0 to 21 in that order on link 0.
#. The bench plays tile 1 as if its loads of lines 0 to 10 had been held and
   overtaken: it sends its round-0 partials of lines 11 to 21 (kind 2), each
   with one of its 11 credits of tile 0, and sends those of lines 0 to 10
   only with credits that come back from tile 0. It returns a credit of
   tile 0 only for a partial of tile 0 that it has finished, and it finishes
   a partial of lines 0 to 10 only after sending its own partial of that
   line. The other partners exchange normally.
#. On the frozen rules the engine accepts its loads of lines 0 to 10 and
   spends its 11 credits of tile 1, parks tile 1's partials of lines 11 to
   21, and answers every presentation of its loads of lines 11 to 21 with
   ``link0_rx_hold``. No credit comes back, no result follows, and the bench
   stops on its progress timeout.
#. On the specification's rules every load is accepted at its first
   presentation unless a slot, bank or bypass gap takes it. Lines 11 to 21
   become owed, and each leaves as a paired partial (kind 6, round 0) once
   tile 1's partial of that line is parked, so exactly 11 kind-6 flits leave,
   all for lines 11 to 21, and no kind-2 partial leaves without a credit.
   The parked partials drain, the engine returns tile 1's 11 credits, tile 1
   sends lines 0 to 10, and all 22 results leave on link 0 with the
   reference values.

Router buffers full of loads (M3)
---------------------------------

``messages_loads`` violates progress with three lines. It runs the frozen
rules with a paired partial added to the accept (``PAIRED``), which shows
that pairing alone does not close this case. Both hosts load lines 0, 1 and 2 on link 0, which fills both
router buffers (3 flits each) with loads. Each load needs room in the other
tile's buffer for its round-0 partial, so every load is held and no partial
can leave. The end-to-end credits play no part. The model takes the
sender's egress room as room in the receiver's router buffer, so this is the
case in which the router toward a tile is full of held loads while a
partner's partial waits behind it. The frozen rule accepted a flit only with
an egress slot and credit, so the hold waited for the router. Under the
specification's rules every load is accepted and its line becomes owed, the
buffers drain, and the owed sends leave as room comes back.
``messages_owed_loads`` passes at this size.

Directed test at full size (the engine as tile 0, the bench playing its
partners and the router of link 0 with 16 egress credits):

#. The engine's host loads lines 0 to 31 in that order on link 0. The bench
   plays tile 1 as a tile that has loaded the same lines: it takes each of
   the engine's round-0 partials at once and returns its credit in a credit
   flit, but sends none of its own partials while the stall lasts.
#. The bench returns no link-0 egress credit while the stall lasts, as a
   router whose buffer toward tile 1 is full of tile 1's held loads. The
   stall lasts until every load that the engine has been presented has been
   answered with ``link0_rx_credit``.
#. On the frozen rules the engine accepts 16 loads and spends its 16 egress
   credits on their partials, then answers every presentation of the other
   loads with ``link0_rx_hold``. The stall never ends and no result follows.
#. On the specification's rules the loads after the sixteenth are accepted
   all the same, their lines become owed and no load is held for an egress
   or end-to-end credit. The stall ends, the bench returns the egress
   credits and starts tile 1's partials, the owed sends leave (as paired
   partials where tile 1's partial is parked first), and all 32 results
   leave on link 0 with the reference values.

Owed result read before its last sum is written (R1)
----------------------------------------------------

``pipeline_result_gap`` runs the pipeline model with the owed send chosen
in its own cycle (``PICK_AHEAD`` false) and ``RESULT_GAP`` false, so an
owed result needs only an egress slot and an egress credit of the load
link, as the owed send of a result was first written. It fails with "owed
result read the bank before the sum of the last round was written". The
trace is short. The last round's partial is accepted in cycle T while the
load link has no egress credit, so the line becomes owed at round 6. A
credit comes back at the end of cycle T, the owed result is decided in cycle
T + 1 and reads the bank at the end of cycle T + 2, while the last sum is
written at the end of cycle T + 5. The result then leaves without
partner 5's share. Under the specification's rules the scan, the read
and the pick alone put the owed send of a line that became owed in cycle T
at T + 5 or later, and the pick's history check keeps the gap when the
scan read a line that its own owed send or a later operation has changed
since. The same size passes (``pipeline_seq``), and without the history
check the owed send is decided again for a line whose owed send is still in
the pipeline (``pipeline_pick_history``, under The target on a bad
input).

Directed test (full size): line 2 was loaded on link 0 and awaits round 5,
and the router withholds the link-0 egress credits so that the count is 0
when the round-5 partial is accepted in cycle T. One egress credit is
returned so that it reaches the counter in cycle T + 1. Expected: the result
leaves no earlier than the owed send that the gap allows (decided in cycle
T + 5 or later) and carries the sum with partner 5's partial, equal to the
results of the other tiles.

Park of the next sequence misfiled in the completing cycle (M2)
---------------------------------------------------------------

``pipeline_spec`` fails with "parked flags disagree with the entries" after
about 2 s. In one cycle the link-1 pipe drains (or accepts) the last round
of a line, and link 0 parks the line's next-sequence round-0 partial. Both
look up the flags of the cycle before, so the park is filed as *next*. On
the cycle-2 write the completion toggles seq and moves the next parked
rounds to current, and the park then sets *next*, which now means the
sequence after. The entry is lost to its line: drained by the flags, the
line waits for ever for a round-0 partial that was sent once; drained by the
entry tags, the stale next bit later drops a good partial as a duplicate.

The rule that failed was *Dachstein-ARE specification*, Lines and sequences
(parked current and next, moved when the result is sent) together with
Both links (both decided against the flags of the cycle before). The
specification now keeps the parked rounds by the value of the sequence bit,
and the other pipeline runs model that.

Directed test (full size): line 4 (bank 0) was loaded on link 0 and awaits
round 5, and its partner 0 is one allreduce ahead. In cycle 0, link 1
registers the round-5 partial of line 4 with the line's seq, and link 0
registers partner 0's round-0 partial of line 4 with the other seq. In
cycle 1 the first is accepted and the second parked. The host then reloads
line 4 after the result. Expected: the parked round-0 partial drains as soon
as the load is accepted and the allreduce completes. The same test with the
round-5 partial drained from an entry instead of accepted covers the drain.

Decisions
=========

These points were not stated in the rules as first written, and the models
take the reading below. All but the last are recorded in the specification.

- The credits field of a held flit is not taken, because the flit is
  presented again. Credits are taken when the flit is accepted, parked, or
  dropped by check 4.
- The line goes idle, its seq toggles and its parked rounds change over in
  the cycle-2 flag write of the decision that sends the result, not when the
  result leaves the pins.
- An entry returns to the free list on the cycle-2 flag write of its drain
  and is seen free by the next lookup through the forward. A park never takes
  the entry chosen by a drain in the same cycle.
- A park decided in cycle 1 makes its in-order partial drainable in the next
  cycle through the forward, and the drain then reads the entry written on
  the edge before.
- The operand select uses the latest decision of the same line in the last
  four cycles on either pipe. A gap of 0, 1 or 2 never accepts, 3 takes the
  stage-6 sum, 4 the result register and 5 or more the bank. An owed send
  always reads the bank.
- The drain or owed send of a cycle is decided before the incoming flits and
  takes its slot, its bank and its egress slot and credits first, so the
  response never waits for its choice. The incoming flits' sums then take
  what is left, pipe 0's first.
- A round-5 partial is accepted like any other and its result may be owed
  (round 6). As first written, a round-5 accept still needed the egress slot
  and credit of the load link, so a paired round-5 partial, which cannot be
  parked, would be held for an egress credit from the router. That is a hold
  that waits outside the engine, which the bound on holds excludes.
- The router keeps a held flit in its buffer and returns the sender's egress
  credit only when the flit is answered with a credit, so a held flit always
  has room to wait.
- After a core reset of one tile, the partners' lines in flight and their
  credit counts for that tile are never cleared by an APPLY, and the partners
  never report idle for step 1 of the epoch start. The models recover by a
  core reset of every tile followed by the two-step start of a new epoch. The
  specification's Starting and changing epochs does not say this yet.

The target on a bad input
=========================

Each kind of check was seen to fail once on a bad input:

- With the pairing taken out of the owed send (a credit only),
  ``messages_owed_lines`` fails and ``make model`` stops with an error. The
  run first reports the cover statement of a held paired partial never hit,
  and with that cover dropped it reports the progress property violated: both
  lines owed, neither tile holding a credit of the other, the M1 cycle again.
  The owed line alone therefore does not close M1.
- With the owed send allowed at a gap of 3 instead of 5, ``pipeline_seq``
  failed on "owed send read an empty row" (on the owed send chosen in its
  own cycle, before the registered pick; not run since).
- With the owed result allowed without the gap, the property of finding R1
  fails (``pipeline_result_gap``, kept as a record).
- With the pick's history check left out (``PICK_HISTORY`` false), a line
  that the scan takes again before the flag write of its owed send is
  picked in the cycle in which that owed send is decided, so it is sent
  twice, and ``pipeline_pick_history`` fails on "owed send within four
  cycles of an operation of its line" (kept as a record). At one line and
  one egress credit the same variant passes, because the single credit is
  held by the first send when the stale pick is made.
- With a pick that only looks for a spare credit and takes it at the
  decision (``HOLD_CREDITS`` false), a sum decided in the pick's cycle takes
  the last egress credit, and ``pipeline_pick_credit`` fails on "picked
  owed send found no egress slot or credit" (kept as a record). It needs two
  lines with one egress credit per link, where a second line's sum can
  compete.
- Without the late pairing (``LATE_PAIR`` false), an owed send whose
  partner's partial was parked by the decision of the pick's cycle goes as
  a partial with a credit, and ``pipeline_late_pair`` fails on "owed send
  spends a credit beside a parked partial of its partner" (kept as a
  record).
- On the frozen rules, which hold a flit that lacks an egress slot or an
  end-to-end credit, ``pipeline_frozen_holds`` fails on the hold bound when
  the router presents a held flit again in every cycle: a load of line 1
  on link 1 is held a seventh time while it waits for an end-to-end credit
  (kept as a record).
- With the hold bound set to 1, ``pipeline_hold_bound`` fails when a
  partial that lost the park port is held again within 4 cycles (kept as a
  record). No variant of the specification's rules was found that breaks
  the bound of 6 at the sizes that finish.
- With a credit owed back for a paired partial, ``messages_owed_lines``
  fails on its rule "end-to-end credits conserved" (run again after the
  model's invariants became rules, outside ``make model``).
- With ``messages_lines`` run on the new rules (``OWED`` true), the record
  finds no error, its result reads "record no longer fails" and ``make
  model`` stops with an error.
- In the frozen pipeline model, the operand at a gap of 4 taken from the bank
  instead of the result register made ``pipeline_lines`` stop on an operand
  read before its row was written.
