=================================
Dachstein-ARE specification
=================================

Dachstein-ARE is the allreduce and barrier engine of one tile of a 64-tile
training die. The tiles form an 8 x 8 mesh and the tile index has six bits:
bits 2:0 select the column (X) and bits 5:3 the row (Y). An allreduce sums one
FP32 gradient chunk of 16 lanes, a *line*, over all 64 tiles by recursive
doubling. In round k (0 to 5) a tile sends its running partial of the line to
its partner k, the tile whose index differs in bit k, and adds the partial
that it receives from that partner. Rounds 0 to 2 use link 0 (X) and rounds 3
to 5 use link 1 (Y). IEEE addition is commutative, so both tiles of a pair
compute the same bits, and after round 5 every tile holds the same sum.
Addition is not associative, so sums are taken in round order: a partial that
arrives early waits until its line has reached its round. A barrier is the
same six-round exchange with header-only flits.

The engine runs at 937.5 MHz in ASAP7 (1.0667 ns) and takes one flit per link
per cycle. It is hardened as a top (``are_top``) with one sequencer partition
(``u_sequencer``) and four slice partitions (``u_slice0`` to ``u_slice3``), and
released as revisions A0 and B0 from one netlist.

The ports, registers and the outcome of every collision are given in the
interface description (*Dachstein-ARE interface*). This document gives the
function, the pipeline and the physical plan.

Arithmetic
==========

Every sum is an IEEE 754 binary32 addition with round to nearest, ties to
even, with subnormal inputs and outputs kept (no flush to zero). The sum of
exact zeros of opposite sign is +0. A sum that is a NaN (from a NaN operand or
from the sum of opposite infinities) is always the canonical quiet NaN
``0x7FC00000``, so the operand order of a pair cannot change the bits.
Overflow gives an infinity of the sign of the exact result.

A load passes through the adder with the operand -0, so the round-0 partial
equals the loaded lanes bit for bit, except that a NaN lane leaves as the
canonical quiet NaN.

Let ``P(t, 0)`` be the loaded line of tile t. For k = 0 to 5,
``P(t, k+1) = P(t, k) + P(t ^ 2^k, k)`` lane by lane. Tile t sends
``P(t, k)`` to partner k as the round-k partial, and its result flit carries
``P(t, 6)``, which is equal on all 64 tiles.

Flit format
===========

A flit has 544 bits: the header in bits 31:0 and lane i (0 to 15) in bits
32i+63:32i+32.

.. list-table:: Header
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 2:0
     - kind
     - 1 load, 2 partial, 3 result, 4 barrier, 5 credit, 6 paired partial;
       0 and 7 are not used
   * - 5:3
     - round
     - round 0 to 5 of a partial, paired partial or barrier flit; the partner
       index of a credit flit
   * - 6
     - seq
     - sequence bit of the line (partial, paired partial, result) or of the
       barrier
   * - 14:7
     - line
     - line index (load, partial, paired partial, result); 0 in barrier and
       credit flits
   * - 20:15
     - src
     - source tile
   * - 26:21
     - dst
     - destination tile
   * - 28:27
     - epoch
     - epoch of the sender's configuration
   * - 31:29
     - credits
     - end-to-end credits returned to the destination (0 to 7)

A load comes from the tile's host and a result goes to it: both have src and
dst equal to the tile index, and the engine ignores the round, seq and credits
fields of a load. Fields that a kind does not use are 0 (the round and
credits of a result, the seq of a credit flit), and barrier and credit flits
carry lanes of zero. A paired partial is a partial that its receiver is
known to await (see Owed sends): it takes no early-arrival entry and spends
no end-to-end credit.

Lines and sequences
===================

The engine keeps ``LINES`` lines, 128 (the sizing parameter may be 128 to
256; see Size). Software
sets the active line count; a line at or above it is not used. Each line has
these flags:

.. list-table:: Flags of one line
   :header-rows: 1

   * - flag
     - bits
     - meaning
   * - active
     - 1
     - a load has been decided and the result has not
   * - round
     - 3
     - the round whose partial the line awaits, 0 to 5, or 6 when only the
       result is left to send (valid while active)
   * - owed
     - 1
     - the running sum in the bank has not been sent: the round-R partial to
       partner R for round R of 0 to 5, the result for round 6
   * - seq
     - 1
     - the sequence bit of the current allreduce; it toggles at the decision
       that sends the result
   * - load link
     - 1
     - the link that the load used; the result leaves on it
   * - parked, seq 0
     - 6
     - rounds of sequence bit 0 that hold an early-arrival entry
   * - parked, seq 1
     - 6
     - rounds of sequence bit 1 that hold an early-arrival entry

A parked flit sets the bit of its own sequence, and the current parked rounds
are those of the line's seq. The toggle at the end of an allreduce therefore
moves no bits. (Sets named current and next would be misfiled when one link
parks a next-sequence partial in the cycle in which the other link completes
the line: the protocol model found this.) The parked rounds may be kept in
the early-arrival tags instead of the table, since each tag holds its line,
round and sequence bit.

After a core reset every line is idle with seq 0, not owed and with nothing
parked. The host loads a line only after it has received the line's previous
result, so a load always finds its line idle. The load carries no sequence
bit: it starts the sequence that the line's seq flag names.

A partner can be at most one allreduce ahead of a line, because it cannot
finish an allreduce without this tile's partial. One sequence bit therefore
tells the current allreduce (seq equal to the line's) from the next one (seq
different). The decision that sends a line's result (an accept or drain of
the round-5 partial whose result leaves at once, or the owed send of the
result) makes the line idle and toggles its seq, in the flag write of cycle 2
like every other flag update, so the forward to the next lookup covers it. A
flit of the next sequence that arrives while the result still waits in the
pipeline is therefore parked as a flit of the current sequence of an idle
line. One that arrives while the result is owed is parked as a flit of the
next sequence.

A line is *owed* when its running sum has been written to the bank but has not
left, because no egress slot, egress credit or end-to-end credit was free
when its accept or drain was decided. An owed line at round R (0 to 5) has
not sent its round-R partial, so a partial of round R for it is early, and it
sends that partial later from the bank (see Owed sends). The flag is written
in the flag write of cycle 2 and forwarded like the others.

Every tile loads the lines of an epoch in one common order, with barriers at
the same places in it. The argument for progress at full size rests on this
order (*Dachstein-ARE protocol model checking*, Larger sizes).

Flow control
============

Link credits
------------

