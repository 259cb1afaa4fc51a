Slice timing at synthesis: round-up mask in stage 5
===================================================

The slice was synthesized on its own with ``syn/synth.tcl``
(``LEVEL=are_slice``, ``PERIOD_PS=1066``, the RTL files of ``mk/synth.mk``)
and timed with OpenSTA on the netlist, with the ASAP7 SS Liberty files that
the script reads, the register file Liberty files and
``constraints/are_slice.func.sdc``. Clocks are ideal. The report was
``report_checks -group_path_count 20``. The target is +60 ps of setup slack
on every path, to leave room for placement.

The committed ``syn/abc_delay.script`` does not run. Yosys passes a script
file to ABC with ``source`` and substitutes ``{D}`` only in its own command
string, so ABC stops at ``map -D {D} -B 0.9`` (``ERROR: ABC script did not
complete successfully``). Both netlists below were therefore made with a
run-time copy of the script as it stood before the delay target was added
(``map -B 0.9`` and ``upsize -c``, ``dnsize -c`` without ``-D``), which is
the script that the placed slice was built from. A copy with ``{D}``
replaced by 1066 gave a worse netlist for the unchanged RTL:

::

   g_pipe[0].g_lane[2].u_add.s6_truncated[29]_reg/D (DFFHQNx1_ASAP7_75t_R) 1004.78 1172.26 -167.49 (VIOLATED)
   worst slack max -167.49
   tns max -33816.46

Cause
-----

Stage 6 of the adder adds the round-up bit to the registered 31-bit
truncated result, and ABC mapped that increment as a ripple chain of OR3
and OR4 gates (about 600 ps) ahead of the bank write data, the result
register, the egress steering and the stage-6 bypass:

::

   Startpoint: g_pipe[0].g_lane[3].u_add.s6_round_reg
   Endpoint: g_bank[0].u_high.u_macro
        5    3.1   34.9   48.4  453.3 v _24765_/Y (OR3x1_ASAP7_75t_L)
        4    2.9   33.8   50.0  503.3 v _24766_/Y (OR3x1_ASAP7_75t_L)
        6    4.0   45.9   62.9  566.2 v _24767_/Y (OR4x1_ASAP7_75t_L)
        5    3.1   34.9   53.1  619.3 v _24768_/Y (OR3x1_ASAP7_75t_L)
        1    0.6   18.3   48.8  668.2 v _24769_/Y (OR3x1_ASAP7_75t_R)
                                72.6   slack (MET)

At synthesis this path kept +72.6 ps, and stage 5 (significand add,
leading-zero count and normalization, into ``s6_truncated``) was the worst
path at +71.4 ps. Placement took the stage-6 path below zero.

Change tried
------------

Stage 5 found the increment mask (the run of trailing ones of the
truncated result and the zero above it, gated by the round-up bit) and
registered it in place of the round-up bit, so that stage 6 became one XOR
per bit. A sum that rounds has a carry out or at most one leading zero,
because a subtraction that loses two or more bits shifted nothing into the
guard, round and sticky bits. Three candidate masks (carry, no leading
zero, one leading zero) were therefore built from the raw sum with
log-depth AND trees in parallel with the normalization, and the carry and
the leading-zero count only selected one. The change adds 31 flops and
removes one per adder, 240 in the slice.

The stage-6 paths were closed, but stage 5 lost 73 ps. Its RTL path was
unchanged, but it now also drives the three mask trees and the
select, and ABC mapped it slower:

::

   g_pipe[0].g_lane[3].u_add.s6_truncated[4]_reg/D (DFFHQNx1_ASAP7_75t_R) 1006.44 1008.08 -1.64 (VIOLATED)
   worst slack max -1.64
   tns max -7.34

   Startpoint: g_pipe[1].g_lane[1].u_add.s6_truncated[14]_reg
                                722.3   slack (MET)

The first form of the change found the mask from the normalized result,
as a trailing-ones tree after the normalization. It failed by more, at
-67.0 ps (``s6_mask[23]``, TNS -6,701 ps).

The change is not in the RTL, because at synthesis it moves the worst path
from +71.4 to -1.6 ps, and placement would cost stage 5 more than it saves
stage 6. It needs stage 5 shortened first, for example by moving the
leading-zero anticipation or the first normalization steps into stage 4.

Result
------

.. list-table::
   :header-rows: 1

   * - netlist
     - before
     - with the mask in stage 5
   * - worst slack, all paths (ps)
     - +71.4 (stage 5)
     - -1.6 (stage 5)
   * - worst slack from stage-6 registers (ps)
     - +72.6
     - +722.3
   * - TNS (ps)
     - 0
     - -7.3
   * - cells
     - 27,170
     - 28,568
   * - cells without buffers and ties
     - 25,560
     - 26,975
   * - flops
     - 3,193
     - 3,433

Function checks
---------------

The second form of the changed adder was checked against the adder before
the change. It passed the adder test (500,000 random pairs against numpy float32)
and the directed slice test (four stimulus files, 62,446 sums against a
Python model), and both tests failed on their corrupted inputs, as they must. A
lockstep testbench ran the two adders on 4,000,000 random pairs weighted
towards subnormals, infinities, NaNs, zeros, cancellation and long runs of
ones, with no mismatch. All three mask candidates were hit (about 15,000,
222,000 and 1,070 round-ups per million pairs, and about 220 that carried
into the exponent). A Yosys SAT miter of the two three-stage pipelines
over four cycles from zero state found no difference, and found one at once
on a copy with the wrong exponent in the one-leading-zero mask.
``verilator --lint-only -Wall`` on the slice gave no warning in the three
slice files.

Not checked
-----------

Placement of the changed slice, hold, the shift mode, the slice's sign-off
configuration and the top testbench were not run. The first form of the
change was only synthesized, not simulated. The changed RTL was not
synthesized with the delay target substituted into the ABC script.
