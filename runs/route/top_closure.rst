Top of A0: routing against the partitions' abstracts, port skew, hold, ports and drop
=====================================================================================

The fifth pass left the top of A0 with 4 M6 spacing markers at the
partitions' west pins, 6 of 2,189 port registers 53.9 ps from the mean
clock arrival at SS (limit 53.3 ps), hold misses of -33.7 ps in shift at SS
and -14.9 ps at FF, 335 pins over Liberty's slew, eleven unbuffered
``scan_out`` ports and sign-off's drop of 7.63% on the pending ``tool:`` row
(``runs/route/fifth_pass.rst``). The runs below change the top's flow for
those items. The partitions were being closed in parallel, so the slice and
the sequencer of the same netlist were placed in the same tree and the top
was built on their placed views (``VIEW_STAGE=place``, the way B0's top is
built). Every timing figure below therefore rests on placed partitions with
ideal clocks and estimated wires, not on their routed views, and none is a
sign-off figure. All runs used 3 threads.

Routing against the abstracts as they stand
-------------------------------------------

The top read each partition's abstract without its M6 obstruction, blocked
M6 over the partition with obstructions of its own, and gave the masters the
abstract's obstruction back after the detailed route. The detailed router
therefore never saw the obstruction that sign-off checks against, and the
4 markers lay between its wires and that obstruction. The view writer
(``flow/lib/view.tcl``) now cuts the pin access into the abstract itself: the
M6 obstruction is opened in front of every M6 signal pin on the west edge,
two M6 pitches round each pin, as the top's own obstructions were. The top
reads the abstracts as they stand, and the engineering-change script that
took the obstruction back (``eco/are_top/30_abstracts.tcl``) is removed.

FastRoute takes a block's obstruction on one layer as blocking the layer
above as well, which is why the top had stripped the LEF. The same global
route of the top's global placement (5 congestion iterations) shows it:

.. list-table:: Global route resources of the top with the partitions' M6 obstruction
   :header-rows: 1

   * - partitions seen by FastRoute as
     - M6 resources
     - M7 resources
     - M3 overflow
   * - blocks with the stripped LEF and the top's own M6 obstructions (old flow)
     - 566,089
     - 1,343,285
     - 0
   * - blocks with the abstract's M6 obstruction
     - 558,236
     - 484,409
     - 20,777
   * - cells (``setType CORE``) with the abstract's M6 obstruction
     - 564,111
     - 1,343,285
     - 0

Typed as cells, the partitions still block M6 and leave M7 free. The flow
types the blocks that a level names in ``global_route_cells`` as cells only
while the global router and the repairs that reroute incrementally run
(``with_blocks_as_cells``, ``flow/lib/backend.tcl``); legalization, the
detailed router and every saved database see them as blocks. The global
router of this OpenROAD build also offers ``-use_cugr``, which crashed in
``grt::GRNet::GRNet`` on the same database.

The detailed route of the first global route on the new abstracts (flow
without the hold repair and grid change below) counted::

    [INFO DRT-0199]   Number of violations = 5438.   (iteration 0)
    ...
    [INFO DRT-0199]   Number of violations = 7.      (iterations 7 to 10)

All 7 markers touch a partition: five Metal Spacing on M2 and M3 at the
slices' west edge (x = 21.587 to 23.67 um) and one spacing marker with a
short on M6 at slice 0 (x = 21.60 to 21.86 um, y = 246.59 um), where the
top-level net ``net10139`` runs through the opened window of the pin
``cmd1_line[2]`` along the obstruction's edge. The fifth pass's router
reached 0 against the same geometry (its own obstructions), so the markers
are the router's convergence at the edges rather than the obstruction's
shape; the final route below is the decisive run.

The final flow (hold repair at the global route and the new grid below)
routed in 59 min 41 s::

    [INFO DRT-0199]   Number of violations = 5172.   (iteration 0)
    ...
    [INFO DRT-0199]   Number of violations = 5.      (iterations 9 and 10)

.. list-table:: Router markers of the top of A0 by iteration
   :header-rows: 1

   * - run
     - markers after iterations 0 to 10
     - left
   * - fifth pass, the top's own obstructions, taken back afterwards
     - 4,012, 902, 717, 17, 5, 5, 0
     - 0 (4 in sign-off's count)
   * - abstracts as they stand, first global route
     - 5,438, 943, 767, 51, 41, 37, 37, 7, 7, 7, 7
     - 7
   * - abstracts as they stand, final flow
     - 5,172, 892, 847, 154, 100, 17, 17, 6, 6, 5, 5
     - 5

The 5 markers again all touch a partition. Two are Metal Spacing on M2 at
the west edge of slices 0 and 1 (x = 21.587 to 21.600 um). Three lie in the
opened M6 column (x = 21.600 to 21.856 um): ``net8396``, a net of the top
that is no partition pin's, runs through the window at y = 28.224 um in
slice 3 along the obstruction's edge (one spacing marker and one short), and
``cmd0_owed``, an M4 pin of slice 2 at y = 121.216 um, is reached from
above, so that its M6 shape overlaps slice 2's M6 obstruction by 0.011 um (a
short). The router treats a window as free space, so nets other than the
pin's pass through it, and it reaches some M4 pins over M6 at the edge.
Closing each window to the pin's own track beyond the pin's end, and
keeping M6 clear above the M4 pins' ends, are the next attempts; neither
has run.
Sign-off's routing check on this layout (``signoff run signoff/are_top.toml
--only routing``, own folder) counts the same 5 and finds no open and no
short in its trace::

    OPEN  routing      5 of 8 items passed, 241 s
            fail rules/Metal_Spacing/M2: 2 ... inst:u_slice0 and net10164 at 21.593 222.705 um, inst:u_slice1 and tx0_lanes[257] at 21.593 154.521 um
            fail rules/Metal_Spacing/M6: 1 ... inst:u_slice3 and net8396 at 21.830 28.240 um
            fail rules/Short/M6: 2 ... cmd0_owed and inst:u_slice2 at 21.605 121.232 um, inst:u_slice3 and net8396 at 21.702 28.224 um

