Bench coverage
==============

Coverage of the RTL by the twelve bench runs was measured at every level with
the coverage check of the sign-off command. The figures before are those of
commit 75deda9, and the figures after those of commit d34badc, which adds the
bench changes below and leaves the RTL unchanged. The configurations are ``are_top-a0``, ``are_slice-a0`` and
``are_sequencer-a0``. Coverage reads only the sources, so the revision does not
enter the figures.

.. code-block:: sh

   signoff run signoff/are_top.toml --only coverage --out build/cov/after_top -j 2
   signoff run signoff/are_slice.toml --only coverage --out build/cov/after_slice -j 2
   signoff run signoff/are_sequencer.toml --only coverage --out build/cov/after_sequencer -j 2

The figures before the change come from the same commands with the out
folders build/cov/before_top, before_slice and before_sequencer. The slice
and sequencer configurations run the whole bench around the
partition (``dut.u_slice0``, ``dut.u_sequencer``) and count only its RTL.
The bar is 90% of lines and 90% of branches.

Results
-------

.. list-table::
   :header-rows: 1

   * - level
     - lines, before
     - branches, before
     - lines, after
     - branches, after
   * - top (whole RTL)
     - 928 of 928 (100%)
     - 338 of 348 (97.13%)
     - 928 of 928 (100%)
     - 341 of 348 (97.99%)
   * - slice
     - 178 of 178 (100%)
     - 59 of 59 (100%)
     - 178 of 178 (100%)
     - 59 of 59 (100%)
   * - sequencer
     - 570 of 570 (100%)
     - 213 of 221 (96.38%)
     - 570 of 570 (100%)
     - 215 of 221 (97.29%)

