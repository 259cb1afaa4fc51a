Clock trees and global route, first full pass (A0)
==================================================

The partitions of A0 were taken from placement through the clock tree, the
shift-mode hold repair and global route with the flow of commit a87596f.
Every figure is at SS (setup) or FF (hold) with 5% OCV and 32 ps of setup
uncertainty, from the stage logs under ``build/<level>/a0/``.

Register file clocks
--------------------

The register files are taken off the tree before it is built and put back
after it. The first version put each clock pin on the leaf net of the
nearest flop, and the slice's path report showed a register file clocked by
``g_pipe[1].g_lane[0].u_add.stage6_clk``, a gated clock: the nearest flop was
behind a clock gate, which would have changed the function. Leaves are now
taken only from nets that reach ``core_clk`` over buffers alone. The second
version loaded such a leaf with both pins of two register files::

    11  116.3  254.0   86.5 1471.3 ^ clkbuf_leaf_24_core_clk_regs/Y (BUFx8_ASAP7_75t_R)
               306.1  107.9 1579.2 ^ u_early_low.u_macro/wclk (fakeregfile_64x64)
                            -183.7   slack (VIOLATED)

Each register file now has a BUFx4 of its own beside its clock pins, driven
from the net that feeds the leaf buffer.

.. list-table:: Slice after the tree and repair
   :header-rows: 1

   * - register file clock
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - hold buffers
   * - leaf net of a flop behind a clock gate (wrong)
     - -33.6
     - -341
     - +6.9
     - 2,834
   * - ungated leaf net, shared
     - -183.7
     - -7,027
     - +7.5
     - 4,335
   * - own buffer on the leaf's input net
     - -1.0
     - -1.3
     - +6.5
     - 3,325

Most hold buffers stand on the register files' inputs, whose Liberty asks
for 50 ps of hold, and on the input ports, whose minimum delay of 0 counts
from the mean clock arrival.

Sequencer fences and utilization
--------------------------------

The sequencer's tree first stopped in legalization (``DPL-0036``, 464 cells,
then one ``clkbuf_1_1__f_u_flags.g_row[8].row_clk``): its exclusive fences
were full at 72% density and could not take the tree's buffers. The fences
are now released at the clock stage. Setup repair then stopped at the
sequencer's ceiling of 62% (``RSZ-0025``) and hold repair, which ran under
the same ceiling, failed with ``RSZ-0050`` and a hold miss of -99.5 ps on a
scan input (``u_flags.g_row[37].row_q[3]_reg/SI``) between two flag rows
behind different clock gates. Hold repair no longer has a ceiling.

.. list-table:: After the clock and shift stages
   :header-rows: 1

   * - level
     - placed WNS (ps)
     - clock WNS / TNS (ps)
     - hold, func (ps)
     - hold, shift before / after (ps)
     - shift hold buffers
     - utilization
     - SLVT
   * - ``are_slice``
     - 0.0
     - -1.0 / -1.3
     - +6.5
     - -15.5 / +10.1
     - 588
     - 55.5%
     - 6.3%
   * - ``are_sequencer``
     - -133.9
     - -28.2 / -384
     - +10.1
     - +2.9 / +8.8
     - 32
     - 62.3%
     - 19.7%

The sequencer's placed miss is the drain-candidate pick again
(``candidate_load_link[1]_reg/D``, ``candidate_line[9]_reg/D``). It was
-53.2 ps at the placement of the trial netlist with the earlier chain order.

Global route
------------

The first global routes ran for over 45 minutes. The router gave up the
non-default rule of the tree's root nets one net at a time, each after a
full round of congestion iterations::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_g_pipe\[1\].stage3_clk
    [INFO GRT-0102] Start extra iteration 1/15

The sequencer went through 21 such rounds. The rules are now taken off
before global routing, which then took 5 minutes in the slice. Repair on the
global route's parasitics was tried next. In the router's incremental mode
it stopped with ``[ERROR GRT-0228] Horizontal edge usage exceeds the maximum
allowed. (149, 69) usage=65535 limit=3300``, and as a plain repair followed
by a fresh global route its hold step alone ran for over 20 minutes. It is
left out of this pass, and the routed databases are judged as they stand.

