Bench and mutants
=================

``signoff run signoff/are_top.toml --only lock,design,bench,mutants -j 6``
on commit "Bench: designed FP32 lines for every lane and rounding case ..."
with the drain-candidate change of the sequencer in place. It runs in CI.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock
     - 2 of 2
   * - design
     - 14 of 14
   * - bench (twelve runs)
     - 16 of 16; ``flits_per_link_cycle`` 1.0, ``sum_latency_cycles`` 7,
       ``contended_flits_per_link_cycle`` 0.2418
   * - mutants
     - 27 of 30 caught (bar 26), 18 of 20 in control logic (bar 14);
       522 s at 6 cores

The first draw on the bench as first written caught 24 of 30 and 17 of 20.
The survivors then showed that the bench's FP32 values did not reach every
lane with the exponent differences, subnormal results and sticky cases of the
adder, that no load arrived on link 1 while link 1's egress was short of
credits, and that no register-side write was timed against the core's phase.
The bench gained designed lines from the reference model for every lane and
rounding case, loads on link 1 with link 1's egress credits withheld, drains
beside parks at every offset, and a check of the core edge on which APPLY
acts.

Partition configurations
------------------------

The slice and the sequencer have their own sign-off configurations, with
the bench's twelve runs around the named instance (``dut.u_slice0``,
``dut.u_sequencer``). Their mutants were drawn once, at commit 32b74aa with
the bench of commit d34badc (``signoff run signoff/are_slice.toml --only
bench,coverage,mutants`` and the same for the sequencer, each in a folder of
its own). Both pass their bars, so their pending rows are removed. Their
survivors are taken up with the top's below.

.. list-table::
   :header-rows: 1

   * - level
     - caught, all
     - caught, control
   * - ``are_slice``
     - 28 of 30 (93.3%; 5 more proved equivalent)
     - 16 of 20 (80%)
   * - ``are_sequencer``
     - 26 of 30 (86.7%)
     - 20 of 20 (100%)

Survivors
---------

The survivors of these draws were taken up again on the RTL frozen at
254057b. That commit changes only ``are_seq_tags.sv`` after the top's draw and
keeps the drawn expressions. Each survivor was applied by hand to a copy of
the RTL outside the tree, as the logic function of the cell that the draw
names and only in the generate copy that it names (entry 55 or entry 1 of the
tags, the adder lanes given in the tables), and the twelve runs were repeated
on that copy. With the bench as it was, all fifteen pass, as in the draws.
With the bench of this change seven fail, each on its new check, and the same
copy with no mutant selected passes. Where no legal stimulus reaches a
mutant, the tables give the argument and say whether a proof was run. The
proofs were run outside the tree on the module alone, with the Yosys
equivalence passes or with SymbiYosys (k-induction, yices). Each was run once
more on a copy with a further fault that does reach the outputs, and failed
there as it must.

The bench gained these checks:

- test=special, lines designed in the bench whose lanes 4s take a round-3
  sum that rounds up through bits 10:0 and 26:19 of the result with a zero
  in bits 18:11, and whose lanes 4s+2 take operands of opposite sign that
  agree in bits 30:16 and first differ in bit 15 (a subnormal load on link 0,
  or a round-0 pair)
- test=collide, a round-0 partial parked in the cycle of the link-1 load of
  its line and one cycle before it, above 0 to 57 parked partials, so that
  the park reaches each entry from 0 to 57
- test=gaps, a round-4 drain beside a link-1 load of another line decided 1
  to 7 cycles after its round 3, once for a line that differs from the
  drained one only in bit 5 and once for one that does not, where both drains
  must leave after the same time
- test=barrier, STATUS while a barrier waits for partner 5 and every line is
  idle
- test=core_reset, loads on both links that fill the link-0 egress queue
  just before the mid-traffic reset, and zero lanes on both links from the
  cycle after the one in which the core enters reset (the first cycle in
  which ready is seen low), where nothing was checked during a core reset
  before

The second check does not reach entries 58 to 63, because each level holds
two lines until the end and the 128 lines run out first.

.. list-table:: Survivors of the top's draw
   :header-rows: 1

   * - mutant
     - state
   * - ``are_seq_credits.sv:124``, the constant 15 of the owed-count
       saturation read as 11 (partner 2)
     - equivalent, argued: every credit owed to partner 2 belongs to a
       partial that partner 2 sent with one of this tile's 11 credits, and
       each of those credits is at any time with partner 2, in a partial in
       flight or parked, in the owed count or in a header on its way back.
       An epoch change and a core reset start the count from 0, and flits of
       the old epoch are dropped whole, so no more than 11 are owed and the
       saturation is never reached with either constant. Not proved.
   * - ``are_seq_tags.sv:152``, ``|park_meets`` stuck at 0 (entry 55)
     - caught by test=collide, park in the cycle of the load: ``BENCH FAIL
       cycle 8164: line 110: round-0 partial parked 0 cycles before its
       link-1 load, above 55 parked partials, did not drain``
   * - ``are_fp32_add.sv:98``, ``shift[1]`` stuck at 0 in the compare of
       sticky-mask bit 17 (slice 3, pipe 1, lane 3)
     - proved equivalent: ``20 <= shift`` does not change when bit 1 of
       ``shift`` is cleared, for any of its 32 values. ``equiv_make``,
       ``equiv_simple -seq 2``, ``equiv_induct -seq 2`` and ``equiv_status
       -assert`` on ``are_fp32_add`` against the mutated copy report
       ``Equivalence successfully proven!``, and the same mutation on mask
       bit 16 leaves 1 unproven cell.
   * - ``are_seq_egress.sv:125``, ``fresh`` stuck at 1 (egress link 1,
       control)
     - equivalent under the epoch procedure, argued: ``fresh`` is low only
       for a flit decided in one epoch that leaves after an APPLY that
       changed it. The procedure (*Dachstein-ARE specification*, Starting
       and changing epochs) changes the epoch only after an APPLY with
       ENABLE clear and STATUS quiet. With ENABLE clear the egress counts
       stay at 0, so nothing more is decided for egress, and quiet means the
       egress slots are empty. A core reset empties them too. What leaves
       after an epoch change made without the procedure is not specified, so
       the bench has nothing to check there. Not proved.
   * - ``are_seq_tags.sv:143``, ``park_hit && park_load1`` stuck at 0
       (entry 1, control)
     - caught by test=collide, park one cycle before the load: ``BENCH FAIL
       cycle 6181: line 3: round-0 partial parked 1 cycles before its link-1
       load, above 1 parked partials, did not drain``

