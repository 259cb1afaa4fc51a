Sequencer: drain pick at the specification's timing
===================================================

The specification gives a drain's earliest cycle as the second after the
park of an in-order partial and the third after its line's last operation,
and lets one link drain in consecutive cycles (*Dachstein-ARE
specification*, Drains). The earlier RTL picked each link's candidate into a
registered one-hot mask from the registered ready flags and read the picked
entry one cycle later, so an entry reached the decision two cycles after the
flag write that made it drainable. A pick made while the link's previous
drain stood in the decision register was dropped, so a link drained at most
once in three cycles. The bench's ``drain_gap`` and ``drain_burst`` cases
(``runs/bench/drain_and_credit_timing.rst``) showed both.

Design
------

Each link's candidate is picked and read in one cycle, into the candidate
registers that the decision reads (``rtl/are_seq_tags.sv``):

- Two picks among the ready tags of the link's rounds, the drained entry of
  the decision register left out: one in the round-robin window, the other
  leaving out the entry offered now and starting after it. The decision of
  the cycle (``drain_now``, the drain pick of ``are_sequencer``) chooses
  between them late, so it is not at the head of the pick.
- The entry that the decision register parks, when it is in order, takes
  the pick's place where it comes first in the round-robin order, with the
  fields of the park. Its valid and fanout stay off the pick.
- The drained entry comes as the registered mask of the entry that was
  offered, the parked one as a mask registered from the pool's choice, and
  the window after the offered entry is registered with it.

Registers that the pick reads in place of decodes are checked against the
decision register's entries by assertions in every bench run.

The same change forwards the end-to-end credits that the decision register
takes from a flit's credits field to the decisions and owed-send pick of the
next cycle (``rtl/are_seq_credits.sv``), as the credits it spends already
were. The bench's ``registers`` case then showed a flit on the pins 11
cycles after ``link0_ready`` fell: a decision in the first cycle with the
link not ready still saw the egress count, which clears only at the end of
that cycle. The count now reads 0 from that cycle on.

The egress slots' headers shift in the register itself, with no next-state
array: the next-state net of slot k equalled the output of slot k + 1, and
synthesis named the flops after it (``slot_header_d[19]``), so the RTL
comparison could not pair bit 2 of the slot kinds. The flops are now
``slot_header_q[N]`` in the synthesized netlist, and the ``[[retimed]]``
entry of the sequencer's sign-off configuration is gone. The sign-off's
``rtl`` check, which would prove them, has not run on this netlist, since
its layout has no final stage.

Trials at synthesis and placement
---------------------------------

Each row is ``syn/synth.tcl`` on the sequencer and the flow's placement
stage (``flow/are_sequencer/place.tcl``, 8 threads), on this machine. The
base row is the RTL before the change with the flow of run13, which
repeats run13's placement exactly.

.. list-table::
   :header-rows: 1

   * - pick
     - cell area (um2)
     - placement WNS (ps)
     - worst path at placement
   * - base: registered pick, read in the next cycle
     - 4,002.8
     - -22.3
     - owed-pair search
   * - two picks from the tags' next state, chosen after their registers
     - 4,783.0
     - not placed
     -
   * - two picks from the registered tags, chosen after their registers
     - 4,558.7
     - not placed
     -
   * - one pick leaving out the entry that the cycle's decision drains;
       park forward with its match against the advances
     - 4,275.3
     - -250.8
     - ``op_round_q`` through the park's match and the pick (owed-pair
       search -250.1, ``rx0_hold`` -241.7)
   * - park forward for in-order parks only
     - 4,279.9
     - -196.0
     - decode of ``drain_entry`` through the pick
   * - two picks, chosen late by the decision
     - 4,402.5
     - -188.0
     - the same
   * - drained entry as a registered mask, ready flags split by round
     - 4,363.3
     - -135.9
     - decode of ``park_entry`` and ``park_valid``'s fanout (320 ps)
   * - parked entry as a registered mask
     - 4,381.2
     - -121.0
     - ``park_valid``'s fanout into the pick
   * - picks among the tags alone, the park placed by order
     - 4,418.0
     - -175.7
     - borrow chain of the window after the offered entry
   * - that window from prefix ors
     - 4,400.7
     - -108.2
     - two prefixes in series from ``offered_q``; ``rx0_hold`` -103.9
   * - that window registered
     - 4,434.9
     - -102.6
     - ``round_q`` through the ready split, the pick and the read, with a
       120 ps wire into ``candidate_load_link[1]``; owed-pair search
       -86.3, ``rx0_hold`` -103.9

A last trial registered the ready flags already split by round, so the pick
starts from flops: synthesis 4,511.4 um2, placement -91.3 ps (629
endpoints), led by the same candidate registers. It gained 11 ps but took
the sequencer to 64.53 um and the die to 353.7 um, so it was not kept.

The sequencer grew by 10.8% in cell area. At the plan's 56% starting
utilization and an aspect of 2.0 it would have been 64.5 um tall and taken
the die a row over the top's outline goal, so the plan starts A0 at 0.57
like B0 and sets the aspect to 2.1 (``flow/lib/plan.tcl``): the sequencer is
135.0 um wide and the die stays 213.3 x 351.0 um.

Result
------

The run of the last row (``make gds-sequencer``, 8 threads, commit of the
last row) placed at -102.6 ps with 506 endpoints missing, repair ending at
-107.8 ps after 7,211 resizes and 93 buffers. The tree stage read -170.1 ps
over 845 endpoints before its repair, led by the owed-pair search
(``owed_pair_entry[2]``), and its repair had not finished a pass after 25
minutes. The run was left going; no later stage and no sign-off of the
sequencer with the drain pick exist.

The candidate path is now a pick and a read from registers, about 25 cells
from ``round_q`` to the candidate registers, where run13's read came from a
registered pick. The other misses are paths the change did not touch
(owed-pair search, header responses), which lost 60 to 150 ps against
run13's placement: the new logic in the tags draws their cells apart.
Closing it needs either the tags' pick placed beside the candidate
registers and the decision, or a candidate whose fields the decision reads
later in its cycle; neither was tried.