For that run the placed views stood in for the routed ones at the paths that
the configuration names (links in the build folder, removed afterwards).
The take-back's 4 M6 markers between the wires and the restored obstruction
are gone, and the markers left are ones that the detailed router sees
itself.

Port registers
--------------

With the partitions' clock pins off the tree, the top's tree balances its
own registers, and every leaf whose registers arrive early got BUFx4 cells
up to the 80th percentile of the arrivals. The late tail then stayed where
the tree builder left it. The target is now raised to 40 ps under the latest
register where that is later (``flow/are_top/clock.tcl``). Port registers
are those reached from a port or reaching one through combinational cells
(2,430 of the 2,431 top ``core_clk`` registers, 113 on ``reg_clk``), and the
figure is the largest distance of a register's mean of early and late
latency from the mean of all of the top's registers at one corner, with the
global route's parasitics (one corner loaded a session).

.. list-table:: Port registers at the global route (limit 53.3 ps)
   :header-rows: 1

   * - run
     - leaf delay buffers
     - SS
     - TT
     - FF
   * - fifth pass, sign-off on the routed top
     - not counted
     - 53.9 ps, 6 over
     - within
     - within
   * - 80th percentile target, placed views
     - 157
     - 56.4 ps, 1 over
     - 45.2 ps
     - 38.5 ps
   * - 40 ps under the latest register, placed views
     - 333
     - 32.0 ps
     - 31.9 ps
     - 29.7 ps

The worst register is ``link1_tx_flit[337]_reg`` in both runs, late. The
``reg_clk`` port registers stay within 4.3 ps.

Placed views
------------

The first clock stage on the placed views added 33 BUFx4 cells at the root
of the top's tree (``clock: top registers at 468.3 ps, the latest
partition's registers at 1544.0 ps``). A placed view keeps the whole clock
net on its clock pin (461.3 fF in the slice, 1,282.5 fF in the sequencer),
which the top's BUFx8 branch buffers drove with over a nanosecond of delay.
The view writer now gives a placed view's clock pin the load of a BUFx12
input (1.12 fF), the tree's root buffer, and the top's clock stage takes a
placed partition's insertion delay as zero, since the view's arcs count from
an ideal clock at its pin. The partitions then needed 3 to 6 buffers each to
meet the top's mean of 468.3 ps.

Hold, ports and slew
--------------------