.. list-table:: Survivors in the partitions
   :header-rows: 1

   * - mutant
     - state
   * - ``are_fp32_add.sv:253``, ``group_propagate[i] & group_propagate[i -
       distance]`` stuck at 1 (slice, pipe 1, lane 0, rounding)
     - caught by test=special: ``BENCH FAIL cycle 687: line 13 round 4 lane
       0 is 37f80800, expected 3ff80800``. In the draw's netlist the stuck
       cell is the propagate of bits 18:11 of the rounding increment, used
       only for the carry into bit 27.
   * - ``are_fp32_add.sv:252``, bit 16 of ``x ^ y`` stuck at 0 (slice, pipe 0,
       lane 2, operand compare)
     - caught by test=special: ``BENCH FAIL cycle 671: line 10 round 0 lane
       2 is 817f9f06, expected 0000c1f4`` (the subnormal load) and ``line 13
       round 1 lane 2 is c07fc000, expected 3b800000`` (the round-0 pair)
   * - ``are_slice_egress.sv:23``, reset value of ``slot_now`` bit 1 inverted
       (control)
     - proved equivalent: the queue only counts slots modulo 3 from its
       reset value, so the mutant's slot k + 2 holds what the original's slot
       k holds. SymbiYosys on a miter of the module and the mutated copy,
       with that numbering as the invariant and a reset in the first cycle,
       reports ``successful proof by k-induction`` at depth 6. The same
       miter with ``leave`` also losing its reset mask fails in step 1.
   * - ``are_slice.sv:286``, ``g_bank[0].read0`` stuck at 1 (control)
     - equivalent, argued: bank 0 is then read in every cycle, at the row
       that the original reads whenever it reads. Read data is used only in
       cycle 3 of an operation that selects the bank, and that operation
       enabled the read in cycle 2 in both designs. The stage-3 command and
       the adder operands are registered only for valid operations, so the
       extra reads reach no output, for any command at the slice's pins. Not
       proved, because the miter would need both register files of each
       copy.
   * - ``are_slice_egress.sv:84``, ``rst`` stuck at 0 in ``~rst`` (control)
     - caught by test=core_reset: ``BENCH FAIL cycle 524: link 0: lanes not
       zero (1 cycles after the core entered reset)``
   * - ``are_slice.sv:287``, ``cmd1_opsel == OPSEL_BANK`` stuck at 1 (control)
     - equivalent at the ports of ``are_top``, argued: bank 1 is then also
       read at pipe 1's row for a pipe-1 operation on an odd line that takes
       a bypass. That read would matter only if pipe 0 read bank 1 in the
       same cycle, and the sequencer never gives both pipes one bank in a
       cycle (*Dachstein-ARE specification*, Accept, park and hold). At the
       slice's own pins the mutant is not equivalent, and only a bench that
       drives the slice's commands directly could show it. Not proved.
   * - ``are_seq_barrier.sv:107``, ``in_flight`` stuck at 0
     - caught by test=barrier: ``BENCH FAIL cycle 915: STATUS with a barrier
       in flight and every line idle (018) reads 0000001f, expected 0000000e
       in the bits of 0000000f``
   * - ``are_sequencer.sv:642``, ``op_line_q[13]`` stuck at 1 in the drain gap
       compare (drain candidate of link 1)
     - caught by test=gaps: ``BENCH FAIL cycle 1199: round-4 drain of line 44
       left 1 cycles after line 46's at load offset 3``. The mutant takes a
       pipe-1 operation on a line L with bit 5 clear for one on line L + 32
       and holds a drain of L + 32 back by a cycle. Its other effect, missing a true match, has
       no stimulus: a drain candidate can meet its own line in pipe 1 of the
       cycle before only as its own drain, which the blocked check covers.
   * - ``are_sequencer.sv:322``, reset value of ``history3_valid`` inverted
       (bit 0)
     - equivalent at the ports of ``are_top``, argued: the wrong bit is
       valid in the first cycle after the sequencer leaves reset and, as
       ``history4_valid``, in the second, and feeds only the operand select.
       ``linkN_ready`` leaves reset on the same edge, rises one cycle after
       an APPLY with ENABLE that acts at the earliest in the first cycle, and
       a flit taken while ready is high is decided in the next cycle, so no
       flit is decided before the fourth. The changed select reaches
       ``cmd0_opsel`` only while ``cmd0_valid`` is low, which the slices do
       not register. At the sequencer's own pins the mutant is visible. Not
       proved.
   * - ``are_seq_tags.sv:65``, ``free_two`` term stuck at 1 (the node of
       entries 40 to 43, which holds ``free_two`` at 1)
     - equivalent, argued: ``free_two`` is read only when the park in the
       decision register took the lowest free entry and another partial is
       to be parked. The registered free count then misses that park and
       any drain decided in the cycle before. The 64 entries match the 64
       end-to-end credits, and a drained partial's credit stays owed until a
       header carries it back, so with one partial parking and another in
       flight the registered count is at least 2, the value that the mutant
       gives. test=late fills all 64 entries with no difference. Not proved.

Bench and draws after the change
--------------------------------

The bench of this change passes at every level on the real RTL, each run
with an ``--out`` folder of its own outside the tree:

.. code-block:: sh

   signoff run signoff/are_top.toml --only bench -j 4
   signoff run signoff/are_slice.toml --only bench -j 4
   signoff run signoff/are_sequencer.toml --only bench -j 4

They report ``PASS bench 16 of 16 items passed`` at the top and ``15 of 15``
at the slice and the sequencer, with ``flits_per_link_cycle`` 1.0,
``sum_latency_cycles`` 7 and ``contended_flits_per_link_cycle`` 0.2359, as
before the change. The twelve runs take 2.4 s of simulation in all. Gate-level
runs of the new checks were not made.

The draws were then repeated once with ``--only bench,mutants -j 4`` at each
level, each in a folder of its own. The top's and the slice's draws are the
same mutants as before. The sequencer's draw differs from its first one,
because ``are_seq_tags.sv`` changed after it, and it no longer holds the
``free_two`` mutant, whose argument above stands.

.. list-table::
   :header-rows: 1

   * - level
     - caught, all, before
     - caught, control, before
     - caught, all, after
     - caught, control, after
     - survivors after
   * - ``are_top``
     - 27 of 30
     - 18 of 20
     - 28 of 30 (93.3%)
     - 19 of 20 (95%)
     - ``are_seq_credits.sv:124``, ``are_fp32_add.sv:98``,
       ``are_seq_egress.sv:125``
   * - ``are_slice``
     - 28 of 30 (5 more proved equivalent)
     - 16 of 20
     - 30 of 30 (5 more proved equivalent)
     - 17 of 20 (85%)
     - ``are_slice_egress.sv:23``, ``are_slice.sv:286``,
       ``are_slice.sv:287``
   * - ``are_sequencer``
     - 26 of 30
     - 20 of 20
     - 29 of 30 (96.7%)
     - 20 of 20 (100%)
     - ``are_sequencer.sv:322``

Every survivor after the change is one of those argued or proved equivalent
above. The draw proved none of them itself, so they stay survivors in its
count.

Draws on the owed-line RTL
--------------------------

The RTL with owed lines and paired partials (commit f4905c6 and after) was
drawn again at every level before the registered owed-send pick (commit
fec9d68, which these draws do not include), with the bench that adds ``owed_result``,
reorders ``paired`` (*Deadlock cases against the frozen rules*) and gives
the partition configurations the same twelve runs as the top. Before this,
``designs/are_slice.json`` and ``designs/are_sequencer.json`` still listed
the runs without ``crossed_lines``, ``full_loads`` and ``paired``, so the
partitions' draws did not see the owed paths. Each level ran once, each
check with a folder of its own:

.. code-block:: sh

   signoff run signoff/are_top.toml --only mutants --out build/so/final-are_top-mutants -j 1
   signoff run signoff/are_slice.toml --only mutants --out build/so/final-are_slice-mutants -j 1
   signoff run signoff/are_sequencer.toml --only mutants --out build/so/final-are_sequencer-mutants -j 1

.. list-table::
   :header-rows: 1

   * - level
     - caught, all (bar 26 of 30)
     - caught, control (bar 14 of 20)
     - result
     - time
   * - ``are_top``
     - 28 of 30 (93.3%)
     - 18 of 20 (90%)
     - PASS
     - 1,038 s
   * - ``are_slice``
     - 30 of 30 (5 more proved equivalent)
     - 18 of 20 (90%; 1 more proved equivalent)
     - PASS
     - 216 s
   * - ``are_sequencer``
     - 25 of 30 (83.3%)
     - 18 of 20 (90%)
     - FAIL, one short of the bar on all modules
     - 614 s

A first draw of the top with the bench before these changes
(``build/so/top-mutants``, 1,096 s) gave the same four survivors and the
same figures.

Survivors of the top's draw
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - mutant
     - state
   * - ``are_seq_credits.sv:112``, bit 2 of the constant 15 inverted, so the
       owed count of partner 2 saturates above 11
     - equivalent under the partners' obligations, argued as for the same
       saturation before (line 124 then): partner 2 sends a partial only
       with one of this tile's 11 credits, so the count and the credits
       added in one cycle never exceed 11, and ``taken`` never exceeds the
       count that it is read from. The compare is false with either
       constant. Not proved.
   * - ``are_fp32_add.sv:98``, ``shift[1]`` stuck at 0 in the compare of
       sticky-mask bit 17 (``20 <= shift``), slice 3, pipe 1, lane 3
     - proved equivalent again on the current file: ``equiv_make``,
       ``equiv_simple -seq 2``, ``equiv_induct -seq 2`` and ``equiv_status
       -assert`` report ``Equivalence successfully proven!`` (890 cells),
       and the same mutation on mask bit 16 leaves 1 unproven cell
       (``build/proofs``)
   * - ``are_seq_egress.sv:129``, ``fresh`` stuck at 1 (egress link 1)
     - equivalent under the host's obligations, argued as before (line 125
       then): ``fresh`` is low only for a flit decided in one epoch that
       leaves after an APPLY that changed it. The epoch changes only after an
       APPLY with ENABLE clear and STATUS quiet, and quiet includes every
       egress slot, so no such flit exists. Not proved.
   * - ``are_sequencer.sv:708``, the term for pipe 1 two cycles back in the
       gap check of the link-0 drain candidate stuck at 1
     - equivalent, argued: the candidate is registered twice after the
       ready bit (pick, then read), so an entry is decided at the earliest
       four cycles after the operation whose flag write made it drainable.
       While a round 0 to 2 entry of a line is drainable, the line is active
       at that round and not owed, so no pipe-1 operation of the line can be
       decided: a link-1 load needs an idle line, a round 3 to 5 accept,
       drain or owed send needs round 3 or more, and an owed result needs
       round 6. The link-1 load that makes a round-0 entry drainable is
       itself four cycles back when the drain goes. Not proved: a miter
       needs the flag table and the tags of both copies.

