Floorplan rework and second routing pass (A0)
=============================================

The first full pass left the sequencer unroutable (global route overflow
326,417) and the top short of tracks for its lane buses (47,069). This pass
changed the floorplan, reviewed it (*Design review*, review of the changed
floorplan, F1 to F7), repaired timing on the global route's parasitics, and
took every level of A0 from the floorplan to the detailed route again. The
netlists are those of commit 254057b, whose sequencer registers the one-hot
drain pick (runs record *Trial: registered one-hot drain pick*; the placed
miss of -133.9 ps on ``candidate_load_link[1]_reg/D`` called for it). The
bench, mutants and coverage passed on it (``make ci-bench``, contended rate
0.2359).

Sequencer outline
-----------------

The sequencer's demand was almost all horizontal (M2 220%, M4 141%, M6 103%
of the derated tracks, against M3 73% and M5 29%). On the first pass's
placed database, with its fences, its nets' half-perimeters summed to 390 mm
in x and 61 mm in y. The same netlist was placed without
fences in outlines of equal area and routed globally (five congestion
iterations, 25% derating):

.. list-table::
   :header-rows: 1

   * - outline (um)
     - x / y half-perimeter (mm)
     - overflow
     - usage
   * - 190.6 x 35.4
     - 178 / 62
     - 14,370
     - 60.6%
   * - 150.0 x 45.1
     - 190 / 57
     - 6,689
     - 61.4%
   * - 135.0 x 50.2
     - 155 / 71
     - 24
     - 55.6%
   * - 120.0 x 56.2
     - 138 / 81
     - 15
     - 54.9%
   * - 95.0 x 70.2
     - 133 / 77
     - 0
     - 53.9%

The sequencer is now 113.4 x 55.9 um (twice as wide as tall) at the
north-west corner. With its two fences at 72% density it overflowed by
98,526 (85.2%) at global route; without them by 183 (62.0%), with a placed
miss of -85.3 ps (``rx0_hdr[8]`` to ``egress_use_q[2]_reg/D``) against
-23.8 ps with them. The fences were dropped for the routed run. The
sequencer then met setup within 4.8 ps and hold after its tree, and its
second global route has no overflow, but the flag table spread up to
150 um from the header pins and the routed sequencer missed by 256.1 ps on
its header inputs.

A trial then fenced the flag table alone, at 50% density (11.72 um wide),
through the global route: placed -25.1 ps, after the tree -39.2 ps, 95% of
the flag cells within 52.0 um of the header pins, global route overflow 739
and 580 after repair, and setup -113.3 ps on the second global route
against -259.1 ps without the fence, with hold +2.7 ps. The flow now takes this
fence (*Dachstein-ARE floorplan*, Sequencer placement); the
routed sequencer of this pass does not have it.

Repair on the global route
--------------------------

Timing read on the global route's parasitics was far from the placement
estimate after the tree (slice -8.1 ps, sequencer -4.8 ps). In the slice a
BUFx2 on the early buffer's write select drove 59.9 fF with 295.8 ps of
slew, and each register file's clock buffer (a BUFx4 then) drove 50.5 fF
with 200.7 ps. The ``groute`` stage now repairs slew, load and setup on the
global route's parasitics and routes the repaired placement again; hold is
left to the routed database. Register file clock buffers are BUFx12.

.. list-table:: Setup at SS on the global route (ps)
   :header-rows: 1

   * - level
     - first route
     - repair's own estimate
     - second route
     - overflow first / second
     - hold, second route
   * - ``are_slice``
     - -490.4
     - -145.5
     - -298.0
     - 2,567 / 2,455
     - -141.0
   * - ``are_sequencer``
     - -315.5
     - -191.2
     - -259.1
     - 33 / 0
     - +0.9

The slice's overflow stays around its middle pair of register files
(x = 80 to 110 um), where its worst paths run.

Top clock tree
--------------

The top's port registers must lie within 53 ps of its registers' mean
arrival. The first pass let the tree builder balance them against the
partitions' insertion delays, and they spread from 818 to 1,021 ps. This
pass builds the top's own tree apart from the partitions
(*Dachstein-ARE floorplan*, Clock trees). On the placed top:

.. list-table::
   :header-rows: 1

   * - tree
     - top registers' arrival at SS
     - hold after repair
   * - partitions on a chain of repeaters from the port, top's tree from the
       port
     - about 1,000 ps
     - -128.7 ps (repair stopped at its buffer count, RSZ-0060)
   * - trunk to the middle of the strip, tree from its end, gated nets not
       named to the tree builder
     - about 985 ps; one clock gate's output unbuffered (606.5 ps)
     - -748.3 ps
   * - the same with the gated nets named
     - 1,020 to 1,245 ps, 879 of 2,430 over 53 ps from the mean
     - -54.7 ps
   * - the same with delay buffers ahead of early leaves (430)
     - 1,121 to 1,245 ps, 64 over 53 ps from the mean
     - see the top's run below

The raw resets' bound (``set_max_delay -ignore_clock_latency`` from the
pin) read -558.6 ps: the input delay counts from the reference register's
arrival (about 1 ns), which the bound set against a capture side without
latency. The bound now keeps the latencies and ends at the synchronizer's
first stage.

Top global and detailed route
-----------------------------

The top was routed globally on the final views of the routed partitions,
with the repair on the global route. The lane wires leave the strip through
the channel mouths and barely climb to M7 over the rows:

.. list-table:: Top of A0 at global route (15 congestion iterations)
   :header-rows: 1

   * - run
     - overflow, first / after repair
     - M3 overflow after repair
     - M7 usage
     - setup / hold after repair (ps)
   * - first pass (strip 13.5 um, south band 2.7 um)
     - 47,069 (no repair)
     - 35,043
     - not recorded
     - -890.1 / -444.1
   * - this pass
     - 22,795 / 18,129
     - 13,107
     - 2.2%
     - -2,717.5 / -146.1
   * - this pass, partitions raised onto the M4 tracks
     - 24,510 / 19,988
     - 14,854
     - 2.7%
     - -2,567.8 / -228.9

The worst setup paths are lane nets that detour around the congestion, for
example ``u_slice3/tx0_lanes[32]`` to ``link0_tx_flit[448]_reg``, whose last
repeater (a BUFx24) drove 173.5 fF with 7.5 ns of slew. The review's case
F2 stands: at the line x = 21.6 um the gaps hold too few east-west tracks
for the lane buses, and moving the slices' lane pins to their west edges is
the next candidate.

The first detailed route stopped in pin access::

    [ERROR DRT-0073] No access point for u_slice1/cmd0_delay[1] (are_slice).
    [ERROR DRT-0073] No access point for u_sequencer/barrier_arrive (are_sequencer).
    [ERROR DRT-0073] No access point for u_slice0/cmd0_delay[1] (are_slice).

The power lattice of 2.7 um leaves every partition 0.036 um off the top's
M4 tracks (pitch 0.048 um). ``pin_access`` on the same database, with every
partition raised by 0.012 um, found every pin, and the top's floorplan now
raises them. The rerun passed pin access (4,147 pins) and reached 70% of
the router's first iteration (27,352 markers), then stopped::

    [ERROR DRT-0255] Maze Route cannot find path of net cmd1_line\[1\] in worker of routeBox ( 19950 47880 ) ( 23940 51870 ).
    [ERROR DRT-0255] Maze Route cannot find path of net cmd0_delay\[0\] in worker of routeBox ( 19950 159600 ) ( 23940 163590 ).

All 21 such nets end at the partitions' west edges (x = 19.95 to 23.94 um),
most of them on M6 pins. The lift that puts the M4 pins on the top's
tracks leaves the M6 pins (pitch 0.064 um) on them in slices 0 and 2 only;
in slices 1 and 3 and the sequencer they stand half a pitch off, beside the
crowded mouth of the strip. The partitions' west-edge pins on M4 alone,
where the lift puts every one on a track, is the next step. The top has no
routed database, GDS or sign-off run in this pass.

The top's tree of this run put 1 of 2,430 ``core_clk`` registers over
53 ps from the mean (1,081.5 to 1,169.8 ps at SS, with 222 leaf delay
buffers), but at that latency 5% OCV alone separates the reference
register's early arrival from a port register's late one by about 100 ps,
with no reconvergence credit for an input delay, and hold repair stopped at
its buffer count (3,158 buffers, -102.6 ps on ``rx1_flit[287]_reg``). On
the same placement, a trunk and branches of BUFx16f every 100 um in place of
BUFx12 every 40 um brought the partitions' registers from 1,020.6 to
844.7 ps and the hold left after repair to -84.1 ps (3,153 buffers, again
at the count); the flow takes it. The top was not rerun with it.
