Placer buffering and the sequencer fence
========================================

The first run of the sequencer on the restructured RTL, with the flow of the
first pass, ended at 71.0% utilization against 55.9% planned at the
floorplan, and 1.66 ns short of the period::

  [INFO GPL-0107] Timing-driven: repair_design delta area: 764.940 um^2 (+32.97%)
  [INFO GPL-0110] Timing-driven: new target density: 0.88666505
  [INFO GPL-0110] Timing-driven: new target density: 0.9953199
  [INFO GPL-1014] Final placement area: 5741.13 (+15.73%)
  utilization: 71.0% (4616 of 6499 um2)
  wns max -1657.97

Timing-driven global placement keeps the changes of its own repair once the
overflow falls below ``-keep_resize_below_overflow``, which defaults to 1, so
every change was kept. It took out 2,587 of the synthesized buffers, put in
8,731 of its own (10,724 repair buffers in the placed sequencer, 1,002 um2)
and raised its target density to 0.99. The worst path ran from the flag
write register ``u_flags.write0_line[5]_reg`` through the drain candidate
logic to ``candidate_entry[10]_reg``, 36 cells with slews up to 305 ps.

Two changes followed. ``place_level`` in ``flow/lib/common.tcl`` now passes
``-keep_resize_below_overflow 0``, so the placer's repair only guides its
net weights and ``repair_design`` after placement buffers for slew, load and
fanout. The sequencer fence, which held the flag table and every cell it
drives up to the next registers (16,499 cells, 81.3 um wide), now holds the
flag table and the fan-in cone of the accept-or-hold outputs (10,525 cells,
69.3 um in A0). The drain candidate logic is then placed east of the fence,
next to the registers that it feeds.

The same sequencer netlist was then placed with both changes, and both
partitions again after ABC's delay target was removed from synthesis (see
the record of the second synthesis). All figures are A0 at SS with ideal
clocks.

.. list-table::
   :header-rows: 1

   * - level
     - netlist (worst slack at synthesis)
     - placer buffering kept
     - fence
     - utilization placed
     - WNS (ps)
     - TNS (ps)
   * - sequencer
     - ABC target 1066 ps (-171.0)
     - yes
     - flag fan-out
     - 71.0%
     - -1,658.0
     - -297,467
   * - sequencer
     - ABC target 1066 ps (-171.0)
     - no
     - accept-or-hold cone
     - 57.5%
     - -1,174.2
     - -258,883
   * - sequencer
     - least delay (-12.7)
     - no
     - accept-or-hold cone
     - 57.4%
     - -727.9
     - -126,752
   * - slice
     - adder under rework, ABC target 1066 ps
     - yes
     -
     - 53.0%
     - -199.1
     - -75,430
   * - slice
     - ABC target 1066 ps (-167.5)
     - no
     -
     - 50.6%
     - -527.8
     - -225,854
   * - slice
     - least delay (+71.4)
     -
     -
     - 50.7%
     - -300.5
     - -74,440

The first slice row comes from a netlist of an adder that was being changed
in the tree at the time, so it does not compare with the others. The two
changes to the sequencer were made together, so their shares are not
separated. Without the placer's buffering no stage repairs setup timing
before the clock tree, and the placed slack now shows the wires as they are
(see the record of the second placement for the causes).
