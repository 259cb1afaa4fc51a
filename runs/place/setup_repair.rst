Setup repair at placement
=========================

The third placement pass adds setup repair to the placement stage of every
level. Global placement and scan stitching now end in their own stage
(``global.odb``), and the ``place`` stage starts from it: ``repair_design``,
legalization, ``repair_timing -setup`` with a margin of 20 ps and the level's
utilization ceiling, and legalization of what repair added (see the floorplan
document, Placement). Timing is at SS with the level's ``func`` SDC (5%
derates early and late, 32 ps of setup uncertainty), ideal clocks and
placement parasitics, with full scan. Repair may use RVT, LVT and SLVT cells,
and each stage counts its SLVT cells against the specification's 32%.

The sequencer RTL changed twice during the pass (the drain candidate now
reads registered tags only), so the sequencer was synthesized and placed
three times. The figures of the last netlist (28,649 cells) stand in the run
table, and the two runs before it are kept here because they decided the
settings.

First run: only the worst endpoint repaired
-------------------------------------------

The first run passed ``-repair_tns 0``. On the slice that was enough
(-306.6 ps after legalization to +7.7 ps). On the sequencer (30,648 cells,
the netlist before the RTL change) repair stopped at the drain candidate
paths and left the rest untouched::

  final |  1 | 7008 | 423 | 6 | 282 | +2.1% | -160.585 | -50017.2 | -17298.7 | 507 | candidate_line\[8\]_reg/D
  utilization: 61.0% (3966 of 6499 um2)
  slvt: 4883 of 32203 cells (15.2%), at most 32%

The accept-or-hold path inside the sequencer (``rx1_hdr[7]`` to ``rx0_hold``)
was still -88.5 ps against its budget of 815 ps, and its last gate, an
``OAI21x1`` driving 20.3 fF of wire and pin at a slew of 160 ps, had not been
looked at. The flow now repairs every violating endpoint (the default
``-repair_tns 100``). A scratch test on that database also showed how the
ceiling behaves: ``repair_design`` ignores ``-max_utilization``, and
``repair_timing`` keeps its changes and then stops with
``[ERROR RSZ-0025] max utilization reached``. The flow therefore catches
RSZ-0025 alone, prints that repair stopped at the ceiling, and legalizes,
and the floorplan check judges the utilization.

Plan and fence
--------------

The RTL change shrank the sequencer from 30,864 to 27,945 and then 28,649
cells. With the plan of the second pass, A0's channel above the sequencer
became 12.15 um, over the specification's 12 um, and the floorplan stopped::

  Error: floorplan.tcl, 1 plan: a0 channel above the sequencer is 12.15

B0's sequencer is now planned at 57% instead of 59%, the lowest figure that
keeps the row pitch at 45.9 um and so the die at 305.1 um, which leaves five
points under the ceiling of 62% for repair. A0 stays at 56% (55.9%). The plan
also grows an A0 row by whole rows where its channel would exceed 12 um,
which the present netlists do not need.

The single fence let the placer put the flag rows of B0 up to 86 um from the
header pins (``flag_table_span`` 74.7 um against 70 um in the second pass).
The flag table (``u_flags``, 916 cells) now has its own fence against the
header pins, and the rest of the accept-or-hold cone a second fence east of
it. At 65% density both runs on the intermediate netlist (27,945 cells)
missed on the drain candidate paths, which start at the decision registers
inside the cone fence, run through the candidate pick east of it, and end at
``candidate_*`` registers inside it again. A0's fences, 68.8 um wide in all,
were 7 um wider than B0's:

.. list-table:: Sequencer, intermediate netlist, fences at 65%
   :header-rows: 1

   * - revision
     - fences (um)
     - WNS (ps)
     - TNS (ps)
     - utilization
     - SLVT
     - worst endpoint
   * - A0
     - 15.01 + 53.30
     - -98.8
     - -8,486
     - 58.8%
     - 13.6%
     - ``candidate_line[3]_reg``
   * - B0
     - 13.45 + 47.84
     - -38.5
     - -1,130
     - 57.7%
     - 14.0%
     - ``candidate_line[3]_reg``

The fences were then drawn at 72% density, which makes A0's as narrow as B0's
were. In global placement the cone fence then reads as nearly full, because
the placer pads every cell by two sites::

  [WARNING GPL-0302] Target density 0.6800 is too low for the available free area.
  [INFO GPL-1016] Region 'accept_hold' placement finished at iteration 402
  [INFO GPL-1004] Minimum Feasible Density        0.9400 (cell_area / free_area)

Legalization, which has no padding, placed both revisions without a fault.

Results
-------

Every level was then placed in A0 and B0 from the last netlists, the
partitions' views were written, the top was placed by them, and
``make flat-timing`` read the placed top and sequencer. The floorplan check
passed on every level in both revisions (slice 10 of 10, sequencer 8 of 8,
top 9 of 9 in A0 and 10 of 10 in B0). The flag rows now lie close to the
header pins::

  PASS flag_table_span: 95% of 916 flag cells within 35.3 um of the header pins (farthest 41.1), at most 70
  PASS utilization: 57.0% at the floorplan with scan flops (57.0% without), 59.2% as placed (59.2% with scan flops), at most 62.0% with scan flops at the start and as placed

