Sequencer timing at synthesis
=============================

The sequencer was synthesized on its own with ``syn/synth.tcl`` unchanged
(``LEVEL=are_sequencer``, ``PERIOD_PS=1066``, ``LINES`` = 128) and timed with
OpenSTA on the netlist, with the ASAP7 SS Liberty files that the script reads
and ``constraints/are_sequencer.func.sdc``. Clocks are ideal. The report was
``report_checks -path_delay max -group_path_count 20 -format
full_clock_expanded``, with reporting groups added in the STA script only
(header to response, header to register, register to command port, register
to register, register to other ports). The target is +60 ps of setup slack on
every path, to leave room for placement and wires.

Cause
-----

Before the change, four kinds of path failed:

::

   Startpoint: rx1_hdr[7] (input port clocked by core_clk)
   Endpoint: partner_use_q[6]_reg
                               -332.9   slack (VIOLATED)
   Startpoint: rx0_hdr[7] (input port clocked by core_clk)
   Endpoint: rx1_credit (output port clocked by core_clk)
                               -186.5   slack (VIOLATED)
   Startpoint: cmd0_line[4]_reg
   Endpoint: cmd0_line[4] (output port clocked by core_clk)
                               -206.2   slack (VIOLATED)
   Startpoint: cmd0_drain_reg (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint: candidate_line[4]_reg
                               -278.9   slack (VIOLATED)

The credit and owed counts, the egress slot delays and the operand selects
were computed from the pipe fields after the drain-or-accept select, so the
whole field logic sat behind the latest signal of the decision. The command
ports shared their flops with the decision register, whose line bits also
feed the forward compare, the flag table write and 64 tag comparators, and
ABC drove the port at the end of a chain of seven to nine buffers. In the
early-arrival tags the round-robin pick was a ripple priority chain over 64
entries, followed by a 64-way index mux.

Fix
---

- The pipe fields (line, flags, egress link, header, end-to-end credit use
  and operand select) are built twice, for the incoming flit and for the
  drain candidate, and the outcome only selects between them. Partner use,
  owed credits, egress use, slot delays and the barrier and credit flit slot
  are written as a few gates after the accept and drain bits.
- Every command port (``cmdN_*``, ``park_*``, ``drain_entry``) has its own
  flop, stored inverted so that synthesis keeps it apart from the internal
  register and the flop's QN output drives the port.
- The flag table write, the tag advance and the line history take their own
  copy of the decision register's line and flags, so the forward compare of
  the next lookup sees a lightly loaded register.
- The tags find the first and last free entry and the drain pick with
  log-depth prefix ORs, and read the picked entry through a one-hot AND-OR.
- The flag table's write decode and read index were sized for 128 lines,
  which cleared the Verilator width warnings that the change of ``LINES``
  had raised.

The function is unchanged. A lockstep testbench ran the changed RTL against
the RTL before the change on random headers (lines in small and full ranges,
bad epochs, destinations, kinds and line numbers, egress credits, barriers,
epoch changes and core resets) and compared every output in every cycle.
On the final RTL, five seeds of 100,000 cycles each gave no mismatch. The same testbench
failed at once on a copy with one slot delay changed. The directed
sequencer testbench passed (2,369 checks), and ``verilator --lint-only
-Wall`` reports no warning in the sequencer files.

Result
------

.. list-table::
   :header-rows: 1

   * - path group
     - worst slack before (ps)
     - after (ps)
   * - header to register
     - -332.9 (``partner_use_q``)
     - +72.0 (``egress_use_q``)
   * - header to response (``rxN_credit``, ``rxN_hold``)
     - -186.5
     - -14.4
   * - register to response
     - -116.9
     - +55.4
   * - register to command port
     - -206.2
     - +57.5
   * - register to register
     - -278.9
     - +122.5
   * - register to other ports
     - +154.6
     - +151.6
   * - cells without buffers and ties
     - 25,749
     - 27,878
   * - flops
     - 2,592
     - 2,661

Open
----

The accept-or-hold path is not closed. Three netlists with the same decision
logic gave +23.4, -20.8 and -14.4 ps on it: ABC trades this path for area
because ``syn/abc_delay.script`` contains no ``{D}``, so the delay target
passed to ``abc -D`` is never used, and ABC sees no input or output delay.
The last gate of the path drives the 10 fF of the SDC through an x1 cell
(75 to 112 ps), while ABC sizes for its own 3.9 fF load. The command ports
stop at +57.5 ps for the same reason: a DFFHQNx1, the only flop that
``dfflibmap`` chooses, drives 10 fF in 143 ps.

Not checked: the hold paths, the shift mode, the sequencer's own sign-off
configuration, and the top with the changed sequencer. The top testbench
could not run, because its bench entry is still a placeholder (``signoff run
--only lock,design,bench`` on the top: ``there is no file
tb/PENDING_BENCH_FILES.sv``).