Each link carries one flit per cycle in each direction. The engine grants 4
ingress credits per link. The router spends one credit for every presentation
of a flit, a repeated one included, and the engine returns it with the
response to that presentation: ``linkN_rx_credit`` when the flit was
accepted, parked or dropped, and ``linkN_rx_hold`` when it was held. Every
presentation gets exactly one response. The flit is registered at the pins
at the end of cycle 0 and the response at the end of cycle 1, so the
response is on the pins in cycle 2, and a router that registers it can spend
the credit again in cycle 3. The 4 credits therefore cover the router's loop
and a link is never stopped by a hold.

On egress the router grants at least 16 credits per link, one
``linkN_tx_credit`` pulse each, and returns one per flit as its buffer frees.
The engine takes an egress credit when it decides a flit that will leave on
that link, so the credit loop runs from the decision (cycle 1) to the pins
(cycle 7 at the earliest, 10 at the latest), through the router's buffer and
back to the pins and the counter. At the latest egress slot the flit is
registered at the pins in cycle 10 and in the router's input register in 11.
When the router frees the buffer at once, its credit pulse leaves the router
in 12 and is in the engine's pin register in 13, in the sequencer's input
register in 14 and in the counter in 15, so the decision of cycle 16 is the
first that can spend it and 15 credits are tied up. The router must return
the credit within 2 cycles of registering the flit while its downstream is
free, which is one cycle more than at once: the pulse is on
``linkN_tx_credit`` at the latest in the third cycle after the flit was on
``linkN_tx_flit``. That makes 16, the router's minimum grant.

Three kinds of flit keep their credit one cycle longer. A barrier or credit
flit takes its credit at placement and is registered at the pins 10 cycles
later, in cycle 11, and the credit of an owed send is held from its pick, a
cycle before its decision, and it too can be registered at the pins in cycle
11. The loop from placement or pick is therefore 16 cycles when the router
frees its buffer at once and 17 at the router's limit.

The longer loop of a barrier or credit flit costs no sum. It is placed only
when three credits are free, so the sums of its own cycle keep two, and its
slot lies in the window of the next four decisions, where a sum would have
tied a credit in the same way. The owed-send pick is different, because it
holds its credit while the sums of its own cycle are decided and its slot
lies beyond their window. With a grant of exactly 16 and the router at its
limit, a sum of the pick's cycle can then find a free slot but no credit.
That sum makes its line owed and leaves later in an owed send, which takes
a pipeline slot that an incoming flit could have used, so the link runs
below one flit per cycle for that cycle. A grant of 17 or more avoids this
egress loss. The pick's hold on a partner credit can cost a sum at any grant
(see Owed sends). The sustained contention-free workload sends no barrier
flit, credit flit or owed send, so its rate of 1.0 does not depend on it.

The engine counts at most 31 egress credits per link. The count is 0 in
every cycle in which ``linkN_ready`` is low, so no flit is decided to leave
on the link in such a cycle, and it is cleared at the end of each such
cycle. A pulse on ``linkN_tx_credit`` in cycle c reaches the
counter at the end of cycle c + 2 and is counted when ``linkN_ready`` is high
in that cycle. The egress credit that an unsent credit flit returns is counted
when ``linkN_ready`` is high in its departure cycle. The engine therefore
counts the pulses from the second cycle before ``linkN_ready`` rises to the
third cycle before it falls. The router sends no pulse while ``linkN_ready``
is low, so what it grants after the rise is counted whole, and the pulses of
the last two cycles before the fall are lost with the count. Flits that were
already decided still leave after ``linkN_ready`` falls (within 10 cycles);
the router takes them into the buffer that their credits reserved and returns
no credit for them.

End-to-end credits
------------------

Each tile has 64 early-arrival entries, shared out among its six partners:
11 each for partners 0 to 3 and 10 each for partners 4 and 5. A tile sends a
partial (kind 2) to partner k only while it holds one of partner k's
credits. It starts with the partner's full share, spends one when it decides
the operation that sends the partial (an accept or drain whose sum leaves at
once, or an owed send), and gains those that arrive in the credits field of
flits from partner k. Credits spent or gained by a decision in cycle t count
for the decisions and the owed-send pick of cycle t + 1. Each partial
therefore has an entry reserved for it at its destination, so a partial can
always be parked. A sum that finds no credit does not wait in the router: it
stays in the bank and its line is owed. A paired partial (kind 6) spends no
credit, because its receiver awaits it and never parks it.

The receiver owes partner k one credit for each partial (kind 2) of partner
k that it has finished with: accepted, dropped by check 4, or drained from
the early-arrival buffer. It owes none for a paired partial. It returns owed
credits, at most 7 per flit, in the credits field of the next partial,
paired partial or barrier flit that it sends to partner k. Credits leave at
departure, the cycle before the flit is registered at the pins, and a
departure in cycle d carries the credits owed for decisions up to cycle
d - 2.

The engine keeps an age of the credits owed to each partner. The age is 0
while nothing is owed and in the cycle after the departure of a flit to that
partner, a credit flit included. Otherwise it rises by one each cycle up to
16, so it is 1 in the cycle after the update that makes the owed count
nonzero. In a cycle in which the age is 16 and credits are still owed, a
credit flit (kind 5, round = k) that carries up to 7 is placed, in the slot
given under Egress slots. At most one credit flit per partner is between
placement and departure: no second one is placed for that partner before the
first departs, and the age restarts at that departure. A credit flit is not
sent when nothing is owed to its partner at its departure, because a partial
to the same partner that left first took all the owed credits, and it is
never sent when its departure falls in or after the first cycle of a new
epoch (see *Starting and changing epochs*). Its slot then stays empty, and
its egress credit returns to the count in the cycle of its departure. A
credit flit that is sent therefore always carries 1 to 7 credits.

Load, paired partial, barrier and credit flits need no entry and spend no
end-to-end credit. Results need no credit: they go to the host. The credits
field of a held flit is not taken: it is taken once, when the flit is
accepted or parked (or dropped by check 4).

An early-arrival entry returns to the pool in the flag write of its drain's
cycle 2 and is seen free through the forward; a park never takes the entry
that a drain chose in the same cycle.

Decision
========

The engine registers the flit at the pins in cycle 0. In cycle 1 the
sequencer reads the flags of the flit's line and decides one of four
outcomes for each link: accept, park, drop or hold. In the same cycle it may
decide one internal operation, a drain or an owed send. The response is
registered at the pins at the end of cycle 1.