The global route stage now repairs hold in the functional mode on the
route's wires where a level sets ``groute_hold`` (the top only), before the
repaired placement is routed again. The top's scan paths, repaired in the
shift stage on the placement's estimate, read -14.0 ps at FF on the first
global route (``rx1_flit[196]_reg`` to ``link1_tx_flit[214]_reg/SI``). The
placement stage buffers every output port that a partition drives
(``scan_out[0]`` to ``scan_out[10]``, the ends of the partitions' chains)::

    place: 11 output ports buffered: {scan_out[0]} {scan_out[10]} {scan_out[1]} ...

A slew and load margin of 15% in the global route's ``repair_design`` was
tried against the 65 pins over Liberty's 320 ps at SS. It stopped twice::

    [ERROR GRT-0183] Net net15615: heap underflow during 3D maze routing.

``net15615`` joins a new repair buffer ``wire15615`` at (29.9, 248.7) um,
inside slice 0, to ``_5508_`` in the west strip; the incremental route of a
pin inside the partition has no way out. The margin was dropped.

.. list-table:: Top of A0 at the global route after the tree and its repair, placed views
   :header-rows: 1

   * - run
     - overflow
     - setup SS
     - hold func (SS, FF)
     - hold shift (SS, FF)
     - pins over 320 ps (SS)
     - hold buffers (clock, shift, groute)
   * - first (80th percentile, no hold repair at the global route)
     - 0
     - -15.5 ps
     - -14.0 ps at FF
     - +12.0, +6.1 ps
     - 65
     - 1,958, 1,379, 0
   * - final flow
     - 0
     - -12.1 ps
     - +23.5, -0.3 ps (stage log: -3.6 ps)
     - -14.2, +10.6 ps
     - 49
     - 2,119, 713, 182

The shift miss at SS is the raw reset ``reg_rst_n`` into
``u_reg_reset_sync.stage1_n_reg/D``, which the shift stage repaired on the
placement's estimate; the scan paths of the fifth pass's miss now pass.
The setup path is the header into the sequencer's placed view
(``u_sequencer/rx0_hdr[5]``), within 2% of the period. The hold and shift
figures come from a separate session on the saved ``groute.odb`` (global
route of 5 congestion iterations, both corners loaded), the stage's own log
reads the functional hold. After the detailed route, the final stage's own
extraction reads -10.2 ps of setup at SS (``u_sequencer`` to
``link0_rx_credit_reg``, one endpoint) and +3.2 ps of hold in the
functional mode, both corners loaded; the shift mode was not timed there.

Drop
----

Sign-off's analysis draws each partition's current at one node in the middle
of each of its M6 power pins. Two grid changes were made in
``flow/are_top/pdn.tcl``. The M8 straps stood 0.144 um below the pins'
middle, because pdngen's offset places a strap's centre line and the script
subtracted the half width as well, so the straps overlapped the pins of the
sequencer and slices 1 and 3 by 0.096 um instead of 0.24 um. Within 3 um of
each partition pin's middle the single-cut stacks every 2.3 um are replaced
by three-cut stacks on every free M7 track pair (3,264 of the 14,323 stacks
of A0, 3,184 of 12,683 in B0)::

    via stacks M6 to M8: 14323, 3264 of them three-cut arrays at the partitions' pin middles

Sign-off's drop check could not be run on this tree: it needs the power of
each partition's own sign-off run and the top's workload on its final
netlist, and neither exists for placed partitions. ``make check-ir`` needs
the same runs. The grid was judged instead with OpenROAD's own analysis
(``analyze_power_grid`` with its bump model at 40 um and 16 um pads, 30 mW
drawn by each partition and none by the top's cells, TT), which also
takes a partition's current at one node (``u_slice0`` at x = 116.916 um).
That node's drop:

.. list-table:: Drop at the partitions' nodes, OpenROAD analysis (estimate)
   :header-rows: 1

   * - grid
     - VDD, slices
     - VSS, slices
   * - fifth pass's grid
     - 15.9 mV
     - 15.9 mV
   * - M8 strap on the pins' middle, three-cut arrays within 3 um
     - 5.0 mV
     - 5.3 mV
   * - the same, arrays within 8 um
     - 4.9 mV
     -

Scaled by the same ratio, sign-off's 7.63% and 6.38% would become about 2.4%
and 2.1%, at the top's limit of 2.4%. Wider arrays gain nothing, so what is
left lies in the M8 and M9 path to the bumps. The pending row stays until
sign-off's own check has run on a routed top with the partitions' runs.

B0
--

The slice, the sequencer and the top of B0 were placed with the changed
flow, and ``scripts/check_floorplan.tcl`` passes at every level of A0 and
B0 (10, 8 and 9 checks for A0; 10, 8 and 10 for B0, with the pin
comparison against A0). B0's top places with 11 output buffers and the new
grid, and reads -51.4 ps of setup at placement on its placed views.

Markers at the partitions' west edge
------------------------------------

Each of the 5 markers of the final flow's detailed route was read against
the slice's placed abstract (slices at x = 21.600 um) and the routes in
``final.def``:

.. list-table:: Router markers of the final flow against the abstract
   :header-rows: 1

   * - marker
     - net and shape
     - against the abstract
   * - M2 spacing, slice 0, y = 222.705 um
     - ``net10164``, a VIA23 on the M3 track at x = 21.573 um
     - the via's M2 end reaches x = 21.587 um, 0.013 um from the M2
       obstruction, which covers the slice from its edge (0.018 um needed)
   * - M2 spacing, slice 1, y = 154.521 um
     - ``tx0_lanes[257]``, the same via on the same track
     - the same
   * - M6 short, slice 2, y = 121.232 um
     - ``cmd0_owed``, a VIA67 on the M7 track at x = 21.584 um, where the
       net climbs from M5 to M7 on its way to slice 1
     - the via's M6 end reaches x = 21.611 um, 0.011 um into the
       obstruction, at a height with no pin window
   * - M6 short and spacing, slice 3, y = 28.224 um
     - ``net8396`` (``scan_in[10]``'s port buffer to ``scan_in[1]`` of slice
       3, pin at y = 24.656 um), dropped from M7 by a VIA67 at x = 21.776 um
       into the window of ``cmd0_egress`` and run west on the window's
       lowest track
     - the wire's lower edge lies on the window's edge (the short), and the
       via's M6 end stands 0.053 um from the obstruction east of the
       column (0.072 um needed)

Four of the five are vias on the last track before a partition's edge,
whose enclosure reaches across the edge where the abstract's obstruction is
plain. The M6 short at slice 2 is not the router reaching the M4 pin
``cmd0_owed`` from above, as read before: that pin lies at y = 93.996 um,
27 um south of the marker. Narrowing the windows to the pin's own track
would have stopped only the fifth marker, and keeping M6 clear over the M4
pin ends none, so the abstract was left as it is and the view writer was not
changed. The router counts all five as its own markers, and its last two
iterations (the ninth and tenth, the last that the route stage allows)
ended with the same five.

The fix tried was an engineering change on the routed database: a script
in ``eco/are_top/`` read the route stage's marker report, and the ECO stage
(``flow/are_top/eco.tcl``, extended to take nets named by a script) removed
the detailed wires of the four nets and routed them again with every other
net in place::

    eco: 5 router markers, nets to route again: net8396 {tx0_lanes\[257\]} net10164 cmd0_owed
    eco: 4 nets of changed cells, 4 detailed wires removed, 0 cells removed

The detailed router stopped both times, 8 minutes into its first iteration
with 8 markers counted::

    [ERROR DRT-1231] Pin link0_tx_flit\[511\]_reg/SE does not have access point
    Error: eco.tcl, 153 DRT-1231

The first run closed the incremental global route, and the detailed router
read 149,459 guides (the route stage read 157,897). The second left it
open, so that the router read the 119,120 guides saved with the routed
database, and stopped at the same pin. That pin is on no rerouted net
(``link0_tx_flit[511]_reg`` at x = 6.858 um, y = 166.050 um, on
``net12030`` of the scan enable's tree). The pin access summary is the
same in both sessions as in the route stage (0 pins without access), so the
error comes from the detailed router's incremental run on this database.
The same router on the routed database with no wire removed passed 40% of
its first iteration with 0 markers and no error before it was stopped, so
the stop comes with the removed wires, though the pin lies 6 um or more
from each of the four nets. The ECO stage therefore cannot reroute the top
as it stands. The script and the stage's extension
were taken out again, since a script in ``eco/are_top/`` that stops would
stop the final stage too. A new detailed route of the top takes about an
hour, which did not fit, so the 5 markers stand, and sign-off's routing
check was not run again on the unchanged layout.

Shift-mode hold of the raw register reset
-----------------------------------------

``reg_rst_n`` enters ``u_reg_reset_sync.stage1_n_reg/D`` through its port
buffer. In ``func`` the raw resets are bounded by a maximum delay and false
for hold, so the global route stage's hold repair, which runs in ``func``
alone, never sees the path. In ``shift`` the reset is an ordinary input
against the shift clock, with its input delay counted from the
``core_clk`` register at the mean arrival, and only the shift stage repairs
it, on the placement's estimate, on which the global route's database
still reads +38.5 ps at SS. The global
route moves both ends: at SS the reference register's clock arrives
40.6 ps earlier (514.2 to 473.6 ps) and the synchronizer's ``reg_clk`` pin
11.2 ps later (488.0 to 499.2 ps), so the path reads -14.2 ps (the same
``groute.odb`` timed once on the placement's estimate and once on a global
route of 5 congestion iterations, both corners loaded). The hold check is
the shift constraints' own, so it stays, and the repair that was missing
was added: where a level sets ``groute_shift_hold`` (the top), the global
route stage now repairs hold in the shift mode as well, on the route's wires, in a session
of its own after the functional repair (``flow/lib/groute.tcl``)::

    hold at groute.shift.before:
    worst slack min 0.8
    [INFO RSZ-0046] Found 1 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1 hold buffers.
    hold at groute.shift:
    worst slack min 10.8

The whole stage took 7.5 minutes. The ``before`` figure differs from the
-14.2 ps because that session's global route had 15 congestion iterations
on the repaired placement.

.. list-table:: Top of A0 at the global route, placed partitions' views
   :header-rows: 1

   * - groute stage
     - setup SS (stage log)
     - hold func (stage log)
     - shift SS, ``stage1_n_reg/D``
     - shift SS, worst
     - shift FF, worst
     - overflow
   * - before (final flow above)
     - -12.1 ps
     - -3.6 ps
     - -14.2 ps
     - -14.2 ps
     - +10.6 ps
     - 0
   * - with the shift repair
     - -20.1 ps
     - +5.8 ps
     - +26.7 ps
     - +19.7 ps (``rx1_valid_reg/D``)
     - +10.7 ps
     - 0

The shift columns come from the same separate session as before (5
congestion iterations, both corners loaded). The setup path is again
``rx0_flit[5]_reg`` into the sequencer's placed view, 8 ps worse after the
repaired placement's new global route. The route, final and sign-off
stages have not run on this global route: the routed database in the build
folder is still the final flow's, from the global route before the shift
repair.

Open
----

- 5 router markers at the partitions' west edge, in sign-off's count too.
  Four are vias on the last track before a partition whose enclosure
  reaches across its edge, and one is a wire dropped from M7 into another
  pin's M6 window. Rerouting their nets on the routed database stops in the
  detailed router (DRT-1231 on an untouched pin).
- The shift-mode hold repair at the global route has not been followed by a
  detailed route, so the hold of the routed top in shift is unmeasured.
- Setup on the routed partitions' views, and the top's sign-off beyond its
  routing check, have not been run on this flow.
- 49 pins over Liberty's slew at SS at the global route, for which no
  routed engineering change is written.
- Sign-off's drop check and ``make check-ir`` on a routed top with the
  partitions' own runs.

Top on the routed slice
-----------------------

The slice's closure trial t7e left a routed database
(``build/are_slice/a0/final.odb`` of that trial, sign-off +7.5 ps of setup).
Its abstract and its SS, TT and FF views were written from it into this
build with ``flow/lib/view.tcl``, one corner a session, and the top was
built again from the floorplan on the routed slice and the placed
sequencer. A level now reads each partition's views from the stage that
``SLICE_VIEW_STAGE`` or ``SEQUENCER_VIEW_STAGE`` names, both defaulting to
``VIEW_STAGE`` (``view_stage`` in ``flow/lib/common.tcl``); this top ran
with ``SLICE_VIEW_STAGE=final SEQUENCER_VIEW_STAGE=place``. All runs used 3
threads, or 2 beside a B0 run at 1.

.. list-table:: Clock tree paths of the routed slice's views
   :header-rows: 1

   * - corner
     - shortest
     - longest
   * - SS
     - 326.3 ps
     - 417.0 ps
   * - TT
     - 245.4 ps
     - 310.2 ps
   * - FF
     - 194.6 ps
     - 247.3 ps

Partition clocks after the leaves
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With a routed slice's insertion delay the top's tree needed 8 BUFx4 cells at
its root to meet the partitions (``clock: top registers at 469.8 ps, the
latest partition's registers at 763.1 ps``), and the partitions were then
aligned to that mean (756.1 to 769.0 ps at SS). The leaf delays that follow
took the top's own registers from 761.0 to 914.1 ps to 840.6 to 914.1 ps,
so the partitions stood about 117 ps before the top's registers, which a
path from the top into a partition loses in setup and the path back in
hold. The clock stage read -161.5 ps of setup on ``u_slice3/scan_in[0]``.
The partitions and ``reg_clk`` are now aligned once the leaves have set the
mean (``flow/are_top/clock.tcl``)::

    clock: u_sequencer registers at 797.1 ps after 13 buffers
    clock: u_slice0 registers at 802.2 ps after 2 buffers
    clock: u_slice1 registers at 829.5 ps after 5 buffers
    clock: u_slice2 registers at 827.7 ps after 3 buffers
    clock: u_slice3 registers at 825.0 ps after 2 buffers
    clock: 21 buffers at the root of reg_clk, which now arrives 9.4 ps before core_clk

and the clock stage read -99.9 ps on the same endpoint.

Scan ports to the partitions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

That endpoint is the end of the top's wire from ``scan_in[9]`` on the north
edge to the first chain of slice 3, 330 um south. It ran over the
partitions, where the repair can place no buffer, and after the global
route's repair it still read::

    1   54.0   20.1   27.8 1446.5 v port_buffer_scan_in_9_8030/Y (BUFx16f_ASAP7_75t_SL)
             779.2  258.5 1704.9 v u_slice3/scan_in[0] (are_slice)
    -118.2   slack (VIOLATED)

The slice's view gives its input pins no slew limit, so neither the repair
nor the electrical figures saw the 779 ps. The placement stage now puts a
BUFx12f every 100 um down the west strip on every port net that reaches a
partition pin (28 in A0 and in B0, ``flow/are_top/place.tcl``), and leaves
them to the repair like any other buffer. BUFx4 repeaters kept from the
setup repair made B0 worse (scan_out[10] at -206.6 ps after placement:
three BUFx4 stages of about 100 ps each), and BUFx4 repeaters left to it
lost two of three on B0's ``scan_out[10]`` (-110.6 ps). With BUFx12f the
placement reads 0.0 ps in A0 and -37.5 ps in B0 (was -51.4 ps).

Partition edges
~~~~~~~~~~~~~~~

Four of the five markers of the last route were vias on the last tracks
before a partition whose enclosure crossed into the obstruction's spacing.
The detailed route now starts with every M3, M5 and M7 track blocked whose
via would put its M2, M4 or M6 enclosure within the spacing of a
partition's west edge (0.092 um on M3, 0.095 um on M5, 0.099 um on M7; two
tracks on each layer, 30 obstructions of one wire's width,
``block_edge_tracks`` in ``flow/lib/backend.tcl``)::

    route: 30 tracks at the hardened blocks' west edges blocked

The fifth marker was a foreign net in an M6 pin window. Windows of the
pin's track and 0.072 um either side (the spacing to a wide shape) keep
other nets out, but the global route of the repaired placement then
overflowed by 252, all in 58 gcells at x = 21.09 to 22.80 um, the
partitions' west edges, so the windows stay two pitches wide. The
edge-track obstructions were first put in at the floorplan; that run's
first global route overflowed by 424, and the same database without them
by 427, so the obstructions were not its cause, but they concern only
where vias land and now go in before the detailed route alone. The
floorplan was not run again after that change, so the global route in the
table below still carries the 30 obstructions from the floorplan (its
route of the repaired placement ended at 0 overflow with them), and the
route stage put the same 30 in once more. The router
may run 20 iterations at the top (it ended iterations 9 and 10 of the last
route with the same five markers).

Global route
~~~~~~~~~~~~

After the tree's repair the routed slices need far more hold buffers at the
top: 605 in the global route's functional repair (182 on the placed views)
and 51 after the fresh route. Slew and load are now repaired once more on
the fresh route of the repaired placement, with 10% of margin, and its
changed nets routed incrementally (``repair_after_reroute`` and
``reroute_design_margin``, ``flow/lib/groute.tcl``), which took the pins over
Liberty's 320 ps at SS from 49 to 5 (worst 327.6 ps at ``_5098_/Y``, an
INVx2 on ``rx1_flit`` to the sequencer). The first global route of this
placement overflowed (520 at 15 congestion iterations, against 0 on the
placed views); the routes of the repaired placement ended at 0.

.. list-table:: Top of A0 at the global route after the tree and its repair
   :header-rows: 1

   * - run
     - views
     - overflow
     - setup SS
     - hold func (stage log)
     - hold shift SS
     - pins over 320 ps (SS)
   * - with the shift repair (above)
     - placed
     - 0
     - -20.1 ps
     - +5.8 ps
     - +19.7 ps
     - 49
   * - routed slice, before the scan repeaters
     - routed slice, placed sequencer
     - 0
     - -118.2 ps (``u_slice3/scan_in[0]``)
     - +9.0 ps
     - +10.3 ps (stage log)
     - 3
   * - routed slice, scan repeaters
     - routed slice, placed sequencer
     - 0
     - -64.9 ps (``u_sequencer/rx0_hdr[5]``)
     - -3.2 ps (``rx0_flit[476]_reg/D``)
     - +10.4 ps (stage log)
     - 5

The saved ``groute.odb``, routed globally again in a session of its own for
each mode (60 congestion iterations, 0 overflow, both corners loaded,
``build/are_top/a0/measure_groute_*.log``), reads:

.. list-table:: Saved global route of the top, timed in a separate session
   :header-rows: 1

   * - mode
     - setup SS
     - hold SS
     - hold FF
     - pins over 320 ps (SS)
   * - func
     - -45.7 ps (``u_sequencer/rx0_hdr[5]``)
     - +23.0 ps (``link1_tx_flit[313]_reg/D``)
     - +6.6 ps (``rx0_flit[501]_reg/D``)
     - 22
   * - shift
     - met
     - +23.1 ps (``link1_tx_flit[38]_reg/D``)
     - +10.1 ps (``u_sequencer/scan_in[0]``)
     - 56 (worst 505.7 ps at ``_4542_/Y``)

Hold is met in both modes there, but the fresh route puts more pins over
Liberty's slew than the stage's own route, in shift most of all, so the
slew repair on the global route does not yet carry over to another route
of the same placement.

Every setup miss left is a header bit into the sequencer's placed view,
whose registers now stand at 797 ps against the top's 840 to 914 ps. The
functional hold miss of -3.2 ps (43.8 ps in all) appeared after the last
incremental route, behind the repair's own figure of +10.1 ps.

Detailed route
~~~~~~~~~~~~~~

The detailed route of this global route (3 threads) counted 5,455 markers
after its first iteration, which took 28 minutes, and was killed at the
start of the second (SIGKILL, most likely for memory: the machine had 6 to
10 GB free beside other runs, and the router held 13.5 GB, against a peak of
19.6 GB in the last route)::

    [INFO DRT-0199]   Number of violations = 5455.
    [INFO DRT-0195] Start 1st optimization iteration.
        Completing 20% with 5455 violations.
    Killed

It was started again on the same global route, counted the same 5,455
markers after the first iteration and was killed again 40% into the second
(4,451 markers there, 13.7 GB). A third start at 6 threads counted the
same 5,455 after its first iteration and was stopped 20 minutes in to free
memory for the slice's sign-off, the bench and the sequencer's route beside
it (14.8 GB held). No routed database of the top on the routed
slice exists, so the router's and sign-off's marker counts, the routed
timing in both modes, the port registers and the drop on this layout were
not measured. Whether the edge-track obstructions and the 20 iterations
clear the markers is unknown, and the ECO stage's handling of the markers'
nets and of DRT-1231 (``eco_reroute_nets`` and the retry in
``flow/are_top/eco.tcl``) has not run.

The placement of this run named its repeaters with a stray bracket
(``repeater_scan_in_10_8021_1]8043``); the script was corrected and the 28
names in ``groute.odb`` were changed to the corrected form by a one-off
odb edit before the second route.

B0
~~

B0's top was placed again with the changed flow, the corrected repeater
names included (its partitions' placed views written again with the view
writer of this flow). Its placement reads
-37.5 ps of setup on ``scan_out[10]`` (was -51.4 ps), and
``scripts/check_floorplan.tcl`` passes at every level of B0 (8, 10 and 10
checks for the sequencer, the slice and the top, with the pin comparison
against A0). A0's placed top passes its 9.

Open
~~~~

- The detailed route of the top on the routed slice, and with it every
  routed figure of this flow: the router's and sign-off's markers, setup and
  hold in both modes at SS and FF, port registers, the pins over Liberty's
  slew and the drop. Two attempts were killed for memory in the router's
  second iteration.
- Setup at the global route: -64.9 ps, all on header bits into the
  sequencer's placed view, whose registers now stand 43 to 117 ps before the
  top's; the sequencer's routed view has not come.
- Functional hold of -3.2 ps in the stage's log at the global route, left
  by the last incremental route after the repair's +10.1 ps (+6.6 ps at FF
  on a fresh route of the same database).