Survivors of the sequencer's draw
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sequencer's draw falls one short of its bar, and the check fails. It
stands in the pending list with its figure. Four of the seven survivors are
observable or undecided and need better tests.

.. list-table::
   :header-rows: 1

   * - mutant
     - state
   * - ``are_seq_credits.sv:102``, ``at_least_q[2]`` inverted for partner 3
       when the cycle before used none of its credits (``partner_have2``)
     - observable, no test yet: with exactly one credit of partner 3, an
       owed round-3 send (kind 2) and a round-2 accept of another line in
       one cycle would both take a credit, and the bench would report a
       partial sent without a credit. The bench never makes that meeting.
       A directed case for it (partner 3 keeping this tile's credits, seven
       lines owed at round 3, and one credit released at a time with a
       round-2 partial of another line 0 to 6 cycles behind) passed on the
       RTL but left the mutant alive in a second draw
       (``build/so/last-are_sequencer-mutants``, again 25 of 30), so it did
       not reach the meeting and was not kept.
   * - ``are_seq_tags.sv:224``, the sequence compare of the owed line
       against the park in the decision register stuck at 1
     - equivalent under the protocol, argued: the park would have to be
       partner R's round-R partial of the owed line's next allreduce, which
       partner R cannot send before it has this tile's owed round-R partial.
       Not proved.
   * - ``are_seq_tags.sv:134``, ``drain_valid`` stuck at 1 for entry 26
     - observable, no test yet: ``drain_entry_q`` takes the link-0
       candidate in every cycle, so entry 26 is freed whenever it was the
       candidate, drained or not. The bench never parks into entry 26 while
       it is such a candidate, for instance right after a drain of entry 26
       with entries 0 to 25 taken.
   * - ``are_seq_flags.sv:155``, group 6 never taken as a later group by the
       owed-line scan
     - observable in the order of owed sends only: owed lines 96 to 111 are
       then scanned after the lower groups, against the round-robin order
       of the specification. The bench checks no order among owed sends.
   * - ``are_sequencer.sv:267``, reset value of ``history3_valid`` bit 0
       inverted
     - equivalent at the ports of ``are_top``, argued as before (line 322
       then); visible at the sequencer's own pins, which no bench drives
   * - ``are_seq_tags.sv:328``, no reset of ``candidate_valid`` (control)
     - equivalent, argued: in reset the register takes ``pick_valid_q``,
       which is reset, so from the second edge of reset it is 0, and the
       core reset lasts at least 5 edges. Not proved.
   * - ``are_seq_tags.sv:143``, ``advance_valid[0]`` stuck at 1 for entry 18
       (control)
     - not decided: entry 18 then matches the last pipe-0 operation held in
       the decision register in every cycle. The analysis of whether a
       stale match can make an entry drainable too early was not finished.

Survivors of the slice's draw
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``are_slice_egress.sv:23`` (reset value of ``slot_now`` bit 1) and
``are_slice.sv:306`` (``cmd1_opsel == OPSEL_BANK`` stuck at 1, line 287
before) are the survivors proved and argued equivalent above. The second
argument still holds with owed sends, which read the bank with operand
select 6, because the internal operation takes its bank ahead of both
incoming flits and no cycle gives both pipes one bank.

Draw on the registered owed-send pick
-------------------------------------

The RTL of commit fec9d68 (registered owed-send pick and hold yield,
unchanged at baa0a35) was drawn once with the bench of baa0a35, in a folder
of its own (``build/so/seq-mut``). It gave 25 of 30 (83.3%) and 18 of 20 in
control logic, one short of the bar, with the same seven survivors as the
draw before the pick. The draw comes from each expression's own text, so the
mutants are the same and only ``are_seq_credits.sv:102`` moved, to line 119.

The bench gained these checks for the four survivors that are observable:

.. list-table::
   :header-rows: 1

   * - mutant
     - effect at the pins
     - new check
   * - 4: ``are_seq_credits.sv:119``, ``at_least_q[2]`` of partner 3
       inverted when the decision register spends none of its credits
       (``partner_have2``)
     - with one credit of partner 3 and two owed round-3 lines, the pick of
       the second line in the cycle of the first line's owed send takes the
       credit that the owed send needs, so that send is lost and round 3
       leaves one cycle later
     - test=owed_scan: one owed round-3 line and one credit flit of partner
       3, then two owed lines and one credit flit; round 3 must leave as many
       cycles after the credit with two lines as with one (12 on the RTL)
   * - 19: ``are_seq_flags.sv:155``, ``later_groups[6]`` stuck at 0
     - the owed-line scan never reaches group 6 (lines 48 to 55) from a lower
       group, so an owed line there starves while a line of a lower group
       waits for a credit
     - test=owed_scan: line 50 is owed at round 3 while line 21 or 22
       (group 2) still waits for a credit of partner 3; partner 3's round-3
       partial of line 50 then arrives, and line 50 must send round 3 as a
       paired partial within 60 cycles
   * - 102: ``are_seq_tags.sv:143``, ``advance_valid[0]`` stuck at 1 for
       entry 18 (control)
     - entry 18 then matches the pipe-0 fields of the decision register in
       every cycle, valid or not. The fields come from the link-0 header, so a
       load of a busy line on link 0 rewrites the load link of the line's
       ready round-0 entry, which the drain writes into the line's flags, and
       the result leaves on the wrong link. The ready bit is set only by an
       advance whose sum left, which is always a valid operation, so only
       the load link is affected. The state recorded before as undecided is
       therefore observable.
     - test=collide, park sweep: one cycle after each link-1 load, a load of
       the same line on link 0, which must be dropped as a busy line's
       (``ERR_STATUS`` bit 4), and the line's result must leave on link 1

Each new check was seen to fail on its mutant through the draw's own mutant
runs, which simulate the mutated RTL as Yosys reads it (without the
assertions of the RTL). The runs that caught each mutant in
``build/so/v4-seq-mutants`` report:

.. list-table::
   :header-rows: 1

   * - mutant
     - run
     - failure
   * - 4
     - ``drops,paired,owed_result,owed_scan``
     - ``BENCH FAIL cycle 3490: owed scan: with two owed lines round 3 left
       13 cycles after partner 3's credit, with one 12``
   * - 19
     - ``drops,paired,owed_result,owed_scan``
     - ``BENCH FAIL cycle 3591: owed scan: owed line 50 did not send round 3
       paired while line 22 waits for a credit``
   * - 102
     - ``collide``
     - ``BENCH FAIL cycle 8588: line 37 result link is 0, expected 1``, then
       the same for line 36

One copy of the RTL with the three mutations applied by hand was also built
with the bench's Verilator options (``build/scratch/mut3``, 25 min of build
at 3 jobs against about 3.5 min for the command's build). There ``collide``
fails with the same two messages as mutant 102. The run
``drops,paired,owed_result,owed_scan`` stops at cycle 3479 on the RTL's own
assertion that an owed send always finds room (``are_sequencer.sv:1052``),
which mutant 4 breaks and which the draw's Yosys copy does not hold, so in
that copy neither new message of ``owed_scan`` is reached and mutant 19 was
not seen alone on a hand-built copy.

The same runs pass on the RTL: the bench check (``build/so/v4-seq-bench``)
reports ``PASS bench 15 of 15 items passed`` with ``owed scan: round 3 left 12
cycles after partner 3's credit with one owed line, 12 with two``, and the
draw itself requires every run to pass with no mutant on. The new case
``owed_scan`` runs after ``owed_result`` in the run
``drops,paired,owed_result,owed_scan``, so the bench keeps twelve runs; the
three configurations (``design.json`` and ``designs/``) list the renamed run.
The twelve runs simulate 30,512 cycles in all. The top's bench check with
the same runs (``build/so/v4-top-bench``) reports ``PASS bench 16 of 16 items
passed``, with ``flits_per_link_cycle`` 1.0, ``sum_latency_cycles`` 7 and
``contended_flits_per_link_cycle`` 0.6812, the figures of the sequencer's
check.

Two draws were made with this bench, each in a folder of its own:

.. code-block:: sh

   signoff run signoff/are_sequencer.toml -D revision=a0 --only mutants --out build/so/v4-seq-mutants -j 2
   signoff run signoff/are_sequencer.toml -D revision=a0 --only mutants --out build/so/v5-seq-mutants -j 2

.. list-table::
   :header-rows: 1

   * - draw
     - caught, all (bar 26 of 30)
     - caught, control (bar 14 of 20)
     - survivors
     - result
   * - before (``build/so/seq-mut``, bench of baa0a35)
     - 25 of 30 (83.3%)
     - 18 of 20 (90%)
     - 4, 8, 15, 19, 25, 99, 102
     - FAIL
   * - after (``build/so/v4-seq-mutants``, 364 s)
     - 27 of 30 (90%)
     - 19 of 20 (95%)
     - 8, 15, 25, 99
     - FAIL on the pending row alone
   * - after, row removed (``build/so/v5-seq-mutants``, 336 s)
     - 27 of 30 (90%)
     - 19 of 20 (95%)
     - 8, 15, 25, 99
     - PASS

