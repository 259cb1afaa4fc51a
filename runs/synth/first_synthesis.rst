First synthesis of every level
==============================

Each level was synthesized on its own with ``make synth`` (``syn/synth.tcl``)
at the ASAP7 slow corner, with RVT and LVT cells, no adder map, ``synth
-noabc`` and an ABC script that maps for delay at 1066 ps. The partitions are
black boxes in the top, and the register files black boxes in the slice. The
counts are in the table of synthesized cell counts beside this record, which ``make synth-cells``
writes. The timing figures below come from the first sequencer netlist (30,694
cells). The RTL was still changing during these runs, so the levels do not
come from one state of it: the top was synthesized before ``st_quiet`` was
added to its sequencer connection, and a later run of the top stopped on
that port until the sequencer has it.

Against the plan
----------------

.. list-table::
   :header-rows: 1

   * - level
     - plan
     - synthesized, without buffers and ties
     - ratio
   * - slice (each of four)
     - 23,000
     - 25,554
     - 1.11
   * - sequencer
     - 19,000
     - 31,933
     - 1.68
   * - top, own cells
     - 10,000
     - 6,218
     - 0.62
   * - whole engine
     - 121,000
     - 140,367
     - 1.16

The slice and the top are near the plan. The sequencer is 68% over it, with
about 3,300 flops and 256 clock gates (one for each line of the flag table). Every
level stays inside the specification's size bar (1.5 times ``cells`` in each
limits file: 69,000 for the slice, 57,000 for the sequencer and 30,000 for
the top).

Timing at synthesis
-------------------

OpenSTA read each level's netlist with its ``func`` SDC and ideal clocks
(slow corner, no wires). These are the worst paths.

.. list-table::
   :header-rows: 1

   * - level
     - worst path
     - slack
   * - slice
     - FP32 adder stage 5 to stage 6
     - +71 ps
   * - sequencer
     - ``rx1_hdr`` to the end-to-end credit registers (``partner_use_q``)
     - -355 ps
   * - sequencer
     - ``rx0_hdr`` to ``rx0_credit`` (accept or hold)
     - -252 ps
   * - sequencer
     - ``cmd1_line`` register to its port, through nine buffers that ABC
       chained for the register's internal fan-out
     - -340 ps

An earlier split of the command budget (694 ps on both sides) left the slice
-10 ps short from ``cmd1_opsel`` through the bank address select to the
register file read address. The command budget was then split as
the constraints document (*Dachstein-ARE timing constraints*, Partition budgets) gives it (834 ps out of the sequencer, 450 ps into the
slice), after which the slice met timing.

The sequencer misses by a third of the cycle on the decision path. The
``cmd`` outputs share their register with the flag forward logic, so the
port sees the internal fan-out; a register of its own for each command port,
or buffering at the port in placement, removes that miss.

Early sign-off
--------------

``signoff run --early`` on the synthesized netlists passed lock, sdc,
constrained and exceptions at every level (SIGNOFF PARTIAL). The
top's run could not judge paths into and out of the partitions, which have no
Liberty view yet. A copy of the slice SDC with a port name that matches
nothing failed the same run (SIGNOFF FAIL, exit 1).

Not run
-------

The top's run of ``make synth`` after ``st_quiet`` was added, flat timing
across the levels, and any placement.
