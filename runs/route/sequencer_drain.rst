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

Synthesis buffers and the pick's structure
------------------------------------------

The placed netlist of the last row still held 3,114 buffers that synthesis
had put on high-fanout nets before placement, in trees of BUFx2 that the
placement's repair keeps. Once placed, their stages drove up to 32 fF at
210 ps of slew: the header bits into the decision, ``owed_line`` into the
64 tags' compares, and the decision's drain choice (``drain_now``) into the
pick's window, drained and offered masks at the core's east edge (four
BUFx2 stages, 430 ps, on the path into ``candidate_valid[0]``). The slice's
placement stage has removed such buffers since its closure runs; the
sequencer's now does the same (``flow/are_sequencer/place.tcl``), keeping
those at ports, so that repair buffers each net for its placement.

The pick itself was restructured without a change of function
(``rtl/are_seq_tags.sv``). Each of the two picks finds the first entry in
the window and the first of all from two 64-entry prefixes side by side,
in place of one 128-entry prefix. The window after the picked entry is
taken from the same prefixes, where it was a further prefix behind the
pick. The parked entry's place in the round-robin order is decided from
the masks, in parallel with the pick. A Yosys equivalence of the module
against the last row's (``equiv_make``, ``equiv_simple -seq 2``,
``equiv_induct -seq 2`` with the registers paired by name) proved all
6,265 points; the same run with the park order's window test inverted left
4 unproven, so the proof can fail.

.. list-table:: Trials after the last row, synthesis and placement at 8 threads (6 for C)
   :header-rows: 1

   * - trial
     - cell area (um2)
     - placement WNS (ps)
     - worst path at placement
   * - A: the pick restructured as above
     - 4,425.7
     - -89.9 (TNS -11,793)
     - ``round_q`` through the pick and read into ``candidate_round[4]``;
       ``candidate_valid[0]`` -79.5 through the drain choice's BUFx2 tree
   * - B: the drained, parked and offered entries as registered indices
       decoded at the pick, both picks read, the drain choice selecting at
       the candidate registers
     - 4,526.4
     - -283.3
     - ``rx1_hold`` through the header's BUFx2 tree (three stages at up to
       32.6 fF); owed-pair search -242.1
   * - C: indices as in B, one read after the drain choice
     - 4,360.1
     - -202.1
     - ``op_line_q`` through the drain choice ahead of the read
   * - B with the synthesis buffers removed at placement
     - 4,526.4
     - -258.1
     - owed-pair search; ``rx0_hold`` -253.0
   * - **A with the synthesis buffers removed at placement**
     - **4,425.7**
     - **-36.9 (TNS -1,060)**
     - ``candidate_round[1]``; ``owed_pair`` -34.7, ``park_entry[2]``
       -32.3, ``rx0_hold`` -32.1
   * - D: both candidates registered, one selected in the next cycle by the
       registered drain choice; synthesis buffers removed
     - 4,394.9
     - -95.2 (TNS -7,853)
     - the egress slot reservation; ``rx0_hold`` -86.5

B, C and D each take the decision's drain choice off part of the pick, but
moved the decision's own paths apart at placement, and none came within
50 ps of A with the buffers removed, which was kept.

Result
------

The kept trial was laid out whole (``make gds-sequencer``, 8 threads, from
the placement above):

.. list-table:: Sequencer of A0 with the one-cycle drain pick, flow figures at SS
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - hold WNS (ps)
   * - placement
     - -36.9
     -
   * - tree, after its repair
     - -15.8
     - +8.2
   * - global route after repair (scaled estimates)
     - -31.0
     - +10.3
   * - detailed route, extraction (0 markers)
     - +3.4
     - +6.1
   * - routed change stage (``eco/are_sequencer/10_repair.tcl``)
     - met
     - +9.9
   * - final
     - +26.2
     - +10.0

The tree stage's repair, which had not finished a pass in 40 minutes on the
earlier netlist, ended within the 28 minutes of the stage. The detailed
route took 25 minutes and left no marker, and the change stage routed 63
nets again with no marker.
The final stage reads 62.2% utilization of the core (5,171 of 8,316 um2).
Sign-off of this run is recorded under *Sign-off* below.

Sign-off
--------

``make signoff-sequencer`` (4 jobs) on this run passed 25 checks: setup
+26.5 ps and hold +10.0 ps over every mode and corner, port registers
39.9 ps from the mean arrival at SS, clock slew 35.2 ps, drop 0.119% on VDD
and 0.111% on VSS, no router marker, and the deck and LVS. The bench, its
coverage and the mutant draw passed with survivors 9, 20 and 26 (the park's
sequence compare against the owed line, bit 1 of the lookup copy's round on
a park, and the reset value of ``history3_valid``), which no bench case
kills yet. Three checks did not pass::

    FAIL  rtl          4 of 5 items passed
          fail registers: 2 of 4264 registers' next states differ from the RTL:
          g_egress[0].u_egress.slot_header_q[104], g_egress[1].u_egress.slot_header_q[104]
          note: 2 registers of the RTL have no partner:
          g_egress[1].u_egress.slot_header_q[121], g_egress[0].u_egress.slot_header_q[121]
    OPEN  goals        0 of 1 items passed
    FAIL  record       11 of 17 items passed

Flat bit 121 is bit 2 of the last egress slot's kind, which only a barrier
or credit flit writes, and both kinds set it. The RTL held the slot's
header when no flit entered, so the bit could only ever become 1, and
synthesis, with no initial value to keep, made it the constant 1. The
comparison starts from zero and finds no register to pair with it, and
slot 7's bit 2 (flat 104), which shifts it in, then differs. Bit 1 of the
same kind, which both kinds clear, became the constant 0 and was paired,
which is why only bit 2 is named. The mend clears the last slot's header
when no flit enters (``rtl/are_seq_egress.sv``), so that the bit is a
register again; the next section lays it out.

