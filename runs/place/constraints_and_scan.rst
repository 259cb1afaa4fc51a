Unconstrained endpoints of the top, scan chains at placement
=============================================================

The first placement of the top stopped at its constraint gate::

  Warning: There are 2 input ports missing set_input_delay.
  Warning: There are 13 unconstrained endpoints.

The two ports were ``core_rst_n`` and ``reg_rst_n``. Their
``set_max_delay -ignore_clock_latency`` bound had no arrival to start from,
so the first stage of both reset synchronizers had none either. The other 11
endpoints were ``scan_out[0]`` to ``scan_out[10]``, which had output delays
in both modes but are driven by the partitions' ``scan_out`` pins. The
partitions tied those low until scan insertion, so their timing views had no
arc to them.

Fixes
-----

Each raw reset now has an input delay on the clock of its synchronizer, at
the budget that the limits give the top's other control pins (half the
cycle: 534 ps on ``core_clk``, 1067 ps on ``reg_clk``), and keeps its
``set_max_delay -ignore_clock_latency`` of one cycle and its
``set_false_path -hold``. The reasons stand in the SDC and in the timing
constraints document, Exceptions.

Every level is now full scan at placement (``flow/lib/scan.tcl``). The
floorplan stage makes each ``DFFHQNx1`` again as ``SDFHx1`` under its own
name on its own nets, with ``SE`` on ``scan_en``, because ``swapMaster``
refuses masters with other pins::

  [WARNING ODB-0045] Failed(termSize) to swap: DFFHQNx1_ASAP7_75t_R -> SDFHx1_ASAP7_75t_R f1

After global placement each clock domain's flops are ordered in bands of
5.4 um, alternately west to east and east to west, and cut into the level's
chains, from ``scan_in[k]`` to ``scan_out[k]`` in place of the tie cell. The
top keeps the four flops of its two reset synchronizers out of the chains.

.. list-table:: Chains in A0
   :header-rows: 1

   * - level
     - chains
     - flops
   * - ``are_slice``
     - 0 and 1, ``core_clk``
     - 1,596 and 1,597
   * - ``are_sequencer``
     - 0 to 2, ``core_clk``
     - 887 each
   * - ``are_top``
     - 11 to 14 on ``core_clk``, 15 on ``reg_clk``
     - 607 each, 112

The constraint gate moved behind global placement, because the scan inputs
are open until the chains are stitched. With the views of the stitched
partitions, ``check_setup -verbose`` at the top prints nothing, and the top
was placed in A0 and B0 without ``CONSTRAINT_GAPS``.

``signoff run --early`` passed on the synthesized netlist of every level
after the change (``build/<level>/synth.v``; the lock check could not
compare in the scratch tree of the top and the sequencer)::

  are_top        PASS exceptions 3 of 3, constrained 12 of 12, sdc 21 of 21   SIGNOFF PARTIAL
  are_sequencer  PASS exceptions 3 of 3, constrained 19 of 19, sdc 20 of 20   SIGNOFF PARTIAL
  are_slice      PASS lock 2 of 2, exceptions 3 of 3, constrained 19 of 19, sdc 20 of 20   SIGNOFF PARTIAL

Not checked
-----------

No chain was shifted in simulation, and shift-mode timing was not run in the
flow. Chains end on ordinary flops, never on a synchronizer stage, and the
placed chains were traced by the floorplan check (see the record of the
second placement).