- 5 pins over 320 ps at SS at the global route (worst 327.6 ps), 22 in func
  and 56 in shift on a fresh global route of the same database, and no slew
  limit on the partitions' input pins in their views.

Sign-off's drop check again
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The pending row ``are_top:ir`` is a ``tool:`` row, and the new version of the
sign-off command (1.6d) asks for such rows to be tried again. With no routed
top on this flow, its drop check ran on the last session's routed top
(``final.odb`` of the final flow above), with the routed slice's abstract,
the slice's own run of trial t7e as its power report, and the placed
sequencer's abstract and views at the paths that the configuration names
(links and a copy in the build folder, removed afterwards)::

    signoff run signoff/are_top.toml -D revision=a0 --only ir -j 1 --out build/signoff/are_top-a0-ir-s3
    OPEN  ir           0 of 1 items passed, 325 s
            error run: macro are_sequencer: there is no file build/are_sequencer/a0/are_sequencer.gds

It ran the workload's power on the final netlist and stopped on the
sequencer's missing layout, so it read no drop, and the row stands until
the sequencer is routed. ``make check-ir`` needs the same runs and was not
run.

On the routed partitions
------------------------

The top was built from its floorplan on the routed slice's views (closure
run t7e) and the routed sequencer's views (run11 of *Sequencer: estimates
scaled to the extraction*), with the flow of this session's commit, at 4
threads, through its detailed route (markers in *Top of A0: markers at the
partitions' west pins*). Its clock stage put 813 delay buffers ahead of the
early leaves and 24 at the root of ``reg_clk`` (``reg_clk arrives 739.9 ps
before core_clk`` before them, -14.5 ps after), and its hold repairs
inserted 2,453 buffers at the clock stage, 595 in the shift stage and 125
at the global route.

.. list-table:: global route, A0 top on routed partitions
   :header-rows: 1

   * - figure
     - value
   * - overflow
     - 0
   * - setup at SS, core_clk
     - -140.9 ps, ``err_clear[4]_reg`` (reg_clk) to ``err_status[0]_reg``
       (core_clk), through 20 hold buffers of about 30 ps each
   * - hold, func (after repair)
     - -16.4 ps; at FF the sequencer's header inputs miss by 0.2 to 2.2 ps
   * - hold, shift (after repair)
     - +10.5 ps

The worst setup path is a hold repair's cost: the crossing from the
register port's clock into the core clock carries a chain of hold buffers
that the repairs put in against the skew between the two trees, and the
setup repair cannot take them out. Where that skew comes from (the root
buffers of ``reg_clk`` set against the mean of the core clock's leaves, or
the shift mode's clocks) was not traced; it is the next item of the top's
closure, before its routed change stage, its final stage and sign-off,
none of which ran.

Rebuilt on the sequencer's run13
--------------------------------

The top was built again from its floorplan on the routed slice of run e0
(*Slice closure*, "The change stage in sessions of its own") and the
routed sequencer of run13 (*Sequencer: estimates scaled to the
extraction*), each with its views written one corner a session, with the
flow of this record at 8 threads. The slice's final database then gained
two routed changes (e3 and e4), which change no pin or outline; the top was
not built again on them.

Clock stage
~~~~~~~~~~~

::

    clock: top registers at 472.1 ps, the latest partition's registers at 752.2 ps
    clock: 8 buffers at the root of the top's core_clk tree, whose registers now arrive at 767.9 ps
    clock: 2431 top core_clk registers from 759.4 to 886.8 ps, 285 of them over 53 ps from the mean
    clock: 219 delay buffers ahead of early leaves
    clock: 2431 top core_clk registers from 815.7 to 886.8 ps, 0 of them over 53 ps from the mean
    clock: reg_clk arrives 652.2 ps before core_clk
    clock: 21 buffers at the root of reg_clk, which now arrives -7.9 ps before core_clk

The leaves took 219 delay buffers where the build on run11's sequencer took
813, and the hold repair 2,264 buffers on 1,403 endpoints (2,453 before).
The register port's crossing from ``err_clear`` into ``err_status``, which
carried 20 hold buffers and read -140.9 ps before, reads no miss at any
stage of this build (the worst ``reg_clk`` endpoint is ``err_clear[4]``'s
scan input at +84.0 ps at the global route). What made the chain before was
not traced on the earlier database, which no longer exists.

Global route
~~~~~~~~~~~~

The repair of the first global route stopped::

    [ERROR GRT-0183] Net net14272: heap underflow during 3D maze routing.

``net14272`` was a new net of the resizer, from a BUFx12f (``wire14272``)
that it had placed at (33.5, 92.5) um, over the sequencer, on the straight
line from ``link1_tx_flit[236]_reg`` in the channel to the inverter beside
its port in the west strip. The partition's obstructions leave a pin there
no route. A second global route in the same session after the error
stopped with ``GRT-0171`` (invalid index), and lifting the resizer's wire
length limit did not keep the buffer away. The stage now legalizes its
cells after a ``GRT-0183`` and repeats the route and repair in a new session
(``flow/lib/groute.tcl``), which ended at 0 overflow.

.. list-table:: Top of A0 on run13's sequencer
   :header-rows: 1

   * - stage
     - setup at SS
     - hold
   * - clock
     - -9.4 ps (``u_slice3/scan_in[0]``)
     - repaired, 2,264 buffers
   * - global route before repair
     - -17.9 ps (``u_slice3/scan_in[0]``)
     - 
   * - global route (repaired, rerouted)
     - -6.65 ps
     - +6.7 ps func, shift repaired in its session
   * - detailed route
     - 33.5 minutes, 17.5 GB peak, 5 markers
     - 
   * - final stage
     - -25.1 ps (``scan_out[9]``), -15.8 ps (``rx1_flit[525]_reg/SI``),
       -4.1 ps (``u_slice3/scan_in[0]``), -3.8 ps (``scan_out[10]``),
       -0.8 ps (``link0_rx_credit_reg/D``)
     - +0.6 ps

Utilization is 68.6% of the top's area with the partitions counted.

Markers
~~~~~~~

The horizontal tracks within a via's reach of each partition's south and
north edges are now blocked before the detailed route, like the vertical
tracks at the west edges (``block_edge_tracks`` in
``flow/lib/backend.tcl``). The four M3 markers at the south edges and the
M3 short are gone. The router ended its 20 iterations with 5 markers, all
on M6 in the partitions' pin windows at the west edge:

.. list-table::
   :header-rows: 1

   * - kind
     - nets or instances
     - place (um)
   * - short
     - ``rx1_flit[11]`` and ``net14552``
     - x 21.445 to 21.728, y 291.6
   * - short
     - ``u_sequencer`` and ``net14552``
     - x 21.856 to 21.931, y 291.6 and 300.9
   * - short
     - ``u_slice0`` and ``net7508``
     - x 21.856 to 21.931, y 217.1
   * - spacing
     - ``cmd0_egress`` and ``u_slice3``
     - x 21.803 to 21.856, y 28.4

Other nets reach the windows along a pin's own track, which the strips
leave open for the pin, and end where the abstract's obstruction starts
(x 21.856 um). The top has no routed change stage yet, so the final stage's
setup misses on the scan ports and the link credit stay.

Sign-off
~~~~~~~~

``signoff run signoff/are_top.toml -D revision=a0 -j 6`` on this database
(``build/signoff/are_top-a0``, run by hand with the partitions' own reports
copied beside it) said SIGNOFF FAIL with 21 checks passing:

- passed: size, structure, design, placement, equiv, crossings,
  parasitics, corners, grid, exceptions, bench, constrained, coverage, sdc,
  rtl, macros, mutants, power and ir, whose drop reads 1.20% (8.4 mV)
  against 2.4% in sign-off's own analysis with the partitions' currents,
  so the three-cut M6 to M8 arrays at the partitions' pins mend what the
  ``tool:`` row described, and the row is removed; clocks passes as well
  (port registers 43.9 ps from the mean at SS, clock slew 44.1 ps at TT),
  and its pending row is removed.
- slack: setup -27.0 ps on ``scan_out[9]`` from ``u_slice3/scan_out[0]``,
  -13.9 ps on ``rx1_flit[525]_reg/SI`` from ``scan_in[11]``, hold -1.3 ps
  in shift at FF on ``rx0_flit[8]_reg/D``; electrical: 120 pins over slew
  in func and 189 in shift.
- routing and lvs: the five markers above and the short of ``net14552``
  with ``rx1_flit[11]``.
- drc: 769 markers of M4.W.3 at the slices' own M4 to M5 power vias
  (``via4_5_216_96_2_1_250_58``, enclosures of 0.216 x 0.096 um at
  0.576 um above a slice's south edge), which the slice's own deck run
  does not flag. The cause in the merged layout was not found.
- gatesim: every run stopped at the first edge on the sequencer's own
  assertion (``are_seq_tags.sv``, the lookup copies against the tags),
  which checked the random state of a gate-level start before the reset had
  reached the sequencer through the top's synchronizer. The bench now turns
  the design's assertions on four cycles after the start, with the reset
  held, and ``--only gatesim,bench`` then passed 24 and 16 items
  (``build/signoff/top-gs``).
- rebuilt: the run made outside make had no ``power_sources.toml`` (make's
  bumps stage); levels and record stay open.

Rebuilt on a new machine on the slice's run e5
----------------------------------------------

The top of A0 was built again by ``make gds-top bumps`` on the views of
the slice's run e5 and the sequencer's repeated run13, both signed off in
this build folder (SIGNOFF PASS and OPEN on the outline goal). The stages
up to the global route read:

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS
   * - global placement
     - -65.2 ps
   * - placement
     - +28.4 ps
   * - clock tree
     - -75.1 ps
   * - global route, before repair
     - -84.4 ps
   * - global route of the repaired placement, before its repair
     - -5.75 ps

The global route stage stopped twice on GRT-0183 (heap underflow during 3D
maze routing). The first, on ``net14314`` in the repair phase, was taken
by the stage's retry as in the run before. The second came in the session
that routes the repaired placement again, after the repair on that route
and its legalization:

.. code-block:: text

   [ERROR GRT-0183] Net net15054: heap underflow during 3D maze routing.
   Error: groute.tcl, 142 GRT-0183

``net15054`` is a net of that second repair. Two changes were tried on
that session alone, each started from the same repaired placement: the
mirroring and the end of the incremental route run with the partitions
typed as cells inside a retry that starts the phase again from a full
route after GRT-0183, and then the legalization inside that retry as
well. Both stopped on the same net, outside the retry
(``Error: groute.tcl, 158 GRT-0183`` and ``160``, the line that closes the
reroute repair's block), so the error comes earlier in that block, most
likely from the global routes that the repair itself updates while it
sizes and buffers with the partitions typed as blocks for those updates.
Neither change was kept. The next step is a retry around the whole
reroute repair, as the repair phase has, and the top's detailed route,
change stage and sign-off then follow; none of them ran in this build.

The retry around the whole reroute repair
-----------------------------------------

The reroute session now catches GRT-0183 around its whole repair (the
incremental route's start, ``repair_design``, setup and hold repair),
legalizes and mirrors the cells, saves them as the repaired placement and
starts the session again from a full route of it, at most three times.
Run by hand on the same repaired placement (``GROUTE_PHASE=route``,
8 threads), the first attempt stopped on the same net and was taken:

.. code-block:: text

   [ERROR GRT-0183] Net net15054: heap underflow during 3D maze routing.
   groute: reroute repair attempt 1 stopped (GRT-0183); its cells are legalized and routed again from a full route

The DPL summary of all 15,076 cells just before the error confirms that
the error comes from the resizer's own route update inside
``repair_design``, which legalizes before it routes the changed nets.
``net15054`` is a net that this repair creates; it is absent from the
repaired placement that the session reads. The second attempt ran to the
end:

.. list-table::
   :header-rows: 1

   * - point
     - setup at SS
     - hold
   * - full route of the repaired placement, attempt 2
     - -4.96 ps (13 endpoints)
     -
   * - after its repair (226 buffers for 188 slew pins, 1 buffer and 3 sizes for setup, 14 hold buffers)
     - +8.05 ps (``u_sequencer/rx1_hdr[12]``)
     - +9.9 ps

Utilization 68.7%, SLVT 1.0% of 15,316 cells. The partitions' global
route stages, which did not meet the error, are unchanged by the retry and
were not run again.

Detailed route and the first run of the routed change stage
-----------------------------------------------------------

From that global route the top went through ``make gds-top`` (8 threads):
the detailed route, the routed change stage (``flow/are_top/eco.tcl`` with
``eco/are_top/``), fill and stream. The detailed router took its 20
iterations and ended with 12 markers, all on M6 where top nets meet the
partitions' pin windows at their west edges (x 21.80 to 21.93 um):

.. code-block:: text

   markers after iterations 0 to 20
   5916 1204 1116 222 187 100 98 98 21 21 21 15 15 12 12 12 12 12 12 12 12

The first run of the change stage stopped twice and showed two faults of
the stage, each fixed before the next run:

- The repair's view read -110.6 ps of hold at SS at ``rx0_flit[458]_reg/D``
  against +9.8 ps before it, and the hold repair changed nothing
  (RSZ-0064). A diagnostic session on the routed database showed the
  slew repair sizing ``hold12477`` on ``link0_rx_flit[458]`` from HB4xp67
  (210 ps at SS) to BUFx2 (59 ps), and the path's hold at SS going from
  +123.5 ps to -38.4 ps on the routed wires. The stage also counted a
  register's clock leaf net among the changed nets whenever its data net
  changed, so that 307 nets, the tree's leaves among them, were timed on the
  placement's estimate. The hold delay cells (2,367) are now kept at their
  size through the slew repair, and a cell that keeps its place and
  footprint gives up only the nets that its pins changed to.
- The marker script stopped on ``can't set "channel": variable is array``
  (the plan's array of channel widths); its report handle has a name of its
  own now.

The second run read, in the repair's views:

.. list-table::
   :header-rows: 1

   * - point
     - setup at SS
     - hold
   * - routed database, before the changes
     - met (+2.8 ps at ``u_slice3/scan_in[0]``)
     - +9.8 ps
   * - after slew (71 buffers, 16 sizes), setup and hold repair
     - +2.8 ps on the kept wires, 153 nets estimated
     - -19.8 ps at FF on the kept wires (``rx0_flit[458]_reg/D``), met in the resizer's own view, so its four passes changed nothing
   * - final stage, extracted
     - +4.99 ps
     - +6.6 ps

The 12 nets at the route stage's markers and the 177 nets of changed cells
were routed again (1785, 118, 77, 39, 33, 33, ... markers, ending at 11).
The 11 markers stand where the 12 stood: 6 spacing and 5 shorts on M6 at
the pin windows of the slices and the sequencer, each naming a top net and
a partition or two top nets (``cmd1_delay[0]`` with ``cmd1_line[7]``). So
routing those nets again from scratch does not clear them, and their cause
is in the windows themselves. Utilization 68.7%, SLVT 1.1% of 15,401
cells.

Sign-off of the top on the slice's run e5
-----------------------------------------

``make signoff-top SIGNOFF_JOBS=4`` (``build/signoff/are_top-a0``). The
first start failed its rebuilt check at once: the committed bump sources
lacked the die's ninth row of bumps (y 332 to 348 um) that
``flow/are_top/bumps.tcl`` writes for this die. The file was regenerated,
committed, and the run started again. Its verdicts:

.. code-block:: text

   FAIL  slack        30 of 31 items passed
           fail pending/*: nothing fails under the pending row are_top:slack: remove the row
   OPEN  electrical   11 of 13 items passed
           fail slew/func/SS: 38 pins over; worst _5089_/Y 0.3634 ns (at most 0.32)
           fail slew/shift/SS: 104 pins over; worst _5310_/Y 0.4142 ns (at most 0.32)
   FAIL  clocks       11 of 13 items passed
           fail port_skew/func/SS/core_clk: 0.074006 ns (at most 0.053334), link1_tx_flit[385]_reg/CLK at 0.9216, mean 0.8476; 57 of 2189 port registers over
           fail port_skew/func/TT/core_clk: 0.057253 ns (at most 0.053334), link1_tx_flit[477]_reg/CLK at 0.6668, mean 0.6096; 18 of 2189 port registers over
   OPEN  routing      4 of 7 items passed
           fail rules/Metal_Spacing/M6: 6 ...
           fail rules/Short/M6: 5 ...
           fail shorts: 1 shorts: cmd1_delay[0] to cmd1_line[7] on M6 at 21.491 57.936 um
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 5.1809 % (at most 2.4), 36.3 mV at u_slice1 (116.916, 176.004)
           fail drop/VSS: 2.7259 % (at most 2.4), 19.1 mV at u_slice3 (116.91, 45.054)
   OPEN  lvs          6 of 7 items passed
           fail shorts: 1 shorts: cmd1_delay[0] to cmd1_line[7]

Every other check that had finished when this record was written passed:
lock, rebuilt, size, structure, design, equiv, crossings, parasitics,
corners, placement, bench (16 runs), grid, power, rtl, exceptions,
constrained, sdc, macros, coverage, gatesim and mutants (2 of 2, survivors
2 and 25 as argued in ``runs/bench/mutants.rst``). Setup and hold meet in
both modes at every corner for the first time at the top, and the pending
row on slack was taken out as the command asks.

The port-register skew is the clock stage's own result: its balance left
``2431 top core_clk registers from 833.6 to 957.5 ps, 57 of them over 53 ps
from the mean`` (``clock.log``), where the build on slice e0 had 43.9 ps at
sign-off. The drop is far above the 1.199% of that build; both worst nodes
lie inside slices, away from the bump columns at x 19, 27, 59, 67, 99,
107, 139, 147, 179 and 187 um, and the cause was not analysed.

The deck ran last (6,710 s) on 159 of the die's 792 windows and found the
769 M4.W.3 markers of the slice's e5 vias, as in the build before. The
verdict:

.. code-block:: text

   OPEN  drc          3 of 4 items passed, 6710 s
           fail rule/M4.W.3: 769 of 'M4 vertical width may not be an even integer multiple of its minimum width'
   SIGNOFF FAIL are_top-a0 (not signed off): 22 passed; failed: ir, slack, clocks; open: routing, drc, lvs, electrical, levels, record

The slack failure is only the pending row that the command asked to remove;
it was removed after this run.