The first draw after the change failed only on its pending item ("nothing
fails under the pending row are_sequencer:mutants: remove the row"), so the
row was removed from signoff/pending. The second draw, with the same mutants
and verdicts, reports ``PASS mutants 2 of 2 items passed``. The top's and the
slice's draws were not repeated with this bench.

Survivors after the change
~~~~~~~~~~~~~~~~~~~~~~~~~~

Mutants 8 (``are_seq_tags.sv:224``), 25 (``are_sequencer.sv:267``) and 99
(``are_seq_tags.sv:328``) are the ones argued equivalent under *Survivors of
the sequencer's draw* above, and the arguments do not depend on the
registered pick. For 25 the registered pick adds one reader of
``history3_valid``, the line check of the pick, which cannot act before an
owed line exists, so no earlier than the fourth cycle after reset. None was
proved.

Mutant 15 (``are_seq_tags.sv:134``, ``drain_valid`` stuck at 1 for entry 26)
is observable and still has no test. ``drain_entry_q`` takes the link-0
drain candidate in every cycle in which link 1 does not drain, so the mutant
frees entry 26 whenever it is that candidate. After a drain of entry 26
decided in cycle T, the mutant frees the entry again in T + 2 and T + 3. A
park can write it no earlier than T + 3 (freed in T + 1, seen in the free
list in T + 2, written one cycle after the park's decision), where the write
takes precedence over the free, and from T + 4 the candidate has moved on.
A park right after the drain is therefore safe. Otherwise a drainable
candidate is drained when it is presented, except while the hold yield stops
drains, and in that case the mutant loses the entry and its line never
completes. A probe on a copy of
the bench, which counts the cycles of the yield in which link 0 has a
drain candidate, found 15 such cycles in ``skew``, 2 in ``collide``, 2 in
``late,crossed_lines`` and 1 in ``registers``, with candidates from entry 2
to 61 but never entry 26. A directed case needs four held presentations in
a row with entry 26 drainable, and the hold rule is being changed, so no case
was written.

Draw on the hold window and conflict runs
-----------------------------------------

The sequencer was drawn again on commit c35f910 (the RTL of commit 745390d,
with the hold window and the conflict runs, and the bench with
``owed_scan``), with
``signoff run signoff/are_sequencer.toml -D revision=a0 -j 4 --only lock,design,bench,mutants,coverage``
(run ``seq-mut3``). The bench passed 15 of 15 items, coverage 684 of 686
lines and 278 of 285 branches, and the draw caught 27 of 30 (90%, bar 85%)
and 19 of 20 in control logic (95%, bar 70%), so it passes.

.. list-table::
   :header-rows: 1

   * - survivor
     - mutation
     - status
   * - 8
     - ``are_seq_tags.sv:224``, ``park_seq == owed_seq`` stuck at 1
     - argued equivalent above
   * - 21
     - ``are_sequencer.sv:1133``, ``same_bank_q`` inverted, in the loss of a
       bank conflict that starts a conflict run
     - not analysed; the conflict runs have no directed case, so this is
       listed as a weakness of the bench
   * - 26
     - ``are_sequencer.sv:267``, a constant bit of the reset of
       ``history3_valid``
     - argued equivalent above
   * - 99
     - ``are_seq_tags.sv:328``, the candidate's reset stuck at 0
     - argued equivalent above

Draw on the tags' lookup copy
-----------------------------

On commit e3fa7ad, whose sequencer reads a copy of the tags' keys for the
duplicate lookup, the sequencer's draw (run ``seq-mut4``, same command) caught
24 of 30 (80%, bar 85%) and 19 of 20 in control logic, and fails. Coverage
passes. Four of the survivors lie in the copy: the sequence compare of one
lookup (``are_seq_tags.sv:240``), two mutations of the copy's write on a park
(``:208``) and the copy's clear on a drain (``:207``). The copy's assertion
against the tags is not what the draw counts, and a wrong copy shows only as
a wrong duplicate decision (a flit parked twice, or a duplicate taken as
new), which no bench case provokes on purpose. These need directed cases of
duplicate arrivals against parked and drained entries of every sequence bit
and round; they are not written yet, and the sequencer's mutant row stands
in the pending list. The survivors 8 (now 9), 26 (now 27), 99 (now 103) and
the conflict-run survivor (``are_sequencer.sv:1133``) are as in the draw
before.

Duplicate arrivals against a full pool
--------------------------------------

The case ``duplicates``, run after ``latency`` in the same bench run, fills
the early-arrival pool with early partials of idle lines. Every partner
spends its whole share on lines 16 to 26, so all 64 entries hold a key and
each line holds up to six rounds. Every key is then presented twice more, in
consecutive cycles on its own link, and both copies must be dropped with
``ERR_STATUS`` bit 6 while ``PARK_COUNT`` stays unchanged. The case does this
once at sequence bit 0 and once at sequence bit 1, finishing the lines after
each fill, and then runs the same lines through two more allreduces. A
drained entry whose key stayed in the lookup would drop an in-order partial
in the second of these, and the line would never finish.

The sign-off runs were not made. The case was run on the bench built against
the mutated netlist of ``seq-mut4`` (the sequencer's RTL is unchanged since
then), with ``+test=latency,duplicates``:

.. list-table::
   :header-rows: 1

   * - mutant
     - mutation
     - result
   * - none
     -
     - passes (256 drops, 44 results)
   * - 17
     - ``are_seq_tags.sv:208``, the copy's sequence bit inverted (entry 22)
     - caught, a copy parked instead of dropped
   * - 20
     - ``are_seq_tags.sv:208``, round bit 1 of the copy stuck at 0 (entry 47)
     - caught, a copy parked instead of dropped
   * - 96
     - ``are_seq_tags.sv:207``, the copy's drain clear stuck (entry 43)
     - caught, no progress for 4000 cycles
   * - 1
     - ``are_seq_tags.sv:240``, link 0's sequence compare stuck at 1 (entry 10)
     - survives
   * - 9, 23, 27, 103
     - the survivors outside the copy
     - survive, as expected

Mutant 1 needs entry 10 to hold a link-0 key of sequence bit 0 when a copy
arrives, and in both fills that entry took a link-1 key. A third fill at
sequence bit 0 in which link 0 parks its partials before link 1 sends was
written but not compiled or run, so it is not in the bench.

The sequencer's draw with this bench (run ``dup-mut``,
``signoff run signoff/are_sequencer.toml -D revision=a0 -j 6 --only lock,design,bench,mutants,coverage``)
caught 26 of 30 (86.7%, bar 85%) and 19 of 20 in control logic (95%), and
passes; the bench passed 15 of 15 items there and 16 of 16 at the top (run
``dup-top``), and coverage reads 701 of 703 lines and 288 of 295 branches.
Its survivors over all modules are 1 (the copy's sequence compare above), 9
and 27 (argued equivalent), and 23 (the conflict-run loss, without a test);
103 survives in control logic. Mutants 1 and 23 are listed as weaknesses of
the bench.

Survivors 1 and 23 answered
---------------------------

The case ``conflict_runs`` (run ``latency,duplicates,conflict_runs``) checks
the winner of every bank conflict against the conflict runs, and parks
partner 1's round 1 of line 41 in entry 10 behind ten early partials of idle
lines, then brings partner 1's round 1 of the next allreduce while the links
yield, so that the lookup of a link-0 key in entry 10 meets the other
sequence bit (*Hold, conflict-run and credit-flit rules in the bench*). On a
copy of the RTL with each mutation selected by a plusarg (build/scratch/fault)
the case fails with ``same_bank_q`` inverted (mutant 23, ``conflict runs:
cycle 291, link 1 held, expected link 0``) and with the copy's link-0
sequence compare stuck at 1 for entry 10 (mutant 1, ``no progress for 4000
cycles``, the next-sequence partial dropped as a duplicate).

The draws on the RTL of 520f22c (``verif-seq-mutants``, ``verif-top-mutants``
under build/so) could not judge: with no mutant on, the run
``latency,duplicates,conflict_runs`` failed on the conflict priority, so both
reported ERROR with no caught count.

Draws on 07887d3
----------------

On the RTL of 07887d3, with the conflict check following the corrected
priority rule and the cases ``epoch_credit`` and the saturated stream of
``egress_grant`` added, every run passes with no mutant on, and the draws
were run each in its own folder:

.. code-block:: sh

   signoff run signoff/are_top.toml -D revision=a0 -j 1 --only mutants --out build/so/k7-top-mutants
   signoff run signoff/are_sequencer.toml -D revision=a0 -j 1 --only mutants --out build/so/k7-sequencer-mutants

.. list-table::
   :header-rows: 1

   * - run
     - caught, all (bar 85%)
     - caught, control (bar 70%)
     - time
   * - ``k7-top-mutants``
     - 28 of 30 (93.3%)
     - 19 of 20 (95%)
     - 1,091 s
   * - ``k7-sequencer-mutants``
     - 27 of 30 (90%)
     - 19 of 20 (95%)
     - 598 s

Both pass their bars. The slice's draw was not run again, since the slice's
RTL did not change.

New kills against the earlier draws: at the top, mutant 93
(``are_seq_egress.sv:129``, ``fresh`` stuck at 1 on link 1, a survivor of the
draw ``final-are_top-mutants``) is caught by the run
``barrier,credit_age,epoch_credit``, where a credit flit of the old epoch
that departs in E is then sent. At the sequencer, mutant 23 (``same_bank_q``
inverted) is caught by the run ``latency,duplicates,conflict_runs``.

.. list-table:: Survivors
   :header-rows: 1

   * - draw, mutant
     - change
     - answer
   * - top 2
     - ``are_seq_credits.sv:139``, the constant 15 of ``owed_sum > 5'd15``
       read as 11 for partner 2
     - equivalent under the protocol, argued and not proved: the credits
       owed to partner 2 never exceed its share of 11, because every
       partial that it sends holds one of its 11 credits until this tile
       returns it, so ``owed_sum`` is at most 11 and the compare is false
       with either constant. A partner that sends without a credit breaks
       the rule of End-to-end credits, and the bench never does.
   * - top 25
     - ``are_fp32_add.sv:98``, bit 1 of ``shift`` stuck at 0 in the sticky
       mask of lane 3 of pipe 1 in slice 3
     - open, no test: the mask then leaves out bits ``shift - 4`` and
       ``shift - 3`` of the smaller significand for shifts with bit 1 set
       (3, 6, 7, 10 and up). A designed line whose link-1 sum in lane 15
       has such an exponent difference, with those bits the only nonzero
       ones below the round position and the guard set, so that the sticky
       bit decides between a tie and rounding up, would catch it. It was
       not written here.
   * - top 95
     - ``are_sequencer.sv:822``, the link-1 history-2 term of link 0's
       drain gap stuck at 1
     - open, as in the earlier top draw: a drain on link 0 of a line
       whose operation was decided on pipe 1 two cycles before is needed
   * - sequencer 1
     - ``are_seq_tags.sv:240``, the lookup copy's link-0 sequence compare
       stuck at 1
     - open: the case ``conflict_runs`` failed on a fault copy of 520f22c
       with this compare stuck at 1 for entry 10, but the draw on 07887d3
       lets it survive; which entry the draw mutates in the netlist that
       Yosys reads, and which entry the case's partial takes on this RTL,
       were not established
   * - sequencer 9, 27
     - ``are_seq_tags.sv:256`` (``park_seq == owed_seq`` stuck at 1) and
       ``are_sequencer.sv:268`` (a reset constant of ``history3_valid``)
     - argued equivalent, as recorded above for the same expressions
   * - sequencer 103
     - ``are_seq_tags.sv:360``, ``candidate_valid`` not cleared by the
       epoch change (control)
     - open: it needs a drainable entry in E - 1 that is still undrained,
       so that the candidate read in E is kept into E + 1. The case
       ``epoch_live`` catches the wider fault (``pick_valid_q`` and
       ``candidate_valid`` both kept) but not this one; an entry held
       drainable through E by the yield on its link would reach it

Draws on the bench with the case runners
----------------------------------------

The cases ``epoch_barrier`` and ``ready_credit``, the owed send before an
epoch change in ``owed_scan``, line 41's second allreduce in
``conflict_runs`` and the drain burst in ``epoch_live`` were added for the
survivors sequencer 1 and 103 and for the review items K4, K8 and K10. Their
first draws (``s4-top-mutants``) stopped in the C++ build; the bench now
shares its cases out among four runner processes (*Hold, conflict-run and
credit-flit rules in the bench*, Build time).

Each new check was run again on the rewritten bench against the fault
copies of that record (build/scratch/fault8 and, for ``ready_credit``,
build/scratch/fault10). With no fault every run passes, and each of the
seven faults gives the same first failure at the same cycle as before the
rewrite, among them sequencer 1 (``no progress for 4000 cycles``, cycle
6395) and sequencer 103 (``line 46 sent round 2, expected round 0``, cycle
2084).

The draws were then made one at a time, each in its own folder:

.. code-block:: sh

   signoff run signoff/are_top.toml -D revision=a0 -j 3 --only mutants --out build/so/s6-top-mutants
   signoff run signoff/are_sequencer.toml -D revision=a0 -j 3 --only mutants --out build/so/s6-sequencer-mutants

.. list-table::
   :header-rows: 1

   * - run
     - caught, all (bar 85%)
     - caught, control (bar 70%)
     - time
   * - ``s6-top-mutants``
     - 28 of 30 (93.3%)
     - 19 of 20 (95%)
     - 346 s
   * - ``s6-sequencer-mutants``
     - 28 of 30 (93.3%)
     - 20 of 20 (100%)
     - 143 s

Both pass their bars. The top's survivors are the same as in
``k7-top-mutants``: 2 (argued equivalent), 25 and 95 (open, no test). At the
sequencer, mutant 1 is now caught by ``latency,duplicates,conflict_runs`` and
mutant 103 by ``core_reset,epoch_live``, and the survivors are 9 and 27,
argued equivalent as above. The slice was not drawn again, since neither its
RTL nor its part of the bench changed.

Survivors 25 and 95, and draws with the K2, K3 and K5 cases
-----------------------------------------------------------

The top's draw on the bench of 1ae2d47 was made again before any change,
in a folder of its own (``build/so/v0-top-mutants``, 568 s at 2 jobs). It
passes (28 of 30, 19 of 20), and its survivors are 2, 25 and 95, as in
``s6-top-mutants``. Its mutant file names the cells exactly:

.. list-table::
   :header-rows: 1

   * - mutant
     - change in the draw
     - state
   * - 25
     - ``u_slice3.g_pipe[1].g_lane[3].u_add.shift[1]`` stuck at 0 in
       ``5'(i + 3) <= shift``, Yosys's ``$le`` pin B, bit 1; in the draw's
       netlist the cell is ``5'h14 <= {shift[4:2], mutated bit,
       shift[0]}``, the compare of sticky-mask bit 17
     - proved equivalent (below)
   * - 95
     - ``!(history2_valid[1] && history2_line[1] == candidate_line[n])``
       stuck at 1 in ``u_sequencer.g_drain[0].gap_ok``: link 0's drain
       candidate no longer checks pipe 1's operation of two cycles before
     - equivalent, argued and not proved (below)

The earlier description of 25 in *Draws on 07887d3*, bits ``shift - 4`` and
``shift - 3`` left out for every shift with bit 1 set, took the stuck bit
as feeding every compare of the mask. It feeds the compare of bit 17
alone, which is the mutation proved equivalent before under *Survivors of
the top's draw*.

Mutant 25
~~~~~~~~~

``20 <= shift`` does not change when bit 1 of the 5-bit ``shift`` is cleared.
Twenty is ``10100``: a value of 20 or more has bit 4 set and either bit 3
set, which clearing bit 1 leaves at 24 or more, or bits 4 to 2 at ``101``,
which stay 20 or more, and clearing a bit never raises a value. The draw's
own proof of the mutant ran on the whole design and gave no verdict
(``proofs/proof25.log`` is empty). The proof was therefore run on the adder
alone with ``tests/proofs/sticky_mask.sh``, which builds the mutated copy of
``are_fp32_add`` under build/proofs and runs Yosys's ``equiv_make``,
``equiv_simple -seq 2``, ``equiv_induct -seq 2`` and ``equiv_status -assert``
against the RTL. The mutation is confined to one instance of that module,
so equivalence of the module is equivalence at the ports of ``are_top``.
The script also runs the same change on mask bit 16 (``19 <= shift``, which
differs at a shift of 19) and requires that one to stay unproven, so the
proof can fail:

.. code-block:: text

   mask bit 17: proved (Found 890 $equiv cells in equiv:)
   Proved 890 previously unproven $equiv cells.
   Equivalence successfully proven!
   mask bit 16: unproved (Found 890 $equiv cells in equiv:)
   Proved 889 previously unproven $equiv cells.
   Unproven $equiv ... \sticky_mask_gold [16] \sticky_mask_gate [16]
   PROOF PASS

No test can kill mutant 25, so none was written. The draw still counts it
as a survivor, since its own proof did not finish.

Mutant 95
~~~~~~~~~

A link-0 drain candidate is an entry of round 0 to 2, which is drainable
only while its line is active at that round, in that entry's sequence, and
not owed. Every operation on pipe 1 needs a line state that excludes this:
a load on link 1 needs an idle line; an accept of a partial on link 1 or a
drain on pipe 1 needs the line at round 3 to 5; an owed send on pipe 1 needs
an owed line (a partial of round 3 to 5, or a result whose load link is 1).
A pipe-1 operation in cycle T - 2 therefore leaves its line either at round
3 or more, or idle, or owed, and from there the line reaches an active
round 0 to 2 again only through a load, decided in T - 1 at the earliest.
A load on pipe 0 in T - 1 blocks the drain in T by the check of the
decision register, which the mutant keeps. A load on pipe 1 makes the
line's round-0 entry drainable through its registered match, and the
entry reaches the candidate 4 cycles after the load, so not in T. An
in-order partial parked in T - 3 or before is drainable at once, but then
its line was already at round 0 to 2 and not owed, so the pipe-1 operation
of T - 2 could not be of that line. A paired owed send makes a partner's
entry drainable only on the pipe of its own round. The term the mutant
removes is therefore never true while the candidate is valid, for any
inputs, since the argument uses only the flag and tag updates and not the
partners' obligations. It was not proved: a miter would need the flag
table of 128 lines and the 64 tags of both copies, and no invariant strong
enough for induction was written. This replaces the note of *Draws on
07887d3*, which asked for a test that no stimulus can provide.

Draws on the bench of 7f9534f
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bench with ``hold_edge``, ``drain_conflict`` and the owed lines of
``egress_grant`` (*Hold, conflict-run and credit-flit rules in the bench*,
Review findings K2, K3 and K5) was drawn at the top and the sequencer, one
run at a time, each in its own folder:

.. code-block:: sh

   signoff run signoff/are_top.toml -D revision=a0 -j 4 --only mutants --out build/so/s5b-top-mutants
   signoff run signoff/are_sequencer.toml -D revision=a0 -j 4 --only mutants --out build/so/s5b-sequencer-mutants

.. list-table::
   :header-rows: 1

   * - run
     - caught, all (bar 85%)
     - caught, control (bar 70%)
     - survivors
     - time
   * - ``s5b-top-mutants``
     - 28 of 30 (93.3%)
     - 19 of 20 (95%)
     - 2, 25 (proved equivalent above, not by the draw), 95 (argued
       equivalent above)
     - 405 s
   * - ``s5b-sequencer-mutants``
     - 28 of 30 (93.3%)
     - 20 of 20 (100%)
     - 9 and 27, argued equivalent as before
     - 189 s

Both pass their bars, with the same mutants and verdicts as the draws on
the bench of 1ae2d47. The new cases kill no further mutant, since the
drawn survivors are those that no stimulus reaches. The slice was not drawn
again: neither its RTL nor the part of the bench that it sees changed
beyond the cases above, and its bench check passes (``s5b-slice-bench``).
Top 2 and sequencer 9 and 27 remain argued and not proved.