Each run took 182 to 240 s, almost all of it in the Verilator build. The
check itself still reports FAIL at every level, on its own item
``pending/*``: "nothing fails under the pending row are_top:coverage: remove
the row" (and the same for ``are_slice`` and ``are_sequencer``). Lines,
branches and pragmas pass at every level, so the three ``coverage`` rows in
signoff/pending have become stale and must be removed.

Branches closed
---------------

Three branches were real behaviour that no run reached. Two runs were
extended for them. No run was added, because the bench already has twelve,
the most that the sign-off command accepts, so the plusargs lists in
design.json and designs/ are unchanged.

.. list-table::
   :header-rows: 1

   * - branch
     - behaviour
     - run and check
   * - ``are_seq_flags.sv:82`` and ``:83``, else arm
     - a flit naming a line at or above ``LINES`` (128 to 255) fails the line
       check on either link
     - ``drops``: a load of line 132 on link 0 and a partial of line 132 from
       partner 3 on link 1, while line 4 (same low bits) waits for round 3.
       Both must be dropped with a credit response, ERR_STATUS must read
       exactly bit 3, the partial's credit must be owed back, and the
       counters must agree at the end of the run
   * - ``are_reset_sync.sv:20``, test-mode arm
     - ``test_mode`` bypasses the reset synchronizer
     - ``core_reset``: before the traffic, a core reset with ``test_mode``
       high must drop ``linkN_ready`` on the second ``core_clk`` edge after
       the pin falls (the level's own register only), where the synchronized
       path takes four; APPLIED must read 0 afterwards, and the run then
       configures again and continues as before

Each new check was seen to fail once on a scratch copy of the RTL under
build/cov/ (rtl/ untouched), built and run with the bench's own Verilator
options:

.. list-table::
   :header-rows: 1

   * - mutation
     - run
     - failure
   * - line check on the low 7 bits of the line (``are_sequencer.sv:591``)
     - ``drops``
     - "ERR_STATUS after flits for lines past the flag table (01c) reads
       00000000, expected 00000008", then five more
   * - synchronizer bypass removed (``are_reset_sync.sv:20``)
     - ``core_reset``
     - "ready fell on edge 4 after a core reset in test mode, expected the
       second"

The other run of each copy (``core_reset`` and ``drops`` respectively) still
passed.

What remains uncovered
----------------------

Seven branch arms remain at the top, six of them also counted in the
sequencer. None is reachable within the specification in a run of bench
length. None is excluded or waived.

.. list-table::
   :header-rows: 1

   * - branch
     - why it is not reached
   * - ``are_core_regs.sv:140``, DROP_COUNT saturation
     - needs 2^32 drops, at least 2^31 cycles (about 2.3 s of operation),
       far beyond any bench run
   * - ``are_seq_credits.sv:39``, egress count above 31
     - the router grants at most 31 egress credits and returns one per flit,
       so the count and the credits in flight never exceed 31
   * - ``are_seq_credits.sv:85``, end-to-end count above 15
     - a partner returns only the credits it was given, so the count never
       exceeds the share of 10 or 11
   * - ``are_seq_credits.sv:124``, owed count above 15
     - a partner sends a partial only with one of this tile's credits, so
       at most 11 are owed (the record *Bench and mutants* lists the same
       saturation as a surviving mutant)
   * - ``are_sequencer.sv:247``, active line count above ``LINES``
     - the top already limits ``cfg_lines`` to ``LINES`` in are_core_regs,
       so the sequencer never receives a larger value
   * - ``are_sequencer.sv:706`` and ``:709``, class code 3
     - the line class takes only the codes 0 (drop), 1 (in order) and 2
       (early), so the fourth leaf of the select tree is never chosen

Bench
-----

``signoff run signoff/are_top.toml --only bench --out build/cov/bench_after -j 2``
passes 16 of 16 items before and after, with the same figures
(``flits_per_link_cycle`` 1.0, ``sum_latency_cycles`` 7,
``contended_flits_per_link_cycle`` 0.2418). The two extended runs grew by
30 cycles (``drops``, 1,631) and 136 cycles (``core_reset``, 1,693), and all
twelve runs together simulate 26,556 cycles in about 2.3 s of wall time.
The check took 191 s before and 176 s after, most of it in the build.

Mutants and gatesim were not run on the extended bench.

On the owed-line RTL
--------------------

Coverage was measured again on the RTL with owed lines and paired partials
(commit f4905c6 and after, before the registered owed-send pick of commit
fec9d68), with the bench of *Deadlock cases against the
frozen rules* (the reordered ``paired`` and the new ``owed_result``) and with
the same twelve runs at every level: the partition configurations now list
the runs that carry ``crossed_lines``, ``full_loads``, ``paired`` and
``owed_result``, which they did not before. Each level ran in a folder of its
own:

.. code-block:: sh

   signoff run signoff/are_top.toml --only coverage --out build/so/final-are_top-coverage -j 1
   signoff run signoff/are_slice.toml --only coverage --out build/so/final-are_slice-coverage -j 1
   signoff run signoff/are_sequencer.toml --only coverage --out build/so/final-are_sequencer-coverage -j 1

.. list-table::
   :header-rows: 1

   * - level
     - lines (bar 90%)
     - branches (bar 90%)
     - time
   * - top (whole RTL)
     - 988 of 988 (100%)
     - 372 of 379 (98.15%)
     - 214 s
   * - slice
     - 185 of 185 (100%)
     - 61 of 61 (100%)
     - 215 s
   * - sequencer
     - 623 of 623 (100%)
     - 244 of 250 (97.6%)
     - 245 s

All three pass. The arms left are the seven of the table above, at new line
numbers: ``are_core_regs.sv:140``, ``are_seq_credits.sv:39``, ``:83`` and
``:112``, ``are_sequencer.sv:190``, ``:820`` and ``:823`` (six of them in the
sequencer). None is excluded. The bench check of the same bench passes at
every level (``final-are_top-bench`` 16 of 16 items, ``final-are_slice-bench``
and ``final-are_sequencer-bench`` 15 of 15), with ``flits_per_link_cycle``
1.0, ``sum_latency_cycles`` 7 and ``contended_flits_per_link_cycle`` 0.6368.
The twelve runs simulate 30,066 cycles together, in under 2 s of wall time;
each check took 174 to 184 s, almost all of it in the Verilator build.

On the registered owed-send pick
--------------------------------

The sequencer's coverage was measured on the RTL of commit fec9d68
(registered owed-send pick and hold yield, unchanged at baa0a35), once with
the bench of baa0a35 (folder ``build/so/seq-mut``) and once with the bench
that adds ``owed_scan``, the busy-line loads of the park sweep and the owed
line at the core reset (*Bench and mutants*, Draw on the registered
owed-send pick):

.. code-block:: sh

   signoff run signoff/are_sequencer.toml -D revision=a0 --only coverage --out build/so/v4-seq-coverage -j 1

.. list-table::
   :header-rows: 1

   * - bench
     - lines (bar 90%)
     - branches (bar 90%)
     - time
   * - baa0a35 (``build/so/seq-mut``)
     - 664 of 666 (99.7%)
     - 266 of 274 (97.08%)
     - 275 s
   * - this change (``build/so/v4-seq-coverage``)
     - 664 of 666 (99.7%)
     - 266 of 274 (97.08%)
     - 226 s

Both pass, and the new checks reach no arm that was missed before. The
registered pick brought two arms that no run reaches, both the default arm
of a room case in ``are_seq_credits.sv``. Line 76 needs the decision
register to take three egress credits of one link (two sums and a barrier or
credit flit) while the pick holds a fourth, and line 131 needs two sums to
one partner in the decision register while the pick holds a third credit of
that partner. Both are legal and neither is excluded. The other six arms are
those of the table above, at ``are_seq_credits.sv:45``, ``:100`` and
``:139`` and ``are_sequencer.sv:190``, ``:859`` and ``:862``. The top and
the slice were not measured again.

With the hold and credit-flit cases
-----------------------------------

The bench with the link-model checks and the cases of *Hold, conflict-run and
credit-flit rules in the bench* was first run on the RTL of 520f22c
(``verif-seq-bench``, ``verif-top-bench``, ``verif-seq-coverage``,
``verif-top-coverage`` and the reruns ``verif-seq-bench2`` and
``verif-seq-coverage2``, all under build/so). Two runs failed on the RTL
there, ``core_reset,epoch_live`` (HOLD_COUNT) and
``latency,duplicates,conflict_runs`` (the conflict priority), so the bench
check was OPEN at 14 of 16 items at the top and 13 of 15 at the sequencer,
and coverage, which counts only passing runs, gave no figure (ERROR, 1 of 2
items).

On the RTL of 07887d3, which counts every hold on the pins, and with the
conflict check following the priority rule as corrected in 830e6c2, the
checks were run again with the cases ``epoch_credit`` and the saturated
stream of ``egress_grant`` added, each in its own folder:

.. code-block:: sh

   signoff run signoff/are_top.toml -D revision=a0 -j 1 --only bench --out build/so/k7-top-bench
   signoff run signoff/are_top.toml -D revision=a0 -j 1 --only coverage --out build/so/k7-top-coverage
   signoff run signoff/are_sequencer.toml -D revision=a0 -j 1 --only bench --out build/so/k7-sequencer-bench
   signoff run signoff/are_sequencer.toml -D revision=a0 -j 1 --only coverage --out build/so/k7-sequencer-coverage
   signoff run signoff/are_slice.toml -D revision=a0 -j 1 --only bench --out build/so/k7-slice-bench
   signoff run signoff/are_slice.toml -D revision=a0 -j 1 --only coverage --out build/so/k7-slice-coverage

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - ``k7-top-bench``
     - PASS, 16 of 16 items (291 s); ``bench_flits_per_link_cycle`` 1,
       ``bench_sum_latency_cycles`` 7,
       ``bench_contended_flits_per_link_cycle`` 0.8111
   * - ``k7-sequencer-bench``
     - PASS, 15 of 15 items (292 s); same figures
   * - ``k7-slice-bench``
     - PASS, 15 of 15 items (310 s), all four copies tested; same figures
   * - ``k7-top-coverage``
     - PASS (336 s): lines 1,070 of 1,070 (100%), branches 418 of 424
       (98.58%)
   * - ``k7-sequencer-coverage``
     - PASS (321 s): lines 705 of 705 (100%), branches 290 of 295 (98.31%)
   * - ``k7-slice-coverage``
     - PASS (328 s): lines 185 of 185 (100%), branches 61 of 61 (100%)

The branches not reached at the sequencer are the saturating arms of the
credit and owed counts (``are_seq_credits.sv:100`` and ``:139``), the clamp
of the active line count (``are_sequencer.sv:190``) and two arms of the
outcome selection by line class (``are_sequencer.sv:926`` and ``:929``).
The top adds the saturating arm of the drop counter
(``are_core_regs.sv:140``). The bench's wall time at each level is almost all
in the Verilator build; the twelve runs together take about 13 s.

Bench with the case runners
---------------------------

The cases ``epoch_barrier`` and ``ready_credit`` and the new parts of
``owed_scan``, ``conflict_runs`` and ``epoch_live`` made the bench's C++
build run past the 60-minute limit (*Hold, conflict-run and credit-flit rules
in the bench*, Build time). With the cases shared out among four runner
processes the bench checks were run again, one at a time, on the same RTL:

.. code-block:: sh

   signoff run signoff/are_top.toml -D revision=a0 -j 3 --only bench --out build/so/s6-top-bench
   signoff run signoff/are_sequencer.toml -D revision=a0 -j 3 --only bench --out build/so/s6-sequencer-bench
   signoff run signoff/are_slice.toml -D revision=a0 -j 3 --only bench --out build/so/s6-slice-bench

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - ``s6-top-bench``
     - PASS, 16 of 16 items (89 s); ``bench_flits_per_link_cycle`` 1,
       ``bench_sum_latency_cycles`` 7,
       ``bench_contended_flits_per_link_cycle`` 0.8111
   * - ``s6-sequencer-bench``
     - PASS, 15 of 15 items (90 s); same figures
   * - ``s6-slice-bench``
     - PASS, 15 of 15 items (81 s), all four copies tested; same figures

The runs ``s5-top-bench``, ``s5-sequencer-bench`` and ``s5-slice-bench``
before them failed only in ``ready_credit``, on the process order described
in that record.

The coverage checks were then run on this bench, one level at a time, with
``signoff run signoff/<level>.toml -D revision=a0 -j 3 --only coverage``:

.. list-table::
   :header-rows: 1

   * - run
     - result
     - lines
     - branches
   * - ``s7-are_top-coverage``
     - PASS, 3 of 3 items (97 s)
     - 100.0%
     - 98.58%
   * - ``s7-are_sequencer-coverage``
     - PASS, 3 of 3 items (91 s)
     - 100.0%
     - 98.31%
   * - ``s7-are_slice-coverage``
     - PASS, 3 of 3 items (90 s)
     - 100.0%
     - 100.0%

Bench with the K2, K3 and K5 cases
----------------------------------

The bench of 7f9534f adds the cases ``hold_edge`` and ``drain_conflict`` and
owed lines in ``egress_grant`` (*Hold, conflict-run and credit-flit rules in
the bench*, Review findings K2, K3 and K5). The coverage checks were run on
it one level at a time, each in its own folder, with ``signoff run
signoff/<level>.toml -D revision=a0 -j 4 --only coverage --out
build/so/s5b-<level>-coverage``:

.. list-table::
   :header-rows: 1

   * - run
     - result
     - lines
     - branches
   * - ``s5b-top-coverage``
     - PASS, 3 of 3 items (126 s)
     - 1,070 of 1,070 (100%)
     - 418 of 424 (98.58%)
   * - ``s5b-sequencer-coverage``
     - PASS, 3 of 3 items (100 s)
     - 705 of 705 (100%)
     - 290 of 295 (98.31%)
   * - ``s5b-slice-coverage``
     - PASS, 3 of 3 items (97 s)
     - 185 of 185 (100%)
     - 61 of 61 (100%)

The figures equal those of the bench before. The branches not reached are
the same: the saturating arms of the credit and owed counts
(``are_seq_credits.sv:100`` and ``:139``), the clamp of the active line count
(``are_sequencer.sv:190``), two arms of the outcome selection by line class
(``are_sequencer.sv:926`` and ``:929``) and, at the top, the saturating arm
of the drop counter (``are_core_regs.sv:140``).