Cycle 1 holds only what the response needs: the flag lookup with the forward
of the cycle before, the checks, the pipeline slot, the bypass gap, the bank
and the park port. The internal operation enters it from registers, because
each link's drain candidate is read from the tags a cycle ahead, with the
park and drain of the decision register forwarded (see Drains), and an owed
send is picked a cycle ahead (see Owed sends). The egress slot of each sum
and whether it leaves at once are chosen in cycle 1 beside the response,
which does not wait for them. The slot map, the credit counts, the flag and
tag writes and the owed credits are updated from the decision register in
cycle 2, and the next cycle's lookup and pick see them through a forward.

Checks (drop)
-------------

A flit is dropped, counted and flagged in ``ERR_STATUS`` when the first of
these checks in order fails:

1. epoch: the epoch field equals the applied epoch;
2. destination: dst equals the applied tile index;
3. kind: the kind is load, partial, paired partial, barrier or credit; a
   partial, paired partial or barrier has round 0 to 2 on link 0 and 3 to 5
   on link 1; such a flit or a credit flit comes from partner ``round``
   (src = tile ^ 2^round), and a credit flit has round 0 to 5 and comes on
   that partner's link;
4. line: a load or a partial of either kind names a line below the active
   line count;
5. load on a busy line: a load names an active line;
6. passed round: a partial (kind 2) or barrier of the current sequence is
   for a round that its line or barrier has passed, or a partial (kind 2) of
   the other sequence names an idle line (or a barrier flit of the other
   sequence arrives while no barrier is in flight), which can only be left
   over from the allreduce or barrier that has finished;
7. duplicate: a partial (kind 2, in order or early), an in-order paired
   partial or a barrier whose line, round and sequence already hold an entry
   or a received flag;
8. paired partial not awaited: a paired partial that is not in order, for
   any reason, flagged as a kind error (``ERR_STATUS`` bit 2). For a paired
   partial this check comes after check 3 and ahead of checks 4 to 7.

The credits field of a flit dropped by check 4 is taken (the sender did
spend them), and a partial (kind 2) dropped by it is owed back to its
sender. A flit that fails any other check is dropped whole: checks 1 to 3
find a flit that is not for this engine, check 5 a load, which carries no
credits, checks 6 and 7 a copy of a flit that was already taken, whose
credits were counted then, and check 8 a paired partial that the rules
below never send within one epoch. A paired partial that fails check 8 can
only come from a tile that was reset, or from a router that presents a flit
to the wrong engine, so it is flagged as a kind error.

A drop decided in cycle 1 sets its ``ERR_STATUS`` flag at the end of
cycle 4.

Accept, park and hold
---------------------

A flit that passes the checks is *in order* when it is a load on an idle line,
or a partial or paired partial of the line's sequence for the round that the
active line awaits while the line is not owed. A partial for a later round of
the line's sequence, a partial for the round that an owed line awaits, a
partial of the line's sequence for an idle line, and a partial of the other
sequence for an active line (the next allreduce) are *early*. Barrier and
credit flits are always taken (see below).

An in-order flit is accepted when all of these hold:

- its link's pipeline slot is free (no drain or owed send was chosen for it
  this cycle);
- no operation of the same line was decided in this cycle on the other pipe
  or in the two cycles before (the bypass gap);
- its bank (line bit 0) is not used by the other pipe's operation this cycle.

Nothing else is needed. An accept waits for no egress slot, egress credit or
end-to-end credit, and this holds for every in-order flit, the round-5
partial included.

An accepted flit's sum leaves at once when its egress link has a free egress
slot within the next four slots and an egress credit, and, when the sum is a
partial (the sum of a load or of a round 0 to 4 partial), the engine holds
an end-to-end credit of the partner that it goes to. The sum then leaves as a
partial (kind 2), spending that credit, or as the result. Otherwise it is
only written to the bank, and the line becomes owed. Either way the line
advances: a load sets it active at round 0, and a partial of round k moves
it to round k+1. After round 5 the line becomes idle and its seq toggles when
the result leaves at once, and otherwise it stays active at round 6, owed.
Whether the sum leaves at once is decided in cycle 1 with the accept, but the
response does not depend on it.

A partial (kind 2) that is not accepted, in order or early, is parked when
the early-arrival write port is free this cycle; its entry was reserved by
the sender's credit, so the pool always has one for it. A park takes the
lowest entry that holds no tag in its cycle, or the highest such entry when
the park of the cycle before took the lowest, since the tag of that park is
written only in the flag write of its cycle 2. Otherwise the flit is held,
and the router presents it again (see Holds for the timing that the bound on
holds needs). A load or a paired partial is never parked, so
one that cannot be accepted is held. An in-order partial that is parked is drainable
at once.

The response (credit or hold) therefore depends only on the flag lookup, the
pipeline slot, the bypass gap, the bank and the park port.

Holds
-----

A flit is held only in a cycle in which one of these holds:

- its link's pipeline slot went to a drain or an owed send;
- the other pipe's operation took its bank, or the other link's flit took
  the park port that this partial needed;
- an operation of its line was decided in this cycle on the other pipe or in
  one of the two cycles before;
- it is the first cycle of a new epoch (see Starting and changing epochs).

In each case but the last the engine decided another operation in that cycle
or in one of the two before. A held flit therefore waits only for the
engine's own pipeline, never for another tile, a credit or the router.

Drains and owed sends yield to a link that is being held. No drain or owed
send is decided in a cycle in which at least 4 of a link's responses in the
16 cycles before it were holds. The hold of an epoch change is not counted,
and the change clears the count. A cycle without a presentation counts as a
cycle without a hold, so the yield ends at most 16 cycles after the link's
last hold, and a quiet engine always gets the drains that it needs for
progress. The owed-send pick goes on during the yield, and the cost of its
dropped sends is given in Owed sends.

A flit that is held because the other link's flit took its bank or the park
port starts a conflict run of its link, which lasts the next 4 cycles and
restarts at every such hold while it lasts. In a run the link wins the bank
and park-port conflicts, except against an older run of the other link:
when both links are in a run, the link whose run began first wins. With
neither in a run, the priority link wins. A conflict is two incoming flits
for one bank or for the park port, or drains of both links that could both
be decided in the cycle, which excludes a yield and a drain that waits for
its line's bypass gap (see Drains). The priority is one register, link 0's
after a core reset. Every
conflict of a cycle reads the value that it had at the start of the cycle,
and it passes to the other link once at the end of every cycle that had a
conflict, whichever link won and however many conflicts the cycle had. In a
cycle with one conflict, a conflict that the priority decided therefore
leaves the priority with its loser, and one that a run decided against the
priority leaves it with the winner. For example, with the priority at link
0 and no run, drainable entries on both links and a partial of each link
that must park give link 0 the drain and the park port, link 1's partial is
held, and the priority is link 1's in the next cycle. An epoch change ends
both runs and keeps the priority.