.. list-table:: Global route (15 congestion iterations, every layer derated by 25%)
   :header-rows: 1

   * - level
     - overflow
     - usage
     - WNS / TNS (ps)
     - hold / TNS (ps)
   * - ``are_slice``
     - 2,060
     - 50.9%
     - -293.2 / -109,751
     - -125.8 / -14,575
   * - ``are_sequencer``
     - 326,417
     - 111.0%
     - -198.1 / -39,834
     - +0.3 / 0

The slice's overflow lies in the middle of the partition (x = 80 to 110 um),
around the pair of 64x64 register files, whose read data fans out to both
pipes in both directions. Its timing on the global route's parasitics is far
from the placement estimate: with the wires of the global route, outputs of
single-strength cells reach slews of 230 to 280 ps (``enable_reg/QN``,
233 ps into 14.6 fF), and the tree's skew moved, since it was built on M5
estimates and is routed on M4 to M6. The repair that this calls for is the
next step on the routed database.

The sequencer needs more routing than its core holds. Every one of its
signal pins is on its west edge, it is 190 um wide and 34 um tall, and its
demand on M2 to M6 is 111% of the derated tracks (81% of the raw tracks).
The starting utilization of 56% is a target of the specification, so the
remedy lies in the plan rather than the utilization: a sequencer row with
its logic nearer its pins, or a flag table that needs less wiring. Until
then its detailed route is stopped after three iterations and keeps its
markers.

The top was routed globally once on the trial netlist's placement, before
the partitions were routed, to see the lane buses. At the stock derating
(25% on every layer) it overflowed by 79,266, and by 56,995 with M2 to M6
derated by 5% and M7 not at all. The horizontal overflow lies in the south
band below slice 3 (2.7 um), which must carry slice 3's 256 link 1 lane
wires, and at the mouths of the channels next to the west strip; the
vertical overflow lies in the west strip and over the rows. Each channel
between two slices carries the lane wires of both (512), and the strip
carries every bus from the link headers down to its channel. The plan's
estimate of about 256 east-west lane wires a channel counted one slice
edge, so the floorplan needs bands of channel height at the north and
south edges and fewer lane wires through the strip. In this pass the top
of A0, placed on the partitions' views after their trees and through its
own clock and shift stages, was routed globally with 10 congestion
iterations: the overflow is 47,069 (35,043 of it on M3, in the west strip),
and on the global route's parasitics setup reads -890.1 ps and hold
-444.1 ps. The top was not routed in detail in this pass.

Top clock tree
--------------

The top of A0 is built on views of the partitions written after their
trees and hold repair (the ``shift`` stage), with propagated clocks and
placement estimates, so that it can be built while the partitions route.
Its placement missed by 256.1 ps on ``scan_out[9]``, driven straight by the
last chain flop of slice 3 (64.7 fF, 1,017 ps of slew at the slice's pin);
its own registers had +34.4 ps. The scan ports now get a buffer at the pin
when the chains are stitched (commit 558afc0), which this pass's databases
do not have yet.

The first tree left ``reg_clk`` 614 ps ahead of ``core_clk``, whose tree the
tree builder balances to the partitions' insertion delay, and hold repair
stopped at its buffer count (``RSZ-0060``) with -550.1 ps on
``u_core_regs.strobe_seen_reg/D``. Since ``reg_clk`` is divided from
``core_clk`` outside the block and timed with it in phase, the clock stage
now delays ``reg_clk`` at its root until the mean arrivals agree::

    clock: reg_clk arrives 614.0 ps before core_clk
    clock: 20 buffers at the root of reg_clk, which now arrives -14.9 ps before core_clk

Hold repair then again stopped at its buffer count, after 2,542 buffers,
with -99.3 ps (TNS -81,294 ps) left on the link input registers
(``rx1_flit[412]_reg/D`` from ``link1_rx_flit[412]``). The input delays count
from the register nearest the mean arrival, and the tree spreads the top's
own registers widely (core_clk source latency 883.9 ps at
``u_core_reset_sync.stage2_n_reg``), so the port registers are far outside
the 53 ps that the specification allows. Setup is -347.0 ps on the raw reset
into its synchronizer (``u_core_reset_sync.stage1_n_reg/D``, bounded to one
cycle from the pin). The port registers need a tree of their own, balanced
against the mean, before the top can close.

Not done in this pass: repair after global route, an engineering change on
the routed databases, and antenna repair (the kit has no antenna rules).