That is B0. A0 reads 35.6 um, and the sequencer there starts at 56.2% and
ends at 59.0%. The slice's repair reached its margin in both revisions::

  final |  2 | 1979 | 227 |  2 | 152 | +0.5% |  20.071 | -1388.0 |  0.0 |  0 | g_pipe\[1\].g_lane\[3\].u_add.s6_truncated\[5\]_reg/D
  slvt: 1676 of 27657 cells (6.1%), at most 32%

.. list-table:: Placed timing at SS, before repair (second pass) and after
   :header-rows: 1

   * - level
     - revision
     - WNS before (ps)
     - WNS after (ps)
     - TNS after (ps)
     - utilization
     - SLVT
   * - slice
     - A0
     - -300.5
     - +20.6
     - 0
     - 51.0%
     - 6.1%
   * - slice
     - B0
     - -258.4
     - +21.8
     - 0
     - 54.9%
     - 4.3%
   * - sequencer
     - A0
     - -727.9
     - -53.2
     - -1,199
     - 59.0%
     - 15.2%
   * - sequencer
     - B0
     - -758.2
     - -86.2
     - -2,286
     - 59.2%
     - 13.0%
   * - top, own registers
     - A0
     - -644.5
     - +25.0
     - 
     - 79.1% of the core
     - 0.1%
   * - top, own registers
     - B0
     - -703.3
     - -6.8
     - 
     - 82.4% of the core
     - 0.2%
   * - flat accept-or-hold
     - A0
     - -616.9
     - +26.5
     - 
     - 
     - 
   * - flat accept-or-hold
     - B0
     - -584.4
     - +49.2
     - 
     - 
     - 

Over the whole engine (four slices, the sequencer and the top's own cells)
7.5% of the cells are SLVT in A0 and 5.8% in B0. Inside the sequencer the
accept-or-hold path from the header pins to the response pins now meets its
budget of 815 ps (+28.8 ps in A0, +16.3 ps in B0). The flat path runs from
``rx1_flit[7]_reg`` through 25 cells in A0 (28 in B0) to the credit
register::

  flat worst setup slack: -37.8 ps at u_sequencer/rx0_valid
  link1_rx_credit_reg/D (SDFHx1_ASAP7_75t_R)  993.2  966.7   26.5 (MET)

Every boundary pin of the sequencer is within 38.3 ps of the period in both
revisions. The worst of them lead from the top's header registers into the
sequencer's own registers (``owe_add_q``, ``egress_use_q``, ``st_idle``).

What remains
------------

The slice, the flat accept-or-hold path and the top's own registers are
within 53 ps of the period in both revisions. Three items are not:

* Sequencer B0, -86.2 ps. The drain candidate paths start at the tags'
  round and drain registers (``u_tags.round_q[0][*]``, ``u_tags.drain_link``,
  ``op_drain_q``) and end at ``candidate_line``, ``candidate_round``,
  ``candidate_load_link`` and ``candidate_entry``, through 25 to 27 cells:
  the round compare that splits the entries by link, the window mask, a
  first-one search over 64 entries and a 64-way one-hot select. Repair
  reached -81.3 ps before the last legalization. The same paths were
  -29.7 ps in A0 and -38.5 ps in B0 on the intermediate netlist, so the
  placement alone moves them by about 50 ps, and they are the worst or next
  to worst endpoints in every run of the last two netlists. Registering the
  one-hot pick and selecting the line, round and link from it in the next
  cycle would take about half the depth off, and that is an RTL change.
* Sequencer A0, -53.2 ps, at the limit. The path runs from
  ``g_egress[0].reserve_delay[1]_reg`` through 27 cells to
  ``owe_add_q[4]_reg``. Repair reached -28.6 ps, and the last legalization
  left its final ``AOI21x1`` driving 15.8 fF at a slew of 172 ps. A repair
  pass after that legalization would recover it; it was not run.
* The top's scan ports in the ``func`` mode: ``scan_in[1]`` to the chain
  input of ``u_slice3`` (-90.5 ps in A0) and the chain output to
  ``scan_out[10]`` (-77.3 ps in B0). The north-edge ports and the southern
  slice are about 300 um apart, and the ``func`` SDC gives these ports half
  a core cycle. The top's own registers meet timing.

Not run
-------

Clock trees, hold, the fast corner, routing, the drop analysis and
shift-mode timing were not run in this pass. ``make ci`` was not run as a
whole. The slice's four stages, which its physical part runs, took 533 s
in A0 with a second placement running beside them (8 threads each), and
443 s alone with the settings of the first run. The sequencer runs on the
intermediate netlist and the first run were not kept in the run table, since
their netlists are gone.

In the first runs make took ``global.odb`` for an intermediate file and
deleted it. The stage now has targets of its own (``make global-slice`` and
so on), which keep it. The tops were made with ``make -o`` on the
sequencer's missing ``global.odb``, so that the placed sequencer above was
used and not placed again.
