Third routing pass: the top on M7 (A0)
=======================================

The second pass left the top unrouted. Its global route overflowed by
19,988, mostly on M3, and the detailed router stopped (DRT-0255) on nets at
the partitions' west edges. This pass found the cause of both, routed the
top, and streamed and signed it off with the partitions. The netlists are
those of commit 254057b, and the flow is that of commit 1b96294.

Global route over the partitions
--------------------------------

The second pass's global route used 2.7% of M7, and its guides crossed the
partitions on M3 and M5, which the partitions' abstracts block: 320 guides
on M3 and 70 on M5 longer than 20 um lay east of the strip, for example
``net18409`` from x, y = 120.3, 147.1 to 120.3, 202.4 um, over slice 1 on
M3. The global router's own table showed why. Its M7 resources were
485,303, about the share of the die outside the partitions, as on M2 to M6.

A test die of 230 x 120 um with one slice abstract and 300 nets straight
across it gave the rule:

.. list-table:: M7 resources of FastRoute on the test die
   :header-rows: 1

   * - slice abstract
     - M6 resources
     - M7 resources
   * - as written, obstruction on M1 to M6
     - 473,906
     - 472,930
   * - without the M6 obstruction
     - 569,877
     - 751,146
   * - obstruction on M6 over the west half only
     - 522,002
     - 611,948
   * - without the M6 obstruction, the die blocking M6 over the slice
     - 474,239
     - 751,146

FastRoute takes a block's obstruction on one layer as blocking the layer
above it too, but not an obstruction of the die's own. On the last die all
300 nets crossed on M7 with no overflow. The top now reads each
partition's abstract without its M6 obstruction and blocks M6 over each
partition itself, open only in front of the partition's M6 signal pins
(``flow/are_top/floorplan.tcl``). The same rule hides M5 over the slice's
register files, whose abstract blocks M4, from the slice's global route,
where the slice's overflow lies (see the slice trial below).

A trial took the slice to its global route in a scratch checkout with the
register files read without their M4 obstruction and M4 blocked over them
by the slice itself (0.1 um clear of their pin columns), so that M5 over
them counts. It did not pay, and the flow keeps the register files'
abstracts as they are:

.. list-table:: Slice of A0 on the global route, register files' M4 obstruction
   :header-rows: 1

   * - run
     - overflow, first / second
     - setup, first route / after repair (ps)
     - hold after repair (ps)
   * - abstract's own (routed slice of this pass)
     - 2,569 / 2,455
     - -490.4 / -298.0
     - -141.0
   * - the slice's own
     - 2,296 / 2,088
     - -463.0 / -360.9
     - -253.1

The slice's overflow is horizontal (M4 1,059 and M6 993 of 2,296 in the
trial), so the tracks over the register files were not what it lacked.

CUGR (``global_route -use_cugr``) sees M7 over the partitions as well. It
was tried on the second pass's database before the fix: 41,841 of its own
overflow units on the first route and -2,287.6 ps, and after the repair
its second route overflowed by 76,960 and left the net ``leaf_delay_100``
without guides (GRT-0076). It is not used.

Pins on the top's tracks
------------------------

The partitions stand on the power lattice of 2.7 um, which misses both the
M4 (0.048 um) and the M6 (0.064 um) pitch. The second pass raised every
partition 0.012 um onto the M4 tracks, which left the M6 pins of slices 1
and 3 and the sequencer half a pitch off the top's tracks. Each partition
is now raised to the next multiple of 0.192 um: 0.108 um for the sequencer
and slices 1 and 3, 0.012 um for slices 0 and 2. The top's M8 straps take
the middle of the two phases of the partitions' power pins::

    partition u_sequencer raised 0.108 um onto the M4 and M6 tracks
    VDD pins of the partitions within 0.096 um on the lattice

Hold at the top
---------------

The top's hold repair had stopped at its buffer count (RSZ-0060) in every
run of the second pass and in this pass's first, with 3,153 to 3,167
buffers and -83.7 to -102.6 ps left at the link input registers
(``rx1_flit[287]_reg/D``). Every link input needs about
100 ps, because its input delay counts from the mean arrival at about 900 ps
of latency and the 5% derates act on both sides. The kit's hold buffers
(HB1xp67 to HB4xp67) are barred with every ``*xp*`` cell, and are now freed
for the top's hold repair after its tree.