The bound on the holds of one flit F is derived for a router that presents a
held flit again no later than cycle 4 of its held presentation (two cycles
after the hold is on the pins), so that the two decisions are at most 4
cycles apart. The budgets put the hold on the pins as late as 587 ps into
cycle 2 and want the flit at the pins 427 ps into its cycle, so no router
can present the flit again in cycle 2. A router that registers the hold
presents it again in cycle 3, and one that also registers its flit output in
cycle 4. Let F be decided at its presentations in cycles c1, c2, and so on:

- From c1 to c5 at most 16 cycles pass, so the four holds of c1 to c4 lie in
  the 16 cycles before c5. The same is true at every later presentation for
  the last four holds of F. From its fifth presentation on, no drain or owed
  send is decided in a cycle in which F is decided.
- Without a drain or owed send in its cycle, F is held only by the other
  link's flit for the bank or the park port, or by the bypass gap. The gap
  never holds F. A load's line is idle, and the host loads it only after it
  has received the result, which leaves the pins 6 or more cycles after the
  line's last operation. The line of a paired partial awaits it, and the
  line's last operation sent the partial that the partner pairs with. A
  partial of kind 2 that is not accepted, for the gap or any other reason, is
  parked unless it loses the park port.
- From the fifth presentation on, the other link takes the bank or the port
  from F at most twice. After the first such hold, in cycle t, F's link is in
  a run whenever F returns, since each hold renews it, so F loses again only
  to an older run of the other link. A link never loses a conflict while its
  run is the older, so that run is not renewed and ends by cycle t + 3. F is
  decided again no earlier than t + 3, when it can lose once more to that
  run, and the next time no earlier than t + 6, when the other link can only
  be in a younger run or none.

The bounds for the testbench are therefore:

.. list-table::
   :header-rows: 1

   * - quantity
     - bound
   * - holds of one link in the 16 cycles before a cycle that stop drains
       and owed sends in it
     - 4
   * - cycles of a conflict run
     - 4
   * - held presentations of one flit that the router presents again no
       later than cycle 4 of each held presentation
     - at most 6 (4 + 2), so the seventh presentation is taken
   * - the same with an epoch change among them
     - at most 7

A router that presents a held flit later than that, behind other flits, gets
no bound on a single flit from these rules: the yield then starts only when
the link as a whole is held 4 times in 16 cycles. While a link yields,
every hold of its flits matches a flit of the other link taken in the same
cycle, because no internal operation is decided and the gap never holds a
flit, so a yield lasts only as long as both links present flits that
collide.

Both links
----------

Both links are decided in the same cycle, against the flags as they were
written in the cycle before, with a forward of the decisions of the previous
cycle. The internal operation is decided first: it takes its pipe's slot and
its bank ahead of both incoming flits, unless a link's holds have started the
yield (see Holds). When the two incoming flits compete for one resource (a
bank or the single park port), the link in a conflict run wins, of two runs
the older, and otherwise the priority link (see Holds). When
both flits name one line, only the first in round order can be in order; the
other is early.

Sums take egress slots, egress credits and end-to-end credits in this order:
the internal operation's sum, then pipe 0's, then pipe 1's. Each takes the
first free slot of its egress link, and a sum that finds no slot or credit
left makes its line owed.

Drains
------

A parked entry becomes drainable when its line, not owed, reaches the
entry's round in the entry's sequence. A drain takes the pipeline slot of
the link of its round, ahead of that link's incoming flit, which is then
parked or held, so the line furthest behind always advances. A drain needs
the bypass gap and the early-buffer read port only. Its sum leaves at once
or makes the line owed, exactly as for an accept, and a round-5 drain whose
result cannot leave makes the line owed at round 6. When several entries of
one link are drainable, they are taken in round-robin order of their entry
index, and a link can drain in consecutive cycles. When drains of both links
could go in one cycle, the priority link drains, whether or not a conflict
run is on, and the priority passes to the other link (see Holds). At most
one park happens in a cycle, because the early-arrival buffer has one write
port.

The park of an in-order partial in cycle t lets its drain be decided from
cycle t + 2. An entry that becomes drainable when its line reaches the
entry's round, by an accept, drain or owed send in cycle t, can be drained
from cycle t + 3, the first cycle that the bypass gap allows. Every drain
waits for the bypass gap after the last operation of its line, and a
candidate that the gap blocks is offered again in the next cycle.

Owed sends
----------

An owed line sends its running sum as an *owed send*: an operation in the
pipe of the sum's egress link that reads the sum from the bank, adds -0 to it
(operand select 6), which returns it bit for bit, and sends it like any
other sum. The egress link is that of round R for a partial of round R (0 to
5) and the line's load link for the result (round 6).

The owed send is picked one cycle ahead of its decision, from registers
alone, so that the decision of cycle 1 sees only the registered pick. Owed
lines are scanned in round-robin order of line index after the last line
taken, one a cycle, and the line taken is read from the flag table in the
next cycle. In the cycle after that the pick is made, and the owed send is
decided in the cycle after the pick. A line that becomes owed in the flag
write of its decision's cycle 2 (cycle T + 1 for a decision in cycle T) is
scanned in T + 2, read in T + 3 and picked in T + 4, so its owed send is
decided in T + 5 at the earliest.

A line is picked in cycle P for an owed send in cycle P + 1 when all of
these hold:

- no operation of the line was decided in cycles P - 3 to P - 1, and the
  owed send decided in cycle P is not of this line; nothing else can touch
  an owed line in cycle P, so no operation of the line falls in the four
  cycles before the owed send;
- for a partial of round R, partner R's round-R partial of the line, in the
  line's sequence, is parked here (or is being parked by the decision of
  cycle P - 1), or the engine holds a credit of partner R beyond the one that
  the internal operation of cycle P spends;
- the engine holds an egress credit of the link beyond the one that the
  internal operation of cycle P takes on it, and no barrier or credit flit
  is due on the link in cycle P, placed or waiting;
- ENABLE is set and the epoch does not change in cycle P.

The egress credit is held from the pick, and a credit of partner R as well
unless the pick pairs. The sums decided in cycle P therefore see one credit
fewer and cannot take the ones that the owed send needs. With no barrier or
credit flit of cycle P the last slot of the owed send's window is free, since
the sums of cycle P reach at most the slot before it. The owed send is the
first sum of its cycle and takes the first free slot of its window, so it
always leaves at once. A pick that asked for spare credits instead of holding
one would stop for good on a link whose last credits no flit returns.

