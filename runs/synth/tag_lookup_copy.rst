Lookup copy of the early-arrival tags
=====================================

The duplicate check of cycle 1 compares the header of each link with the
line, round, sequence bit and valid bit of all 64 early-arrival tags. The
tags have three other users (the advance compare, the owed-line compare and
the drain candidates' read muxes), all fed from registers, and placement put
the tags and with them the header's compare 60 to 95 um east of the header
pins. The tags module now keeps a second copy of those keys
(``lookup_valid_q``, ``lookup_line_q``, ``lookup_round_q``,
``lookup_seq_q``), written in the same cycle by the same park and drain as
the tags, and the duplicate lookup and the load match of link 1 read only the
copy. The other users keep reading the tags. The copy's only loads are the
two compares, so it can be placed beside the header pins, and only the two
``find_hit`` bits and the 64 load-match bits leave the compare. An RTL
assertion checks every cycle outside reset that the valid bits are equal and
that the keys of every valid entry are equal.

Synthesis had also merged ``write_line_q`` (the line for the table write, the
tag advance and the history) with ``op_line_q`` (the forward compare of the
lookup and the egress header), so one register drove all 128 table rows as
well as the forward compare. Yosys honours ``keep`` only on cells, and
``opt_merge`` folds a register into a kept twin, so both registers of each
pair carry ``keep`` in the RTL, and ``syn/synth.tcl`` moves the attribute
from the variable to the flops that drive it before the generic synthesis.
The tags' key arrays were declared as packed arrays for this, because Yosys
reads an unpacked array as a memory, whose flops carry no attribute: with
unpacked arrays the first netlist kept 144 flops more instead of 848 and
had merged ``lookup_line_q`` into ``line_q`` and ``round_q`` into
``lookup_round_q``.

Both netlists were made with ``make synth`` (the one before from the RTL and
``syn/`` of commit c6313a7, synthesized alone) and timed with OpenSTA, with
the kit's SS Liberty files that the script reads,
``constraints/are_sequencer.func.sdc``, ideal clocks and no wires.

.. list-table:: Sequencer netlist, ``LINES`` = 128
   :header-rows: 1

   * - figure
     - commit c6313a7
     - lookup copy and kept write line
   * - cells
     - 31,607
     - 34,014
   * - flops
     - 3,239
     - 4,087 (832 in the copy, 16 in ``write_line_q``)
   * - cell area (um2)
     - 3,649.1
     - 4,004.9
   * - cell area with scan flops (um2)
     - 3,885.2
     - 4,302.8
   * - ``rx0_hold``, ``rx1_hold`` (ps)
     - +24.6, +26.4
     - +61.7, +34.8
   * - ``rx0_credit``, ``rx1_credit`` (ps)
     - +29.8, +20.2
     - +57.1, +43.7
   * - header to a register (ps)
     - +113.0 (``reserve_delay[0]``)
     - +114.0 (``reserve_delay[0]``)

The area grows by 9.8%, and the floorplan, which derives the outline from the
synthesized area at 56%, gives the sequencer of A0 126.90 x 62.37 um (was
121.50 x 58.86 um) and the die 213.30 x 351.00 um (was 348.30 um high). B0's
sequencer becomes 126.90 x 61.29 um.

The bench passes on the changed RTL (``signoff run --only
lock,design,bench``, 16 of 16 items, contended rate 0.8111), as do
``make xprop`` and ``make model-check``. Each assertion was seen to fail on
a copy of the RTL with faulty copies. With a lookup valid bit that a drain
does not clear and a write line that differs from the decision register's
line in round 3, 4 of the 12 runs stopped at the valid check and 8 at the
write line's check. With a lookup round written with line bit 0 added, 10
runs stopped at the key check.

Not run on this netlist: coverage, mutants and the gate-level simulation.
The copy adds registers that no output reads directly, so a mutant in it is
seen only through a wrong duplicate decision. ``runs/synth/cells.rst`` was
not regenerated.
