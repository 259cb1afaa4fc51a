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