In cycle P + 1 the owed send is decided unless a drain goes, a link's holds
have started the yield, ENABLE is clear (its link is then not ready and its
egress count reads 0) or the epoch changes; it is then dropped and the line
is picked again later. Only an owed send that is decided pairs, so a
parked partial becomes drainable through a pairing only when the engine's
own partial leaves. When partner R's partial is parked here, including one
parked by the decision of cycle P, the sum goes as a paired partial (kind 6)
and spends no credit, even when a credit is held. Otherwise a partial goes
as kind 2 and spends one credit of partner R. The owed send clears owed in
its flag write; the line stays at round R and
awaits partner R's partial, and a parked partial of partner R becomes
drainable. The owed send of a result needs no partner credit, makes the line
idle and toggles its seq.

The pick does not look at the yield or at the drain candidates, so its
credits are held against the sums of cycle P even when the owed send is then
dropped. A dropped pick can therefore make one sum of cycle P owed that would
otherwise have left at once, namely the sum that needed the last egress
credit of the pick's link or the last credit of partner R. It makes at most
one, because a cycle has at most two sums and every sum that needs partner
R's credit leaves on the pick's link as well. That sum leaves later in an
owed send, which takes the pipeline slot of its egress link from an incoming
flit, so each dropped pick costs that link at most one cycle of one flit per
cycle. While the yield lasts, the pick of the cycle before each of its
cycles is dropped, so a yield costs at most one sum for each of its cycles,
and those sums leave only after it has ended, since no owed send is decided
during it. No sum is lost and no count is disturbed: the held credits are
free again for the sums of cycle P + 1.

At most one internal operation is decided in a cycle, and a drain that can
go comes before the owed send.

A tile pairs its owed round-R partial only with partner R's round-R partial
of the same line and sequence that is parked here. Partner R sent that
partial, so its line is active at round R, not owed, and cannot pass round R
without this tile's partial: the paired partial is in order when it arrives,
and its receiver needs no entry for it. Two partners never pair toward each
other, because each pairs only with a partial (kind 2) that the other has
already sent.

Barrier
-------

A barrier is started by a pulse on ``barrier_arrive``. The engine sends a
barrier flit of round 0 to partner 0, and for k = 0 to 5 waits for partner
k's barrier flit of round k; when it has it, it sends its round k+1 flit
(k < 5) or pulses ``barrier_done`` for one cycle (k = 5), and the barrier's
sequence bit toggles. Barrier flits that arrive early are recorded in a
received mask of the current and of the next sequence. A received barrier
flit is always accepted (it takes no pipeline slot and no entry), unless
dropped by the checks. A pulse on ``barrier_arrive`` while a barrier is in
flight is ignored and flagged as a barrier overrun.

A pulse on ``barrier_arrive`` in cycle 0 makes the round-0 flit due in cycle
3 (see Egress slots). The barrier passes round k in a step, the cycle after
the later of the decision of partner k's round-k flit and the placement of
the engine's own round-k flit. A step of round 0
to 4 makes the next flit due in the next cycle, and ``barrier_done`` is on
the pin in the second cycle after the step of round 5.

Credit flits
------------

A credit flit is accepted, and its credits are added to the count of its
partner.

Pipeline
========

.. list-table:: One flit, no contention
   :header-rows: 1

   * - cycle
     - level
     - step
   * - 0
     - top
     - flit registered at the pins
   * - 1
     - top, sequencer
     - flags read and decision; response registered at the pins; lanes
       registered at the slice inputs
   * - 2
     - sequencer, slice
     - flags written from the registered decision, with a forward to the
       next lookup of the same line; command registered in the slice; bank
       and early-buffer read address at the macros; a park writes the
       early-arrival entry
   * - 3
     - slice
     - bank or early-buffer data out; operand select
   * - 4 to 6
     - slice
     - FP32 add in three stages; sum written to the bank at the end of cycle 6
   * - 7
     - top
     - sum registered at the pins (steered to its egress link in cycle 6)

A flit therefore leaves 7 cycles after it was registered, or up to 10 when it
waits for an egress slot. The latency limit is 10 cycles.

Bypass
------

A read of a bank row on the edge that writes it returns the old data. An
operation decided in cycle T writes its sum at the end of cycle T + 5 (its
cycle 6), and an operation decided in cycle T + k reads the bank at the end
of T + k + 1 (its cycle 2), so the read returns the new sum only for k of 5
or more. The running partial of a line is therefore taken from the stage-6
sum of the operation of the same line three cycles ahead, from that
operation's result register when it is four cycles ahead, and from the bank
when it is five or more ahead. The earlier operation may be on either pipe,
so the operand select names the pipe of the bypass source.

The gap rule, for every operation of a line:

.. list-table::
   :header-rows: 1

   * - operation
     - operand
     - last operation of the line at least
   * - accept or drain of a partial of round 0 to 5
     - bypass or bank
     - 3 cycles before (not in the same cycle on the other pipe, nor 1 or 2
       cycles before)
   * - accept of a load
     - -0
     - 3 cycles before (the line is idle, so in practice far more)
   * - owed send of round 0 to 5, and of the result (round 6)
     - bank only
     - 5 cycles before (none in the four cycles before)

The owed send has no bypass, so it needs the longer gap in every round, the
result included. For a line that became owed in cycle T the scan and the
pick alone put the owed send at T + 5 or later, which reads the bank at the
end of T + 6, one edge after the sum of T is written. The history check of
the pick keeps the gap for a line whose owed send or later operations were
decided while the scan was reading it.

Egress slots
------------

Each egress link has a slot every cycle. The sum of a flit decided in cycle 1
is ready in cycle 6 and takes the first free slot of its egress link that
leaves the pins in cycle 7, 8, 9 or 10 (a wait of 0 to 3 cycles). Of two sums
decided in one cycle for one egress link, the internal operation's takes the
earlier slot, and otherwise pipe 0's (see Both links).
The slice steers each sum in cycle 6, after the last add stage, into its
egress register or into its queue, and the egress registers of the slices
and the sequencer feed the top's pin registers in cycle 7. The decision
reserves the slot and an egress credit, so two sums for one egress link in one
cycle both go ahead, one of them queued. The slice keeps each waiting sum in a
queue of its egress link; the sequencer keeps its header.