The record check compared the run with run13's figures in
``runs/signoff.csv``. The goal is the outline row of ``signoff/pending``.

Run with the last slot cleared
------------------------------

With the mend, synthesis keeps ``slot_header_q[121]`` of both egress units
as registers (38,357 cells, 4,415.9 um2). The run started again from
synthesis (``make gds-sequencer``, 8 threads) with the same flow. Its
placement read 15 ps worse than the run before, as a small change of the
netlist can move a placement, and the later stages made it up:

.. list-table:: The run with the last slot cleared, flow figures at SS
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - hold WNS (ps)
   * - placement
     - -52.1
     -
   * - tree, after its repair
     - -4.1
     - +9.1
   * - global route after repair (scaled estimates)
     - -11.5
     -
   * - detailed route, extraction (0 markers)
     - +3.4
     - +5.9
   * - routed change stage
     - +21.9
     -
   * - final
     - +22.0
     - +9.7

Its sign-off (4 to 6 jobs) passed 26 checks, ``rtl`` among them (5 of 5,
every register paired): setup +21.6 ps, hold +9.7 ps, port registers
34.7 ps from the mean at SS, clock slew 41.1 ps, drop 0.136% on VDD and
0.138% on VSS, no router marker, deck and LVS clean, and the mutant draw
29 of 30 with the bench's new cases, 26 the only survivor. ``record``
failed only on the wire length, 287,110 um against the 279,660 um of the
run before (2.7%); ``runs/signoff.csv`` now carries this run's figures, and
the outline goal is open as before::

    FAIL  record       16 of 17 items passed
          fail wire_length_um: 2.8711e+05, recorded as 2.7966e+05 (within 5.59e+03)
    SIGNOFF FAIL are_sequencer-a0 (not signed off): 26 passed; failed: record; open: goals

Sign-off was not run again after the figures were recorded. The top of A0
is built on the run before, not on this one.

.. figure:: sequencer_drain-a0.png

   The run's final stage (commit c012433), cells by unit. The tags take the
   east three fifths of the core, and the decision, the egress headers and
   the credits lie between them and the flag table at the pins.

Run at the starting utilization of 56%
--------------------------------------

The run before started A0's sequencer at 57%, against the specification's
56%, because at 56% and an aspect of 2.1 the outline took a row more than
the die's height allows under the top's outline goal. The plan now starts
A0's sequencer at 56% with an aspect of 2.2, so the outline is wider and
no taller, and the die stays 351.0 um tall. The same commit (3fa8b82)
drops an owed send whose pick fell in the cycle before ENABLE cleared
(specification, Owed sends), which changes the sequencer's netlist, so the
run started again from synthesis (``make gds-sequencer``, 8 threads):

.. list-table:: Outline and netlist
   :header-rows: 1

   * - run
     - cells
     - with scan flops (um2)
     - outline (um)
     - at the floorplan
     - final
   * - the run before (commit 32512d5)
     - 38,357
     - 4,723.1
     - 135.00 x 63.18
     - 57%
     - 62.1%
   * - this run (commit 3fa8b82)
     - 38,598
     - 4,754.1
     - 140.40 x 62.10
     - 55.9%
     - 61.9%

.. list-table:: Flow figures at SS (hold at FF)
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - hold WNS (ps)
   * - placement
     - -50.2
     -
   * - tree, after its repair
     - -3.9
     - +8.5
   * - global route after its repairs
     - +3.3
     - +10.2
   * - detailed route, extraction (0 markers)
     - +20.9
     - +8.5
   * - routed change stage, hold repair (75 nets)
     - +20.9
     - +5.8
   * - final
     - +21.0
     - +10.0

The routed change stage met setup on the route's extraction, repaired hold
on 75 nets and routed them with 0 markers, after one new session for a pin
without an access point (``u_tags.lookup_line_q[156]_reg/SE``, DRT-1231).
SLVT cells are 17.9% of the final stage's.

.. figure:: are_sequencer-a0.png

   The final stage of this run (flow of commit 3fa8b82), cells by unit,
   drawn from its rebuild below at commit bc18e41.

Run at 56% built again on a new machine
---------------------------------------

The same run was built again from synthesis (``make gds-sequencer``, 8
threads) on a new machine, whose OpenROAD is version 26Q2, beside slice
run e8. Every figure above repeated: placement -50.16 ps, tree -3.93 ps,
global route +3.34 ps, detailed route with 0 markers and +20.92 ps on its
extraction, 75 nets of the change stage's hold repair routed with 0
markers after the same new session for ``u_tags.lookup_line_q[156]_reg/SE``
(DRT-1231), and the final stage at +21.02 ps of setup, +10.0 ps of hold
and 61.9% utilization.

Its sign-off (``make signoff-sequencer SIGNOFF_JOBS=4``, with the lock)
repeated the earlier one: SIGNOFF OPEN with 27 checks passed and only the
outline goal open (8,718.8 um2 against 6,530 um2), setup +20.8 ps at SS,
hold +10.0 ps at FF, port registers 34.7 ps from the mean, clock slew
33.6 ps, drop 0.136%, 39,468 placed cells, mutants 29 of 30::

   PASS  slack        30 of 30 items passed, 256 s
   PASS  drc          3 of 3 items passed, 1282 s
   OPEN  goals        0 of 1 items passed, 0 s
   SIGNOFF OPEN are_sequencer-a0 (not signed off): 27 passed; open: goals; not applicable: frozen, macros, antenna, rebuilt, levels, faults
