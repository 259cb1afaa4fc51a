Deadlock cases against the frozen rules
=======================================

The bench cases ``crossed_lines``, ``full_loads`` and ``paired`` stand for the
protocol counterexamples M1 and M3 (*Dachstein-ARE protocol model checking*,
Counterexamples). They run inside three of the twelve bench runs. Each was
built once more against the RTL of commit 254057b, the RTL freeze, which has
neither owed lines nor paired partials, and must fail there. The top's ports
did not change after that commit (``cmd0_owed`` and ``cmd1_owed`` stay inside
``are_top``), so the current testbench builds against it unchanged.

The frozen RTL was taken with ``git show 254057b:rtl/FILE`` into
``build/frozen/rtl`` and built with the bench's own Verilator options (those
of the sign-off command's bench build), once with that RTL and once with
``rtl/``:

.. code-block:: sh

   mkdir -p build/frozen/rtl
   for f in $(git ls-tree --name-only 254057b rtl/); do git show 254057b:$f > build/frozen/$f; done
   verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
     -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
     --Mdir build/sim/frozen/obj --cc --main --exe --prefix Vbench --top-module are_top_tb \
     -o bench --x-initial unique --x-assign unique --output-groups 1 --output-split-cfuncs 1000 \
     -Itb -Ibuild/frozen/rtl models.sv build/frozen/rtl/<the RTL files in design.json order> \
     tb/are_tb_pkg.sv tb/are_top_tb.sv
   make -s -C build/sim/frozen/obj -f Vbench.mk -j 1 OPT_FAST=-O1 OPT_GLOBAL=-O1
   build/sim/frozen/obj/bench +verilator+seed+1 +test=crossed_lines +period_ns=1.06667

``models.sv`` is the macro and clock-gate model file that the sign-off
command writes for its bench build. Each case ran alone (``+test=NAME``) and
in its run of ``design.json``.

Results
-------

.. list-table::
   :header-rows: 1

   * - case
     - frozen RTL (254057b)
     - current RTL
   * - ``crossed_lines`` (M1)
     - fails at cycle 932: ``link 0: load of line 11 held 73 times over 808
       cycles since its first presentation``, the case's hold detector
       (800 cycles). The engine spent its 11 credits of tile 1 on lines 0
       to 10, parked tile 1's partials of lines 11 to 21, and held every
       load of lines 11 to 21 for a credit of tile 1.
     - passes, 22 results, 11 paired partials to tile 1
   * - ``full_loads`` (M3)
     - fails at cycle 763: ``full loads: 15 of 32 loads taken in 600
       cycles, 579 holds, 0 of 16 link 0 egress credits left``, the case's
       progress check. Every load after the egress credits ran out was held
       for an egress credit that the stalled router returns only once the
       loads are taken.
     - passes, 32 loads taken with link 0 stalled, 10 paired partials to
       tile 1
   * - ``paired`` (M1 at round 3)
     - fails at cycle 293: ``paired: line 40 did not send round 3 paired
       with the parked partial of partner 3``, the case's progress check
       (60 cycles). Line 40's round-2 partial is answered with a credit at
       cycle 236, but its sum needs a credit of partner 3, which partner 3
       returns only after pairing, so round 3 never leaves.
     - passes

The runs of ``design.json`` fail on the frozen RTL as well
(``late,crossed_lines`` at cycle 3003, ``gaps,full_loads`` at cycle 2725,
``drops,paired,owed_result`` at cycle 1925). In the first of these the
failure comes from ``late`` itself, whose partners send paired partials
(kind 6) that the frozen RTL drops as a kind error, so the line stops there
before ``crossed_lines`` starts.

Change to ``paired``
--------------------

As first written, ``paired`` began with paired partials taken in order. The
frozen RTL drops kind 6 as an unknown kind, so the case stopped at cycle 199
(``paired: line 5 did not send round 3``) and never reached its
credit-starved part, which is the deadlock. That part (partner 3 keeps this
tile's 11 credits in parked round-3 partials of lines 20 to 30 while line 40
reaches round 3) now runs first, with the hold detector at 800 cycles, and
the in-order and bank-conflict parts follow. On the current RTL the
reordered case passes in all twelve runs at every level.

The frozen RTL's logs are in ``build/sim/frozen/runs/``. The current
RTL's column comes from the twelve runs of
``signoff run signoff/are_top.toml --only bench --out build/so/final-are_top-bench -j 1``
(16 of 16 items), which hold the reordered ``paired``.

Owed result soon after round 5
------------------------------

The review of the owed lines (*Design review*, Review of the owed lines and
paired partials, R1) asks whether an owed result can be read from the bank
before the round-5 sum is written. The case ``owed_result`` (in the run
``drops,paired,owed_result``) brings lines 50 to 57, loaded on
link 0, to round 5, uses up link 0's 16 egress credits with the round-0
partials of sixteen loads, and then presents one round-5 partial at a time
while the router returns a single link-0 credit 1 to 8 cycles after the
presentation. Each result must leave with the reference value, the round-5
partials must never be held, and at least six of the eight results must be
owed with the earliest sent within 13 cycles, so that the case is known to
reach an owed send decided right after the accept.

.. list-table::
   :header-rows: 1

   * - credit after round 5 (cycles)
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
   * - result after (cycles)
     - 12
     - 12
     - 12
     - 13
     - 14
     - 15
     - 16
     - 17

Every result is owed and correct on the current RTL. The owed send of the
result is decided five cycles after the accept at the earliest, so it reads
the bank one edge after the round-5 sum is written. On a copy of the RTL
under ``build/r1fault`` whose owed send of the result skips the four-cycle
gap (``gap_ok || result``), the case fails at cycle 340: ``line 50 result
lane 0 is bfd39ef0, expected bfe1d879``, with the result sent after 11
cycles. On the RTL of the freeze, which holds an in-order flit without an
egress credit, the case as first written passed with results after 11 to
17 cycles; the check that the round-5 partials are never held was added
after that run and has not been run there. R1 therefore does
not occur in the RTL, and remains open only as wording of the
specification, which states the gap for rounds 0 to 5.

A bound on holds (R3) is not asserted by the bench. The specification of
this change states none; a bound is being written together with an RTL
change that makes drains and owed sends yield to a link that has been held
four times in a row, and the current RTL has no such yield.

Core reset with a line owed
---------------------------

The review's R4 asks what a core reset does to an owed line. The case
``core_reset`` now stops link 0's egress credits after the loads of lines 48
to 57 until a line has had its load taken for more than 20 cycles with no
round-0 partial, which the bench reads as owed, and only then resets the
core. The tile is enabled again only in a new epoch (*Dachstein-ARE
specification*, Starting and changing epochs). The flits that got no
response and those still queued are presented again with the old epoch and
must be dropped by the epoch check, and DROP_COUNT and ERR_STATUS must agree
with them at the end of the run. The lines of the new
epoch, the owed line among them, must all complete with the reference sums,
so the old sum left in the bank is never read. On the current RTL the run
passes with line 15 owed at round 0 when the core enters reset
(``build/so/v4-seq-bench``). No check in this case was seen to fail on a
faulty copy of the RTL. An epoch change while a line is owed, the other half
of R4, still has no case, and no hold bound is asserted.