A barrier or credit flit is placed from registers alone, in the cycle in
which it is due, in the slot one past the last that the sums of that cycle
can take: it leaves the pins 10 cycles after the cycle of its placement,
where a sum decided in that cycle leaves after 6 to 9. It needs three egress
credits of its link, one for itself and two for the sums of its cycle, and
takes one. It counts the credit held by an owed-send pick as free, whether
the owed send is then decided or dropped, because no pick is made on a link
in a cycle in which a barrier or credit flit is due on it, and in the cycle
after the pick the owed send is one of the two sums that the flit leaves
credits for. At most one barrier or credit flit is placed on a link in a
cycle, the barrier flit first, then the credit flit of the lowest partner.
The sums of the next cycle can therefore not take the last slot of their
window, which the owed-send pick relies on.

A due flit that finds fewer than three credits waits, and the link gives
way to it. While it waits, no owed send is picked on the link, and every sum
for the link finds no egress credit and makes its line owed, so the credits
that return stay in the count. Without this a link whose sums take every
returning credit would never place it. In the cycle after an owed-send pick on
the link, the sums keep their credits, whether the owed send is then decided
or dropped, so the owed send keeps its room. No credit of the link is taken after that cycle, and every
credit taken before returns within the longest loop (see Link credits), so
a flit that is first in that order is placed at the latest 16 cycles after
it becomes due, while ``linkN_ready`` is high and the router returns credits
within its obligation.

In a slot that no flit has reserved, ``linkN_tx_valid`` is low and the
lanes are zero. In the cycle in which the core enters reset the flit bits
are not defined; only ``linkN_tx_valid`` is.

After reset the handshake and status outputs (``linkN_ready``,
``linkN_rx_credit``, ``linkN_rx_hold``, ``linkN_tx_valid``, ``barrier_done``,
``axi_awready``, ``axi_wready``, ``axi_bvalid``, ``axi_arready``,
``axi_rvalid`` and ``irq``) are never unknown. The flit bits, ``axi_bresp``,
``axi_rresp`` and ``axi_rdata`` are data qualified by their valid and are
defined only while it is high.

Egress of each kind of accepted flit:

.. list-table::
   :header-rows: 1

   * - accepted flit
     - outgoing flit
     - egress link
   * - load
     - partial, round 0, to partner 0
     - link 0
   * - partial of round k, k = 0 to 4
     - partial, round k+1, to partner k+1
     - link 0 for k+1 up to 2, else link 1
   * - partial of round 5
     - result, to the host
     - the line's load link
   * - owed send of round k, k = 0 to 5
     - partial or paired partial, round k, to partner k
     - link 0 for k up to 2, else link 1
   * - owed send of round 6
     - result, to the host
     - the line's load link

An accept or drain whose line becomes owed sends nothing; its sum leaves
later in the owed send. An owed send runs through the pipeline like an
accept, from the decision in cycle 1 to the pins in cycle 7 to 10.

Throughput
==========

The engine takes one flit per link in every cycle in which the two flits use
different banks and the egress slots allow. The sustained workload streams
lines in order with link 1's line parity opposite to link 0's, and there the
figure must be 1.0. Under random skew, bank conflicts, drains and egress
queueing lower it; the bench prints that rate from its own run.

Clocks and resets
=================

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - domain
   * - ``core_clk``
     - 1.0667 ns
     - links, sequencer, slices, status and counters
   * - ``reg_clk``
     - 2.1333 ns
     - register port; divided from ``core_clk`` outside the block, rising
       with every second ``core_clk`` edge
   * - shift
     - 10 ns
     - every register in scan shift, on both clock ports

The two functional clocks are timed together and no path between them has a
synchronizer. ``core_rst_n`` and ``reg_rst_n`` are asynchronous, active low,
and each resets its own domain alone. Each is synchronized in its domain by a
wrapped two-stage synchronizer, for both assertion and release, so every
register of the domain, the handshake output registers included, resets on
the same clock edge. The synchronizer's output changes on the second or third
edge of the domain's clock after the reset input falls or rises, and every
level registers it once more, so the registers of a domain take their reset
values on the fourth or fifth edge after the input falls, and leave reset on
the fourth or fifth edge after it rises. The synchronizers are the only registers that the raw
reset reaches; every register has a synchronous reset or none, because no
ASAP7 scan flop has a reset pin. In test mode the synchronizer is bypassed so
that scan controls the reset.

Each reset input must be held low for at least 5 edges of its own clock with
both clocks running. The outputs of a domain are defined from the fifth edge
after its reset input falls; until then the router and the register fabric
ignore them. This differs from AXI, which wants BVALID and RVALID low from the
moment ARESETn is low, so ``reg_rst_n`` must not be the fabric's ARESETn
unless the fabric waits those 5 edges.

A write of APPLY or ``ERR_STATUS`` acts in the core exactly once, on the
first ``core_clk`` edge after the ``reg_clk`` edge that follows its write
handshake, which is the third ``core_clk`` edge after the handshake edge,
although the register-side strobe lasts two core cycles. APPLIED shows an
APPLY from that edge.

A core reset alone clears every line, early entry, barrier, credit count,
error flag and counter, and the applied configuration, so ``linkN_ready``
stays low after it until software applies a configuration with ENABLE set.
The lines in flight are lost on every tile that exchanges with this one, so
software recovers with a new epoch on all tiles (see *Starting and changing
epochs*).

A core reset that comes while the engine owes lines or while flits are on
their way to it has these effects:

- An owed line is cleared with every other line. Its sum stays in the bank
  and is never read, since a load takes -0 as its running partial. The
  partners that wait for the owed partial or result never get it, and their
  lines wait until the epoch change.
- The owed send picked for the next cycle, the operations in the pipeline
  and their egress slots are cleared with the sequencer and the slices, so
  no sum of them is written or sent. The bank rows keep their old sums,
  which no operation reads before a load of the line.
- A partial, paired partial, barrier or credit flit that a partner sent
  before the reset is presented again when ``linkN_ready`` rises, carrying
  the old epoch. Because the engine is enabled again only in the new epoch
  (see *Starting and changing epochs*), it is dropped by check 1 and its
  credits are not taken. A paired partial therefore never meets an idle line
  of its own epoch, and check 8 stays a fault indicator.
- The end-to-end credit counts return to the partners' full shares, and the
  owed credit counts to 0, on this tile at the reset and on the partners at
  the epoch change, so no count is left over from the old epoch.

A register reset alone clears the register port and the staged
configuration, and abandons AXI transactions in flight (no response is
given). The core keeps running on the last applied configuration and ignores
the register side while it is in reset, so traffic and sums are not
disturbed.

Starting and changing epochs
============================

