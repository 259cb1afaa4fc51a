=========================
Placement of A0 and B0
=========================

Each level was taken from its synthesized netlist through floorplan, power
grid and timing-driven global placement, repair of slew and load, and
detailed placement, with ``flow/<level>/{floorplan,pdn,place}.tcl``. Timing is
at the slow corner (SS, RVT/LVT/SLVT Liberty), with the functional SDC of the
level (5% derates, 32 ps of setup uncertainty), ideal clocks and placement
parasitics. The netlists were the ones in ``build/<level>/synth.v`` at the
time: slice 27,170 cells, sequencer 35,914 cells, top 6,304 cells of its own.
No scan chain exists yet in any netlist.

Results
=======

.. list-table::
   :header-rows: 1

   * - level
     - revision
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - utilization at floorplan / placed (with scan flops)
   * - ``are_slice``
     - A0
     - detailed placement
     - -35.2
     - -2,069
     - not analysed
     - not routed
     - not run
     - 50.4% / 49.0% (51.4%)
   * - ``are_slice``
     - B0
     - detailed placement
     - -14.7
     - -150
     - not analysed
     - not routed
     - not run
     - 54.2% / 52.4% (54.9%)
   * - ``are_sequencer``
     - A0
     - detailed placement
     - -491.1
     - -66,225
     - not analysed
     - not routed
     - not run
     - 56.1% / 57.6% (60.7%)
   * - ``are_sequencer``
     - B0
     - detailed placement
     - -545.1
     - -66,796
     - not analysed
     - not routed
     - not run
     - 59.0% / 60.5% (63.7%)
   * - ``are_top``
     - A0
     - detailed placement
     - -458.4 (own registers), -1,880 (into the sequencer's view)
     - -119,327
     - not analysed
     - not routed
     - not run
     - 79.1% of the core, partitions included
   * - ``are_top``
     - B0
     - detailed placement
     - -439.8 (own registers), -1,944 (into the sequencer's view)
     - -115,387
     - not analysed
     - not routed
     - not run
     - 82.1% of the core, partitions included

``make place-slice`` (floorplan, grid and placement of the slice, without
synthesis) took 308 s on 8 threads.

Worst paths
===========

In the slice the worst path is inside the FP32 adder, from stage 5 to stage 6
(``g_pipe[0].g_lane[0].u_add.s5_subtract_reg`` to ``s6_truncated[26]_reg``),
31 cells deep::

  g_pipe[0].g_lane[0].u_add.s6_truncated[26]_reg/D (DFFHQNx1_ASAP7_75t_R) 1004.66 1039.84  -35.18 (VIOLATED)
  g_pipe[0].g_lane[3].u_add.s6_round_reg/D (DFFHQNx1_ASAP7_75t_R) 1004.19 1036.87  -32.68 (VIOLATED)

In the sequencer the worst paths run from the header pins through the flag
lookup to the end-to-end credit registers and to the accept response. About
1.36 ns of the 1.50 ns arrival is logic after the 135 ps input delay, so
placement cannot close them::

  owe_add_q[9]_reg/D (DFFHQNx1_ASAP7_75t_R) 1004.78 1495.92 -491.14 (VIOLATED)
  rx0_credit (output)                   949.67 1432.78 -483.11 (VIOLATED)
  partner_use_q[5]_reg/D (DFFHQNx1_ASAP7_75t_R) 1004.46 1486.96 -482.50 (VIOLATED)

At the top the worst path that ends at the top's own registers is the
accept-or-hold path, from the link 1 header register through the sequencer's
timing view (1,301 ps) to the response register::

  link0_rx_credit_reg/D (DFFHQNx1_ASAP7_75t_R) 1005.50 1463.91 -458.41 (VIOLATED)
  link1_rx_credit_reg/D (DFFHQNx1_ASAP7_75t_R) 1004.98 1451.82 -446.84 (VIOLATED)

The paths into the sequencer's pins read -1.88 ns because its timing view,
written at placement with ideal clocks, gives its clock pin a tree delay of
-1,440 ps. Those figures rest on that view and are not a measure of the
top's wires. Flat timing of the placed levels was not run.

Sequencer fence
===============

The first sequencer placement, without a fence, spread the flag table over
the whole row, and the floorplan check failed::

  FAIL flag_table_span: 95% of 1792 flag cells within 209.8 um of the header pins (farthest 221.9), at most 70

The flag flops and the logic they drive up to the next registers (8,086
cells, 1,124 um2) were then fenced at the west end. Legalization first failed
on 87 repair buffers that landed inside the exclusive fence
(``[ERROR DPL-0036] Detailed placement failed.``), so such buffers now join
the fence's group before legalization. With the fence::

  PASS flag_table_span: 95% of 1792 flag cells within 64.9 um of the header pins (farthest 76.3), at most 70

The first run was on an older sequencer netlist (34,076 cells, WNS -920 ps),
so the two timing figures do not compare the fence alone.

Floorplan check
===============

``scripts/check_floorplan.tcl`` passes on every placed level except the
sequencer in B0, where the utilization with scan flops as placed is over its
ceiling::

  FAIL utilization: 59.0% at the floorplan with scan flops (55.8% without), 60.5% as placed (63.7% with scan flops), at most 62.0% with scan flops at the start and as placed

Placement repair added 4.6 points to the sequencer (1.0 in the slice), driven
by its failing paths. B0's sequencer is already planned at 59%, and its row
cannot grow further while A0's channel stays at 12 um or less, so the
sequencer's timing has to close before B0 can meet 62%.

The check was shown to fail on a damaged copy of the placed slice
(``build/pnr/mangled_slice.odb``: one register file turned to MY so that its
pins face its neighbour, and two lane pins swapped)::

  FAIL macros: _24745_ inside the keep-out of g_bank\[0\].u_high.u_macro; ...
  FAIL macro_orientation: g_bank\[0\].u_high.u_macro has no hold-buffer keep-out on its east side
  FAIL pins_link0_lanes: tx0_lanes[5] out of order; rx0_lanes[6] out of order
  6 passed, 3 failed, 1 skipped

The scan chain check is skipped at every level, because no netlist has scan
flops yet.

Placement gates
===============

The placement stage stops on a constraint that matches nothing, on
check_setup findings, on illegal placement (check_placement) and on an open
supply. Each was seen to fire:

- a copy of the slice SDC with one port misspelled:
  ``[WARNING STA-0366] port 'park_entries' not found.`` and
  ``Error: place.tcl, 3 1 constraints in build/pnr/bad_slice.sdc match nothing``;
- the top's constraints as they stand: ``Warning: There are 2 input ports
  missing set_input_delay.`` (``core_rst_n``, ``reg_rst_n``) and
  ``Warning: There are 13 unconstrained endpoints.`` (``scan_out[0]`` to
  ``scan_out[10]`` and the first stage of both reset synchronizers);
- a placed slice with one cell's VDD pin disconnected and no rule to connect
  it: ``Error: bad_supply.tcl, 10 1 supply pins are not connected``.

The top was therefore placed with ``CONSTRAINT_GAPS=report``, which lets the
run go on and prints ``constraint check NOT PASSED``. Its placement is a
study until those constraints are complete. The slice and the sequencer
pass the gate as they are.

``signoff run signoff/are_slice.toml --early build/are_slice/a0/place.odb``
gave SIGNOFF PARTIAL with lock, placement (taps), exceptions, constrained and
sdc passed.

First clock tree of the slice
=============================

``flow/are_slice/clock.tcl`` was run once on the placed slice in A0, as a
first try of that stage: clock wires estimated on M5, the tree built by
TritonCTS with BUFx4 to BUFx12, the constraints read again with the tree
built, then setup and hold repair at the slow corner and legalization. At
the slow corner with placement parasitics::

  wns max 0.00
  tns max 0.00
  worst slack min 5.1
  343.8 setup skew

Setup repair resized 238 instances (220 to another threshold voltage) and
found 388 endpoints with hold misses, which the hold repair closed at the slow
corner. The fast corner was not loaded, the register files' clock pins were
left on the tree builder's macro tree, and the skew of 344 ps (541 ps source
latency at ``g_pipe[0].egress_last_reg`` against 214 ps at the egress clock
gate) was not worked on. The stage is therefore a first version, not a
result.

Not run
=======

Clock tree synthesis of the sequencer and the top, routing, hold at the fast
corner, the drop analysis and flat timing were not run.
``flow/<level>/eco.tcl`` has not been run, and the sequencer's and top's
``clock.tcl`` have not been run. The top's power grid was checked for
connectivity only.
