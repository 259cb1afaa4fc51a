Second placement of A0 and B0
=============================

Every level was placed again in A0 and then B0 from the second synthesis
(slice 27,164 cells and 6 register files, sequencer 30,864, top 6,319 of its
own), with full scan, the reset constraints of the top and the views of the
placed partitions. The run table of the placement runs gives the figures.
Timing is at SS (RVT, LVT and SLVT Liberty) with the level's ``func`` SDC
(5% derates early and late on cells and nets, 32 ps of setup uncertainty),
ideal clocks and placement parasitics. Every register is a scan flop
(``SDFHx1``, about 88 ps clock to Q and 41 ps of setup). Hold was not
analysed.

Top's placed timing
-------------------

The top's figures include its own cells and wires, and each partition
through its view, which holds the partition's paths from pins to registers
and from registers to pins as placed, counted from an ideal clock. They do
not include any clock tree, the partitions' insertion delay, or the skew
between the top's registers and the partitions' registers. In the first
pass the views held 1.4 to 2.4 ns of clock delay, which made the top's
-1.88 ns meaningless. Those entries are now taken out (see the floorplan
document, Placement), and the top's worst path is the accept-or-hold path
through the sequencer's view::

  link0_rx_credit_reg/D (SDFHx1_ASAP7_75t_R)  994.05 1638.57 -644.51 (VIOLATED)
  link0_rx_hold_reg/D (SDFHx1_ASAP7_75t_R) 1004.10 1614.75 -610.65 (VIOLATED)
  u_sequencer/rx0_hdr[2] (are_sequencer) -326.68  178.74 -505.42 (VIOLATED)

The view's arc from ``rx0_hdr`` to ``rx0_credit`` is 1,378 ps. Every path of
the register clock meets timing (worst +413 ps), and both reset bounds are met
(+498 ps and +1,032 ps).

Flat accept-or-hold path
------------------------

``scripts/flat_timing.tcl`` (``make flat-timing``) reads the placed
netlists of the top and the sequencer (``write_verilog`` at placement),
links the top with the sequencer as its hierarchy and the slices by their
views, and reads the placement estimate of each level's wires
(``estimate_parasitics -placement -spef_file``; the sequencer's with
``read_spef -path u_sequencer``). 165 drivers have no parasitics: 27 input
ports of the top and the outputs of 138 clock gates, whose nets are clock
nets and ideal here. In A0 the path from the header register
through the sequencer to the response register fails by 617 ps::

  rx0_flit[2]_reg/QN (SDFHx1_ASAP7_75t_R)              81.8   81.8
  _6283_/Y (INVx1_ASAP7_75t_R)         15.2 fF 173.8    86.5  168.3
  u_sequencer/_48487_/Y (INVx1_ASAP7_75t_R)  5.7 fF    126.5  294.8
  u_sequencer/_50578_/Y (AND3x1_ASAP7_75t_R) 11.0 fF   131.8  426.6
  u_sequencer/_50580_/Y (AO21x1_ASAP7_75t_R) 15.8 fF   154.0  580.5
  ...
  u_sequencer/_33619_/Y (NOR2x1_ASAP7_75t_R) 11.1 fF    95.6 1534.9
  _7766_/Y (AND2x2_ASAP7_75t_R)                         74.6 1609.6
  link0_rx_credit_reg/D                      required 992.7  slack -616.9

.. list-table:: The flat path against its budget (ps)
   :header-rows: 1

   * - part
     - budget
     - placed
     - over
   * - top, header register to the sequencer's pin
     - 135
     - 168
     - 33
   * - sequencer, 21 cells from pin to pin
     - 815
     - 1,367
     - 552
   * - top, sequencer's pin to the response register's setup
     - 85
     - 117
     - 32

In B0 the same path fails by 584 ps (``rx0_flit[4]_reg`` to
``link1_rx_hold_reg``): 105 ps in the top to the sequencer's pin, 1,405 ps
inside the sequencer and 119 ps back to the register's setup, so there too
the sequencer's share is about 590 ps over its budget.

The logic fits the cycle: at synthesis, with the same budgets and no wires,
this path had -12.7 ps. Most of the loss lies in the first ten cells of the
sequencer, where x1 cells drive 6 to 16 fF of wire with slews of 125 to
245 ps. The cause is placement (distance across and out of the fence, with
no setup repair before the clock tree), and a smaller part (65 ps) is the
top's share, whose return half also holds an AND gate that the budget did
not foresee. Of the sequencer's 230 boundary pins, 64 of the 70 header, valid and
response pins are worse than -53 ps (header bits 29 to 31 feed registers
only and pass), and every registered pin passes
(worst ``scan_out[2]``, +56 ps; commands +107 ps and better).