Results
-------

.. list-table:: Top of A0 (SS setup, FF hold, ps)
   :header-rows: 1

   * - run
     - global route overflow, first / second
     - M7 usage
     - setup after repair on the global route
     - hold after the tree
   * - second pass
     - 24,510 / 19,988
     - 2.7%
     - -2,567.8
     - -84.1 (3,153 buffers, out of buffers)
   * - this pass
     - 0 / 0
     - 5.6%
     - -35.4 (``u_slice3/scan_in[1]``)
     - +9.7 (2,770 buffers)

The detailed router took 47 minutes on 8 threads for its three iterations
(4,385, 1,257 and 982 markers in its own count) and wired 455,031 um, of it
42,589 um on M7, with 181,919 vias. Of the 498 markers in its report, 456
are on M6 and 450 of those lie at x = 21.66 um, inside the partitions'
west edges: each is a partition M6 pin that stands within the spacing that
the router keeps to the top's own M6 obstruction, whose window around the
pin is one pitch high. They are markers against the top's obstruction,
not against a shape of the partition, and the deck's own markers in the
top's sign-off run show whether the layout has a spacing fault there.
The rest lie in the strip, most near the channel mouth at y = 212 to 213 um.

The M7 picture of this pass (since redrawn as the top's cells by unit; the
M7 use now shows in ``runs/route/are_top-a0-congestion.png``) showed
the lane wires crossing the slices mostly over their west half, from
x = 25 to about 120 um, so the lane buses are not yet spread over the rows'
width.

The final stage read -150.1 ps of setup at SS on the link credit and hold
registers (``u_sequencer/rx1_credit`` to ``link1_rx_credit_reg/D``, the
accept-or-hold path) and -34.1 ps of hold at FF, on the flow's own
extraction.

Flat timing on the final netlists
---------------------------------

``make flat-timing FLAT_STAGE=final`` linked the top's, the sequencer's and
the slice's final netlists (1,568,650 instances) with each level's own
extracted parasitics, one ``sta`` session a mode and corner, with
propagated clocks. The mean register arrival is 847.4 ps for ``core_clk``
and 867.7 ps for ``reg_clk``. Every session fails:

.. list-table:: Flat timing of A0 (ps)
   :header-rows: 1

   * - mode and corner
     - setup
     - hold
     - accept or hold, setup / hold
     - worst partition boundary, setup
   * - func SS
     - -316.9
     - -87.9
     - -89.2 / +251.7
     - -243.5 (``drain_entry`` into slice 2)
   * - func FF
     - +29.4
     - -102.7
     - +346.2 / +129.1
     - +65.8
   * - shift SS
     - +6,137.0
     - -67.0
     - 
     - 
   * - shift FF
     - +6,520.6
     - -7.1
     - 
     - 

The worst setup path is the slice's own (``g_pipe[1].line3[0]_reg`` into
``g_lane[1].u_add.b[14]_reg``, the same -316.9 ps as the slice's sign-off
run): the register's QN drives 40.9 fF with 660 ps of slew. The worst
boundary paths run from the sequencer's ``drain_entry`` registers at the
north-west corner to the read addresses of the slices' register files
(-243.5 ps into slice 2). The accept-or-hold path misses by 89.2 ps
(``rx0_flit[9]_reg`` to ``link1_rx_credit_reg/D``) against 155 to 275 ps in
the second pass. The worst hold paths are scan inputs between the slices'
gated clock branches (-87.9 ps at ``g_lane[0].u_add.s5_inf_reg/SI``) and
the slices' lane outputs into the top's link registers (-47.6 ps).

Sign-off
--------

The top's sign-off run is recorded in ``runs/signoff/are_top-a0.rst`` and
the sequencer's in ``runs/signoff/are_sequencer-a0.rst``. The slice was not
rerouted in this pass; its run of the second pass stands
(``runs/signoff/are_slice-a0.rst``). ``make check-targets STAGE=final``
passes every own check except the cell count (175,281 cells, +29.8% over
135,000), and ``make scan-sim STAGE=final`` passes every chain of every
level on the final netlists, the top's 16 chains with both partitions
linked (18,345 scan flops), and catches the planted broken chain.
