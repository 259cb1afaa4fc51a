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

Survivors
---------

.. list-table::
   :header-rows: 1

   * - mutant
     - why it survives
   * - ``are_seq_credits.sv:124``, the constant 15 of the owed-count
       saturation read as 11
     - the owed count of a partner never exceeds its share of 11, because a
       partner sends a partial only with one of this tile's credits; the
       saturation is redundant in every reachable state
   * - ``are_seq_tags.sv:152``, ``|park_meets`` stuck at 0
     - not caught by the drain-beside-park tests at offsets 0 to 6; an
       in-order park also becomes drainable through the tag advance of its
       line, and no stimulus found so far separates the two; open
   * - ``are_fp32_add.sv:98``, a sticky-mask compare stuck in slice 3, pipe
       1, lane 3
     - the designed lines cover every mask bit that can change a rounded
       result in every lane; the drawn bit is most likely one whose loss is
       always covered by another sticky bit, but the proof did not finish
   * - ``are_seq_egress.sv:125``, ``fresh`` stuck at 1 (control)
     - matters only when the epoch changes while flits are still in the
       egress pipeline, which the epoch procedure excludes by waiting for
       STATUS quiet
   * - ``are_seq_tags.sv:143``, ``park_hit && park_load1`` stuck at 0
       (control)
     - a round-0 partial parked in the same cycle as a link-1 load of its
       line; the offsets tried (0 to 3 cycles) pass with the mutant; open

Partition configurations
------------------------

The slice and the sequencer have their own sign-off configurations, with
the bench's twelve runs around the named instance (``dut.u_slice0``,
``dut.u_sequencer``). Their mutants were drawn once, at commit 32b74aa with
the bench of commit d34badc (``signoff run signoff/are_slice.toml --only
bench,coverage,mutants`` and the same for the sequencer, each in a folder of
its own). Both pass their bars, so their pending rows are removed. The
survivors are open: none has a better test yet.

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

.. list-table:: Survivors in the partitions
   :header-rows: 1

   * - mutant
     - state
   * - ``are_fp32_add.sv:253``, ``group_propagate[i] & group_propagate[i -
       distance]`` stuck at 1 (slice, pipe 1, lane 0, rounding)
     - open
   * - ``are_fp32_add.sv:252``, bit 16 of ``x ^ y`` stuck at 0 (slice, pipe 0,
       lane 2, operand compare)
     - open
   * - ``are_slice_egress.sv:23``, reset value of ``slot_now`` bit 1 inverted
       (control)
     - open
   * - ``are_slice.sv:286``, ``g_bank[0].read0`` stuck at 1 (control)
     - open
   * - ``are_slice_egress.sv:84``, ``rst`` stuck at 0 in ``~rst`` (control)
     - open
   * - ``are_slice.sv:287``, ``cmd1_opsel == OPSEL_BANK`` stuck at 1 (control)
     - open
   * - ``are_seq_barrier.sv:107``, ``in_flight`` stuck at 0
     - open
   * - ``are_sequencer.sv:642``, ``op_line_q[13]`` stuck at 1 in the drain gap
       compare
     - open
   * - ``are_sequencer.sv:322``, reset value of ``history3_valid`` inverted
     - open
   * - ``are_seq_tags.sv:65``, ``free_two`` term stuck at 1
     - open
