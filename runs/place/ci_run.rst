CI from a clean build folder
============================

``make ci`` was run once in a fresh clone of the repository with the working
files of the flow laid over it and an empty ``build/`` folder, on this
machine with ``SIGNOFF_JOBS=1`` (the CI default is 4) and 8 placement
threads. It took 1,245 s. The order is synthesis of every level, ``signoff
run --early`` on the top's and the sequencer's netlists, placement of the
slice in A0 and ``--early`` on its placed database, the floorplan check of
the placed slice, and the bench last, so that a bench still being written
leaves the physical part judged.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - ``make synth``
     - three netlists
   * - ``--early`` top
     - SIGNOFF PARTIAL: lock, exceptions, constrained (12 of 12), sdc (21 of 21)
   * - ``--early`` sequencer
     - SIGNOFF PARTIAL: lock, exceptions, constrained (19 of 19), sdc (20 of 20)
   * - placement of the slice
     - passed its constraint, placement and supply gates
   * - ``--early`` slice, placed
     - SIGNOFF PARTIAL: lock, placement (taps), exceptions, constrained, sdc
   * - floorplan check, slice
     - 10 passed, 0 failed, 0 skipped
   * - ``ci-bench``
     - SIGNOFF FAIL, exit 2

The bench step failed on the list of open items, and the design step stayed
open on the design description::

  OPEN  design       13 of 14 items passed, 21 s
          fail macros: 2 macros of the RTL are missing from "macros": are_sequencer, are_slice
  FAIL  bench        16 of 17 items passed, 206 s
          fail pending/*: nothing fails under the pending row are_top:bench: remove the row

With both ``tb/pending`` and ``signoff/pending`` in the checkout, every
``signoff run`` stops before its first check::

  SIGNOFF ERROR: there are two lists of open items, tb/pending and signoff/pending; keep one

The clone for this run therefore had ``tb/pending`` removed. Until the two
lists are one, ``make ci`` fails at its first ``--early`` run.

Second run, whole CI script
---------------------------

``.ci/run`` was then run as CI runs it: in a fresh clone of the committed
main (commit "Pending: directed bench tests of the open model
counterexamples"), with the lock folder beside it, an empty ``HOME``, a
real and empty ``build/`` folder and the default ``SIGNOFF_JOBS=4``. It
passed (exit 0) in 26 min 47 s:

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - four-state check, reference model self-test
     - XPROP PASS (and the planted unknown seen); 250,576 pairs, 0 failures
   * - ``--early`` top and sequencer
     - SIGNOFF PARTIAL, nothing failed
   * - placement of the slice with setup repair, ``--early`` on it
     - gates passed; SIGNOFF PARTIAL, nothing failed
   * - floorplan check, slice
     - every item passed, scan chains 1,596 and 1,597 flops
   * - ``ci-bench``
     - lock, design (14 of 14), bench (16 of 16), mutants (27 of 30, 18 of
       20 in control logic, 628 s); SIGNOFF PARTIAL

The mutants take about ten minutes of the 27, and the slice's placement with
repair about nine; both are over the aim of 20 minutes for CI together.

First full pass
---------------

``.ci/run`` was run twice from a clean clone with the shared folder beside
it and an empty ``HOME``, on a machine busy with the flow's own runs (so
under ``nice``). At commit a87596f, with 3 placement threads and
``SIGNOFF_JOBS=2``, it passed in 60 min 3 s. At commit 11bfa85, which keeps
the stages' input digests with ``mk/content.sh`` and adds coverage to
``ci-bench``, with 4 placement threads and ``SIGNOFF_JOBS=3``, it passed in
32 min 44 s: lock, design, bench (16 of 16), coverage (3 of 3) and mutants
(2 of 2) at the top, the early checks of every level, and the floorplan
check of the placed slice. Both are over the aim of 20 minutes; the bench
and the mutants take most of it.

At commit 39921a9, which adds the scan port buffers, on a quieter machine
with 8 placement threads and ``SIGNOFF_JOBS=6``, it passed in 21 min 4 s;
the floorplan check traces both chains of the slice through their port
buffers (``scan_chains: 3193 scan flops in chains 0:1596, 1:1597``).

At commit a9d526e (the reworked floorplan, the registered drain pick, the
reset bounds with latency), beside the flow's own runs, with 4 placement
threads and ``SIGNOFF_JOBS=4``, it passed in 26 min 56 s: the early checks
of the top (constrained 12 of 12, sdc 21 of 21), the sequencer and the
placed slice, the floorplan check of the slice (10 of 10), and lock,
design, bench (16 of 16), coverage (3 of 3) and mutants (2 of 2) at the top.

At commit be999c9, the last of the second routing pass, on a quieter
machine with 8 placement threads and ``SIGNOFF_JOBS=6``, it passed in
18 min 36 s.
