Second synthesis of every level
===============================

Every level was synthesized again with ``make synth`` after ``LINES`` went
from 256 to 128 and the sequencer was restructured for timing. The counts
are in the table of synthesized cell counts beside this record, which
``syn/cell_count.py`` writes.

Delay target of ABC
-------------------

The script ``syn/abc_delay.script`` had been changed to pass the period to
ABC as ``map -D {D}`` and ``upsize -c -D {D}``. Yosys replaces ``{D}`` only in
its own default scripts, not in a script file, so ABC received the text
``{D}`` and every level stopped::

  ABC: + source /work/main/syn/abc_delay.script
  ABC: usage: map [-DABFSG float] [-M num] [-arspfuovh]
  ERROR: ABC script did not complete successfully

A run-time copy of the script with the period put in (1066 ps) did run, and
made both partitions slower at synthesis, because ABC then recovers area
wherever its own delay model, which sees no wires and little load, shows
slack. The sequencer and the slice were each synthesized both ways from the
same RTL and timed with their ``func`` SDC, ideal clocks and no wires at SS:

.. list-table::
   :header-rows: 1

   * - level
     - ABC target
     - worst slack (ps)
     - TNS (ps)
     - worst endpoint
   * - sequencer
     - 1066 ps
     - -171.0
     - -8,190
     - ``egress_use_q[2]_reg``
   * - sequencer
     - none (least delay)
     - -12.7
     - -18
     - ``rx0_hold`` (accept or hold)
   * - slice
     - 1066 ps
     - -167.5
     - -33,816
     - FP32 adder, stage 5 to 6
   * - slice
     - none (least delay)
     - +71.4
     - 0
     - FP32 adder, stage 5 to 6

The script maps for least delay again (``map -B 0.9``, ``upsize -c``,
``dnsize -c``), as in the first synthesis.

Cell counts
-----------

.. list-table:: Cells without buffers and ties, per copy
   :header-rows: 1

   * - level
     - plan
     - first synthesis (``LINES`` = 256)
     - second synthesis (``LINES`` = 128)
     - ratio to plan
   * - slice (each of four)
     - 23,000
     - 25,554
     - 25,554
     - 1.11
   * - sequencer
     - 19,000
     - 31,933
     - 28,186
     - 1.48
   * - top, own cells
     - 10,000
     - 6,218
     - 6,247
     - 0.62
   * - whole engine
     - 121,000
     - 140,367
     - 136,649
     - 1.13

With buffers and ties the engine has 145,839 cells (slice 27,164, sequencer
30,864, top 6,319). The sequencer has 2,661 flops and 128 clock gates, one
for each line of the flag table, against 3,296 flops at 256 lines. The
slice's RTL was the committed one, and its adder is still being reworked, so
its count will move once more.

Not run
-------

The bench and equivalence were not run on these netlists. ``signoff run
--early`` was run on every level's netlist (see the placement record).