Partitions
----------

The slice misses in its adder and at its register file write data::

  g_bank[0].u_high.u_macro/wdata_in[27] (fakeregfile_128x64)  984.67 1285.14 -300.48 (VIOLATED)
  g_pipe[0].g_lane[2].u_add.b[27]_reg/D (SDFHx1_ASAP7_75t_R)  969.85 1263.65 -293.79 (VIOLATED)
  tx0_lanes[91]_reg/D (SDFHx1_ASAP7_75t_R)  971.31 1255.61 -284.30 (VIOLATED)

The path from the stage-6 result register to the register file write data
had +72.6 ps at synthesis. Placed, the scan flop drives 14.9 fF with a slew
of 240 ps (172 ps clock to QN), and a NAND2x1 drives 18.9 fF to the register
files on the south edge. The cause is placement without setup repair:
cells sized and given a threshold voltage at synthesis for short wires. A
scratch repair recovered it (see below).

The sequencer's worst paths run from the park and flag registers through the
drain candidate selection to ``candidate_line`` and ``drain_entry_q``, with
scan flops and x1 cells driving 15 to 18 fF at slews above 200 ps::

  candidate_line[3]_reg/D (SDFHx1_ASAP7_75t_R)  961.12 1689.04 -727.93 (VIOLATED)
  drain_entry_q[1]_reg/D (SDFHx1_ASAP7_75t_R)  948.73 1706.95 -758.21 (VIOLATED)   (B0)

These endpoints had -121 ps and better at synthesis, so the placement costs
the larger share here too.

Setup repair at placement was tried in scratch sessions on the placed A0
databases (not part of the flow, nothing saved). On the slice,
``repair_timing -setup -repair_tns 0 -max_utilization 56`` followed by
legalization took 61 s::

  [INFO RSZ-0051] Resized 2224 instances: 119 up, 0 up match, 0 down, 2105 VT
  [INFO RSZ-0040] Inserted 92 buffers.
  wns max -12.38
  tns max -151.43
  utilization: 50.9% (5024 of 9877 um2)

So the slice's placed miss is drive strength and threshold voltage, not
distance or logic depth: 300 ps were recovered at 0.2 points of
utilization. On the sequencer the same command took 431 s and brought the
worst slack from -727.9 to -170.4 ps (TNS -126,752 to -18,700 ps, +1.8% of
area), with the drain candidate paths still worst::

  final |  2 |  6021 |  403 |  0 |  155 |  +1.8% | -170.366 |  -90471.6 |  -18700.0 |  316 | candidate_line\[8\]_reg

Its legalization then stopped (``DPL-0036``), because the scratch script,
unlike ``place_level``, did not add the new buffers inside the fence to the
fence's group. What remains on the sequencer after repair is distance and
depth on the drain candidate paths. The flow does not repair setup timing
at placement yet.

Floorplan check
---------------

``scripts/check_floorplan.tcl`` passed on every level in A0 (slice 10 of 10,
sequencer 8 of 8, top 9 of 9) and on the slice and the top in B0 (10 of 10
each). In B0 the sequencer fails one item, although its fence is narrower
than in A0 (65.2 um against 69.3 um)::

  FAIL flag_table_span: 95% of 916 flag cells within 74.7 um of the header pins (farthest 86.3), at most 70

Its utilization passes in B0 (59.3% at the floorplan, 60.4% as placed,
ceiling 62%), and so does the slice's (54.2% and 54.7%, ceiling 56%), so the
B0 heights were not derived again. The check's other items hold in both
revisions. Its scan chain item traces each chain from
``scan_out[k]`` back over ``QN`` and ``SI`` to ``scan_in[k]``::

  PASS scan_chains: 3193 scan flops in chains 0:1596, 1:1597, 0 plain flops outside the kept list (0 kept), 0 faults
  PASS flag_table_span: 95% of 916 flag cells within 55.4 um of the header pins (farthest 86.2), at most 70

On a copy of the placed slice with one scan input opened it failed::

  FAIL scan_chains: 3193 scan flops in chains 0:1596, 1:1360, 0 plain flops outside the kept list (0 kept), 2 faults: delay6\[0\]_reg/SI open; scan_out[1] does not reach scan_in[1] (1360 flops traced)

Not run
-------

Clock trees, hold, the fast corner, routing, the drop analysis and shift-mode
timing were not run. The slice's adder RTL is being reworked, so the slice
and the top will be placed again once it lands.