A flit of another epoch is dropped, so tiles must not exchange while they
disagree on the epoch. A flit of an earlier use of the same epoch cannot be
told from a new one, so an epoch must not be applied while the router may
still present flits of an earlier use of it. An APPLY that changes the epoch
clears the protocol state of the core: every line idle with seq 0 and
nothing parked, every early-arrival entry free, the barrier idle with seq 0
and empty masks, every end-to-end credit count at its partner's full share
and every owed count at 0. An APPLY that keeps the epoch keeps the protocol
state, so clearing and setting ENABLE pauses the engine. Software starts or
changes the epoch in two steps:

1. On every tile, stop issuing loads and barriers, APPLY with ENABLE clear,
   and wait until STATUS reports the pipeline quiet. Then write the tile
   index, the new epoch, the active line count and ENABLE, APPLY, and read
   the applied configuration back.
2. Once all 64 tiles have confirmed, issue loads and barriers.

After a core reset of one tile, that tile is enabled only in step 1 of the
epoch change, with the new epoch. Enabling it in its old epoch would let it
take the old epoch's flits that the router presents again, for instance a
partial of an idle line that it would park and later add into a new sum.

An epoch change while lines are owed clears them like every other line. No
owed send is picked in the cycle of the change, the one picked in the cycle
before is not decided, and one decided before the change leaves with the old
epoch, with credits only when it departs before the change (see below). A
paired partial that a partner decided before its own change arrives with
the old epoch, and it is dropped by check 1 once this tile has changed
epoch.

The epoch may also change while ENABLE stays set, for instance when software
skips step 1. This is defined, although the lines in flight are lost as in
the procedure. The first cycle of a new epoch (E) is the first cycle whose
decisions use the new configuration, the cycle after APPLIED shows it, in
which ``linkN_ready`` also follows ENABLE. The change has these effects:

- In E every flit that is decided is held, no drain or owed send is
  decided, no owed send is picked and no barrier or credit flit is placed.
- The clear at the end of E overrides every cycle-2 update of the decisions
  of E - 1. The flags, early-arrival entries, barrier state, end-to-end
  credit counts and owed credits take their cleared values whatever those
  decisions wrote, so no line stays active and no count exceeds a share.
- The registers that carry a read of that state into a later cycle are
  cleared with it: the drain candidates and their registered picks, the free
  entries, the owed-line scan and the line that it read, the registered
  owed-send pick, the age and pending flags of the owed credits, and the
  barrier's send request. Nothing is decided in E, so the decision register
  is empty in E + 1. No drain, owed send, barrier flit or credit flit comes
  from a read made in E or before, and the first drain or owed send of the
  new epoch is read from the cleared state in E + 1 at the earliest.
- A barrier in flight is cleared with the rest. It completes only when its
  last step (see Barrier) falls in E - 1 or before, and ``barrier_done`` then pulses as usual. Otherwise it
  ends without ``barrier_done`` and sends no further flit, and so does the
  barrier on every partner. A pulse on ``barrier_arrive`` in E - 2 or before
  belongs to the old epoch, and one in E - 2 that meets a barrier in flight
  is not flagged as an overrun. A pulse in E - 1 or later starts a barrier of
  the new epoch. Software issues a lost barrier again once every tile has
  changed epoch.
- The egress credit counts, slots and headers are not cleared. The
  partials, paired partials, results and barrier flits decided or placed up
  to E - 1 still leave. The epoch field of a flit is set at its decision and
  the credits field at departure, so each of them carries the epoch in which
  it was decided, and one that departs in E or later carries no credits,
  while one that departs before E carries credits as usual. A
  partner that has changed epoch drops it by
  check 1, and one that has not takes it as a flit of the old epoch.
- A credit flit departs 9 cycles after its placement, so one placed in
  E - 9 to E - 1 departs in E or later. It is not sent: its slot stays empty
  and its egress credit returns to the count in its departure cycle. The
  owed credits that it would have carried are cleared at the end of E in
  any case.

Step 1 needs no idle line: after a core reset of one tile, the lines that
wait for that tile's lost partials never finish, and the epoch change clears
them on every tile. Credits still owed under the old epoch are not lost,
because every tile starts the new epoch with full counts, and a credit flit
of the old epoch that arrives later is dropped.

``linkN_ready`` is low from reset until the first APPLY with ENABLE set, so no
router presents a flit to an unconfigured engine. It follows the applied
ENABLE one cycle later. A flit registered while ``linkN_ready`` was high is
decided as usual even when ENABLE is cleared meanwhile. With ENABLE clear the
engine sends nothing new, because its egress counts are held at 0, so the
pipeline becomes quiet within about 10 cycles.

Modes
=====

The modes are ``func`` and ``shift``. The design has full scan: every
register except the synchronizers is a scan flop, and every clock gate is an
ICG whose test enable is ``scan_en``. ``test_mode`` bypasses the reset
synchronizers. Chains stay inside one clock domain and one level, and the top
stitches them to ``scan_in`` and ``scan_out`` (16 chains).

Partition interfaces
====================

All boundary signals below are on ``core_clk``. The top registers every pin.
The sequencer's decision outputs are the one combinational path through a
partition boundary (the accept-or-hold path); every other output of a
partition comes from a register, and every input of a partition goes to a
register, or through a few levels of logic to a macro's clocked pin (the bank
and early-buffer addresses of cycle 2).

The top synchronizes ``core_rst_n`` and distributes the synchronized reset
(``core_rst``, active high). The top and each partition register it once more
before use, so every level enters and leaves reset on the same edge.

Sequencer (``are_sequencer``)
-----------------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``core_clk``, ``core_rst``
     - in
     - 1
     - clock, synchronized reset
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 3, 3
     - scan (``scan_out`` is tied low in the RTL)
   * - ``rxN_valid``, ``rxN_hdr``
     - in
     - 1, 32
     - header of the flit in the link N pin register (cycle 1)
   * - ``rxN_credit``, ``rxN_hold``
     - out
     - 1, 1
     - decision of cycle 1, combinational; the top registers them at the pins
   * - ``cfg_enable``, ``cfg_tile``, ``cfg_epoch``, ``cfg_lines``
     - in
     - 1, 6, 2, 9
     - applied configuration
   * - ``txN_credit``
     - in
     - 1
     - one egress credit from the router (registered at the pins)
   * - ``barrier_arrive``, ``barrier_done``
     - in, out
     - 1, 1
     - barrier pulses (registered at the pins by the top)
   * - ``cmdN_valid``
     - out
     - 1
     - pipe N carries an add this cycle (cycle 2 of its flit)
   * - ``cmdN_drain``
     - out
     - 1
     - the incoming operand comes from the early-buffer read data, not from
       link N's lanes
   * - ``cmdN_opsel``
     - out
     - 3
     - running partial: 0 bank, 1 pipe 0 stage-6 sum, 2 pipe 1 stage-6 sum,
       3 pipe 0 result register, 4 pipe 1 result register, 5 negative zero
       (load), 6 bank with the incoming operand -0 (owed send)
   * - ``cmdN_line``
     - out
     - 8
     - line; bank = bit 0, bank row = bits 7:1
   * - ``cmdN_egress``, ``cmdN_delay``
     - out
     - 1, 2
     - egress link of the sum, and the egress slots it waits (0 to 3)
   * - ``park_valid``, ``park_link``, ``park_entry``
     - out
     - 1, 1, 6
     - write link ``park_link``'s lanes into early-arrival entry ``park_entry``
   * - ``drain_entry``
     - out
     - 6
     - early-arrival entry read for the pipe whose ``cmdN_drain`` is set
   * - ``txN_valid``, ``txN_hdr``
     - out
     - 1, 32
     - header of the egress flit of cycle 7
   * - ``ev_drop``
     - out
     - 8
     - ERR_STATUS flags raised this cycle (bit 7 barrier overrun)
   * - ``ev_drops``, ``ev_holds``
     - out
     - 2, 2
     - flits dropped and held this cycle (0 to 2)
   * - ``ev_accept0``, ``ev_accept1``, ``ev_park``, ``ev_result``
     - out
     - 1 each
     - a flit accepted on link 0, on link 1, a flit parked, a result sent
   * - ``st_idle``, ``st_barrier``, ``st_quiet``
     - out
     - 1, 1, 1
     - STATUS bits 0, 1 and 4

The command outputs come from the sequencer's decision register, so they are
valid in cycle 2 of their flit; the slice uses the line and entry numbers as
macro read addresses in that cycle.

Slice (``are_slice``)
---------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``core_clk``, ``core_rst``
     - in
     - 1
     - clock, synchronized reset
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 2, 2
     - scan (``scan_out`` is tied low in the RTL)
   * - ``rxN_lanes``
     - in
     - 128
     - lanes 4s to 4s+3 of the flit in the link N pin register (cycle 1);
       lane 4s+j is bits 32j+31:32j
   * - command inputs
     - in
     -
     - ``cmdN_*``, ``park_*`` and ``drain_entry`` from the sequencer (cycle 2)
   * - ``txN_lanes``
     - out
     - 128
     - lanes 4s to 4s+3 of the egress flit of cycle 7, zero when no sum leaves

Slice s takes bits ``128s+159:128s+32`` of each flit, so the four slices
together hold the 16 lanes.

Size
====

``LINES`` sets the sequencer's flag table and moves the cell count more than
anything else. The first synthesis at ``LINES`` = 256 (ASAP7 SS, RVT and LVT,
cells without buffers and ties) gave 25,554 cells for each slice, 31,933 for
the sequencer and 6,218 of the top's own, 140,367 in all against the planned
121,000. ``LINES`` is therefore set to 128, the value within the accepted
range that comes nearest the plan. The accumulate macros keep their size, and
rows at and above 64 in each bank stay unused. With 128 lines the engine
absorbs a round skew of 128 lines at one flit per link per cycle.

With 128 lines the engine is still above the plan: 25,554 cells for each
slice, 26,269 for the sequencer and 6,247 of the top's own, 134,732 in all
without buffers and ties (143,624 with them). The slice's eight three-stage
adders with their bypass and egress queues, and the sequencer's early-arrival
tags with their lookups and drain choice, are larger than the plan assumed,
and the top's own logic smaller. The planned size is therefore corrected to
about 135,000 cells: about 25,500 for each slice, 26,000 for the sequencer
and 6,000 for the top's own logic. The present netlists (commit 3fa8b82)
are larger again, mainly in the sequencer: 25,371 cells for each slice,
35,468 for the sequencer and 6,284 of the top's own, 143,236 in all without
buffers and ties (152,913 with them).

Floorplan and budgets
=====================

The floorplan is derived in the floorplan document (*Dachstein-ARE
floorplan*) and the port budgets in the constraints document (*Dachstein-ARE
timing constraints*). Their main figures, from the current netlists, are:

.. list-table::
   :header-rows: 1

   * - item
     - A0
     - B0
   * - die
     - 213.3 x 351.0 um
     - 191.97 x 351.0 um (east tenth removed)
   * - partitions, north to south
     - the sequencer (140.4 x 62.1 um) at the north-west corner, then slices
       0 to 3 as rows 190.6 um wide
     - the sequencer at A0's width (140.4 x 61.0 um), slices 169.3 um wide
       and taller
   * - channels between rows
     - at most 12 um
     - at most 12 um
   * - M7 tracks over a slice row, kept after the mesh reservation
     - 2,978, of which 1,985 kept
     - 2,645, of which 1,763 kept
   * - lane buses on M7
     - 1,024 wires, 54% of the kept tracks left after power
     - 60%
   * - starting utilization (slice, sequencer)
     - 50.0%, 55.9%
     - 53.8%, 56.9% (limits 56% and 62%)

The die is taller than the plan's 240 um because the cells are about 18%
more than the plan's estimate (see Size), because a full-width sequencer row
could not be routed and the sequencer's band holds it beside the top's own
area, and because the bands carry lane wires. The link pins take the whole west
edge in link and bit order, and B0 keeps every west and north pin of A0.

The accept-or-hold path has the whole cycle less the header register's clock
to output, setup, uncertainty and the top's wires: 815 ps inside the
sequencer, with 135 ps of input delay and 85 ps of output delay at its pins.
Every other boundary between the top and a partition is registered on both
sides. The static drop limit of 3% per rail is shared as 2.4% for the top,
which carries the tile's current from its bumps on a 40 um pitch, and 0.6%
for each partition, fed over its own M6 straps.

RTL freeze
==========

The RTL is frozen at commit 254057b, the netlists of the second routing
pass (run record *Floorplan rework and second routing pass*). From this
commit on, a change to the RTL needs a reason from a report, a review or a
failing test, which its commit message and a record under ``runs/`` give.

The freeze was reopened for one protocol change, the owed line and the
paired partial (Decision, Owed sends), because the protocol model runs of the
frozen rules failed: two deadlocks, one of end-to-end credits across lines
and one of router buffers full of held loads (*Dachstein-ARE protocol model
checking*, Counterexamples). It was reopened again for the fixes of
the review of those rules: the owed send picked a cycle ahead with its
credits held, and the yield of drains and owed sends to a held link (run
record *Registered owed-send pick*), and a third time for the fixes of the
review of those fixes: the yield counted over a window of 16 presentations
and the conflict runs (run record *Hold window and conflict runs*).
