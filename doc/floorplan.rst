=======================
Dachstein-ARE floorplan
=======================

The engine is a rectangle with the link pins on its west edge and the control
pins on the western half of its north edge. East of a west strip that holds
the links' lane registers, the partitions are stacked north to south: the
sequencer, then slices 0, 1, 2 and 3. The slices are full-width rows. The sequencer
sits at the north-west corner, and the rest of its band is the top's own
area, which faces only slice 0 and the north edge. The channels between the
rows and the bands along the north and south edges carry the top's own cells, the
repeaters of the lane buses and the east-west runs of those buses. Revision
B0 gives the east tenth of the die to the matrix engine and keeps every west
and north pin where A0 has it.

The plan is held in ``flow/lib/plan.tcl``, which every level reads, and the
numbers below are the ones that file derives. Each stage saves its database
as ``build/<level>/<revision>/<stage>.odb`` for the stages ``floorplan``,
``pdn``, ``global`` and ``place``, and each stage starts from the database of
the one before, so a change reruns only the stages from it onwards. ``scripts/check_floorplan.tcl`` holds a placed level to
this plan.

Outline
=======

The outline follows from synthesis, and the plan reads it at run time.
``flow/lib/plan.tcl`` takes the cell counts of each partition from its
``build/<level>/synth_stat.json`` and the outline of every cell and register
file from the kit's LEFs, and sums their areas. Every flop counts at the size
of its scan twin (``DFFHQNx1`` becomes ``SDFHx1``, 0.0729 um2 larger),
because the floorplan stage replaces each flop by its twin. A cell type that
has no LEF outline, or a missing statistics file, stops the plan. Each stage
prints the figures it used (``plan: are_slice ...``), so an outline always
follows the netlist it was built from, and ``make place`` rebuilds every
figure below from the committed files.

The figures in this document are those of the netlists of commit 3fa8b82
(the sequencer with its one-cycle drain pick and the owed-send fix), except
where a table names another netlist. The table gives the synthesis figures
that the plan reads.

.. list-table:: Synthesis
   :header-rows: 1

   * - level
     - cells
     - flops
     - standard cells (um2)
     - with scan flops (um2)
     - macros (um2)
   * - ``are_slice``
     - 26,990
     - 3,201
     - 3,085.5
     - 3,318.9
     - 1,591.7
   * - ``are_sequencer``
     - 38,598
     - 4,214
     - 4,446.9
     - 4,754.1
     - 0

A partition's core area is its cell and macro area over its starting
utilization, and its core height is that area over the core width, rounded up
to whole rows of 0.27 um. A partition has a margin of 0.54 um between its
outline and its core on every side.

The slice row width comes from three bounds. The lane buses need 1,024
north-south wires on M7 over the rows. A row of 190.6 um has 2,978 M7
tracks, of which the top keeps 1,985 after the reservation and loses about
83 to its power via stacks, so the buses take 54% of what is left in A0 and
60% in B0. A narrower row would push B0 past what global routing can carry
next to the top's own M7 wiring. A wider row widens the tile further beyond
its plan of about 205 um.

The sequencer is about 2.2 times as wide as it is tall, and both revisions
use A0's width. As a full-width row of 190.6 um by 34.3 um, the sequencer of
the first full pass (28,649 cells) needed 111% of the derated tracks at its
global route (overflow 326,417), nearly all of it on the horizontal layers
(M2 220%, M4 141%, M6 103%, against M3 73% and M5 29%). In a row that flat,
the logic spreads east and west and every cut across the row is crossed by
more wires than its 34 um of horizontal tracks hold. The same netlist,
placed without fences and routed globally in outlines of equal area, gave
these overflows (run record *Floorplan rework and second routing pass*):

.. list-table:: Sequencer outline trials, netlist of the first full pass (global placement and global route only)
   :header-rows: 1

   * - outline (um)
     - width over height
     - overflow
     - usage
   * - 190.6 x 35.4
     - 5.4
     - 14,370
     - 60.6%
   * - 150.0 x 45.1
     - 3.3
     - 6,689
     - 61.4%
   * - 135.0 x 50.2
     - 2.7
     - 24
     - 55.6%
   * - 120.0 x 56.2
     - 2.1
     - 15
     - 54.9%
   * - 95.0 x 70.2
     - 1.4
     - 0
     - 53.9%

These trials had no repair and no fences, so the sequencer takes a ratio of
about 2, with margin for the repair buffers. The plan sets the core width to
the square root of 2.2 times the core area and rounds the outline up to the
power lattice, which gives 140.4 x 62.1 um. At 2.1 the sequencer would be
135.0 um wide and 64.5 um tall, and the die one lattice step taller
(353.7 um), which puts A0 at 75,444 um2, over the top's outline goal of
75,200 um2 (74,868 um2 at 2.2). No sequencer outline can fill a band between two
full-width slices, so the sequencer takes the north-west corner, and the
top's area east of it is a band along the north edge rather than a channel.

The west strip is 21.6 um wide. In the first global route of the top, with
a strip of 13.5 um, the strip's M3 overflowed by 35,043, because the lane
wires of link 0 that serve the southern slices run south along it and those
of link 1 that serve the northern ones run north. At the worst cut about 980
lane, header and command wires run along the strip, against 1,008 vertical
tracks (M3, M5 and the kept M7) in a strip of 18.9 um; 21.6 um gives 85%.

.. list-table:: Outlines
   :header-rows: 1

   * - item
     - A0
     - B0
   * - die (um)
     - 213.30 x 351.00
     - 191.97 x 351.00
   * - top core margin (um)
     - 1.08
     - 1.08
   * - west strip (um, die edge to the partitions)
     - 21.60
     - 21.60
   * - slice (um, rows)
     - 190.62 x 52.92 (192)
     - 169.29 x 55.35 (201)
   * - sequencer (um, rows)
     - 140.40 x 62.10 (226)
     - 140.40 x 61.02 (222)
   * - slice utilization, with scan flops
     - 50.0%
     - 53.8%
   * - sequencer utilization, with scan flops
     - 55.9%
     - 56.9%

B0 keeps the die height, so the west pins keep their places, and its north
pins stand between 21.6 um and 95.99 um (half of B0's width) in both
revisions. B0's slices grow by 9 rows, and the height comes from the
channels, which A0 plans wider than B0 needs. B0 is planned at 54% and 57%,
two and five points below the ceilings, to leave room for placement repair,
which added about one point in the slice and 2.5 to 3.1 in the sequencer in
earlier runs. Where an A0 row would leave a channel over 12 um, the plan
adds whole rows to it instead, which puts it slightly under its starting
utilization; the present netlists do not need this.

Row stack
=========

Every partition origin lies on the power lattice of 2.7 um, so the row pitch
from one partition origin to the next is a multiple of 2.7 um. The top's M8
straps serve a pair of partition pins each and repeat every 5.4 um (see
`Power grid`_), so every origin must also fall on the same phase of 5.4 um,
which the present row pitch of 64.8 um keeps. The pitch is set by B0's taller
slices plus a channel of at least 8 um, and A0 keeps the same origins with
wider channels.

The gaps between the rows are the top's only east-west tracks: M7 runs north
and south, and the partitions hold M2 to M6. Every lane wire crosses the
line x = 21.6 um from the lane registers in the strip into a gap. Each
channel between two slices takes one slice's link 1 lanes and the next one's
link 0 lanes, 512 wires against about 433 M4 and M6 tracks in A0, so lane
wires must also run east in the bands and reach their slice over the rows on
M7. The south band is therefore 17.8 um, and the north band 9.7 um in A0,
which also lets the north pins out over the sequencer. At the line
x = 21.6 um the gaps of A0 add up to 75.1 um, about 2,740 M4 and M6 tracks
for 2,048 lane wires, with M2 on top of that.

.. list-table:: Row stack (y of the south edge, um)
   :header-rows: 1

   * - row
     - origin
     - A0 space above
     - B0 space above
   * - ``u_sequencer``
     - 278.10
     - 9.72 (north band)
     - 10.80 (north band)
   * - ``u_slice0``
     - 213.30
     - 11.88
     - 9.45
   * - ``u_slice1``
     - 148.50
     - 11.88
     - 9.45
   * - ``u_slice2``
     - 83.70
     - 11.88
     - 9.45
   * - ``u_slice3``
     - 18.90
     - 11.88
     - 9.45

The south band below slice 3 is 17.82 um to the core edge. Every partition
is placed R0 at x = 21.6 um, and is raised from its lattice origin to the
next multiple of 0.192 um, the common period of the M4 (0.048 um) and M6
(0.064 um) pitches, so that its west pins on both layers lie on the top's
tracks. The sequencer and slices 1 and 3 are raised 0.108 um, slices 0 and 2
0.012 um, and the top's M8 straps take the middle of the two phases (see
`Power grid`_). East of the sequencer, from x = 162.0 um to the
east edge, the top's own area lies between slice 0 and the north edge. It
holds top cells and carries lane wires east and west.

Link 0's header is at the north-west corner (y = 349.9 um) and link 1's at
the middle of the west edge (y = 175.5 um). The sequencer's header pins
stand at the south end of its west edge, as near the point between the two
headers as the edge reaches. The top's header and response registers need
not stand at the pins: the link ports have 427 ps and 480 ps of the cycle
outside, and the wire from a pin to its register fits in the rest, so the
accept-or-hold path from register to register can stay near the sequencer.

The lane registers stand at the pins. The rx and tx registers of flit bits
32 to 543 of both links, with the inverter that drives each output pin from
its register, are 3,072 cells and 791 um2, and they are placed in an
exclusive fence along the west edge of the core, 6.53 um wide over the whole
core height at 35% density. The header bits 0 to 31 and the handshake
registers are left out of the fence and placed freely, because they serve
the accept-or-hold path through the sequencer. The fence stays through
every stage, and only the registers and inverters belong to it, so the hold
cells in front of the receive registers, the transmit clock gates, the
tree's buffers and the lane drivers stand in the strip east of it, at most
about 15 um from their registers. Without the fence, in the
top of A0 built on slice run e7 and the first run of the sequencer with the
one-cycle drain pick, 610 of the 2,176 flit registers stood east of the
strip, up to 90 um from their pins, and a repair buffer of the routed change
stage on one such input path was routed 200 um round a full channel and
missed by 168 ps. A trial of the fence on the same partitions, taken to the
global route, gave these figures:

.. list-table:: Lane register fence trial, top of A0 on slice run e7 and the first drain-pick sequencer (global route)
   :header-rows: 1

   * - measure
     - lane registers placed freely
     - lane registers fenced
   * - top register clock arrivals before balancing (ps)
     - 756.8 to 890.0
     - 720.7 to 839.5
   * - delay buffers added by balancing
     - 251
     - 158
   * - wire length (mm)
     - 496
     - 483
   * - M7 use
     - 6.3%
     - 2.8%

With the fence the global route has no overflow, and it reads +16.3 ps of
setup and +10.3 ps of hold slack.

Pins
====

The top's pins are placed by script along the edges, at an even pitch,
alternating between two layers so that two neighbours never share a track.

.. list-table:: Pins of the top
   :header-rows: 1

   * - edge
     - pins
     - layers
     - span (um)
   * - west
     - link 0 from the north-west corner, then link 1: ``rx_valid``,
       ``tx_valid``, ``rx_credit``, ``rx_hold``, ``tx_credit``, ``ready``,
       then ``rx_flit[i]`` beside ``tx_flit[i]`` for i = 0 to 543
       (2,188 pins)
     - M4, M6
     - 349.92 down to 1.08
   * - north
     - ``core_clk``, ``core_rst_n``, ``reg_clk``, ``reg_rst_n``,
       ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``, barrier,
       AXI4-Lite write address, write data, write response, read address,
       read data, ``irq``
     - M5, M7
     - 21.6 to 95.99

The partitions' pins face the data flow and are placed from the same plan.
The slice has link 0's lanes (``rx0_lanes``, ``tx0_lanes``, bit by bit side by
side) along its north edge and link 1's along its south edge on M5, spread
over the whole width, so that the four lane buses spread over the M7 tracks
of the rows. Its commands, clock, reset and scan pins are on the west edge
on M4 and M6. The sequencer has every pin on its west edge on M4 and M6, with
the two headers and their responses (``rxN_valid``, ``rxN_hdr``,
``rxN_credit``, ``rxN_hold``) grouped at the south end of the edge, nearest
the point between the top's two link headers, and the rest above them.

Slice macros
============

The six register files stand on the south edge of the slice core in three
back-to-back pairs, centred at a quarter, a half and three quarters of the
width. The lane pins lie in bit order from west to east, so bits 0 to 63,
which the low halves of the banks and of the early-arrival buffer hold, sit
over the west half and bits 64 to 127 over the east half. The pair at a
quarter is the low halves of bank 0 and bank 1 (``g_bank[0].u_low``,
``g_bank[1].u_low``), the middle pair the early-arrival buffer's low and
high halves (``u_early_low``, ``u_early_high``), and the pair at three
quarters the high halves of both banks. In each pair the western macro is
R0 and the eastern one MY, so both face their pins (all on the macro's west
edge, on M4) out into the logic on either side, and every macro faces the
half whose bits it holds. A macro sits flush with the core's south edge, so
no short row runs under it.

The first arrangement put each bank's two halves together at one sixth and
five sixths and the early buffer in the middle, each pair with its high
half facing west. Every bit then crossed the slice's middle to one bank or
the other, and the early buffer's halves faced away from their bits: the
global route overflowed by 2,455 after repair, all of it horizontal and
within 80 to 110 um of the west edge, over the middle pair, where only M6
crosses a register file. With the halves sorted by bit, the first global
route of the slice overflows by 46 (``runs/route/fourth_pass.rst``).

Since each lane reads the same half of both banks, a later trial stood the
two bank macros of each half face to face across a channel of 21.6 um. The
placer kept the adders beside their lane pins on the north and south edges
rather than in the channels, and every net between a channel and the rest
of the row had to cross a register file on M6: the repaired placement
still overflowed by 1,162 after 60 congestion iterations (run record *Slice
closure*), so the pairs stay back to back.

Two keep-outs hold the logic away. Rows are cut 1.08 um from each macro's
sides and 0.54 um from its top, and every row segment that remains starts and
ends with a tap cell. A soft placement blockage in front of each pin side
keeps global placement out of the room that hold buffers need: five
BUFx2 (0.0729 um2) for each of the 144 inputs of a 128x64 register file, at
60% density along its 33.6 um edge, is 2.6 um; the 64x64 file needs 3.0 um.
Repair and legalization may still place buffers there.

Sequencer placement
===================

The accept-or-hold path runs from the header pins through a lookup of the
flag table and the decision back to the response pins in one cycle. The
sequencer's header pins stand at the south end of its west edge, and the
flag table stands in an exclusive fence against the west edge, over the
full core height at 50% density. The fence holds the table's own cells
(``u_flags``, 1,033 cells: the row registers and their clock gates) and the
rows' write logic, which synthesis leaves without the table's name: every
cell whose loads all lie in the table joins it, three levels deep (1,915
cells), so that the next-state muxes, line decode and row enables stand
beside their rows. On the netlist of commit 254057b, with the table's own
cells alone, 1,706 nets crossed the fence's east edge and the global route
overflowed there by 580 along the whole edge, and with the write logic 968
nets crossed it. The fence is 2,948 cells and 18.20 um wide in A0.
Timing-driven placement keeps the decision logic near it. The fence is
released at the clock stage, so that the tree's and the repairs' buffers
are placed freely, and the scan port buffers, which stand on the west pins,
join the fence before legalization.

Every input that reaches logic gets a BUFx4 at its pin at the ``place``
stage, and so does every output that a register drives, because the flow
never resizes a scan flop. The buffers on the west pins join the fence in
the same way.

On the owed-line RTL the response's cone also ends at the duplicate lookup
of the 64 early-arrival tags, which the placer puts among the tags' other
logic, 60 to 95 um east of the header pins. Held in a second exclusive
fence east of the table (6,925 cells at 50% density, 25.4 um wide), the
cone made the first global route overflow by 53,678, because the tags'
registers and the rest of their logic stayed outside, and the placer
treats an inclusive region as exclusive. The tags' compare and drain read
muxes stand in a column of about 27 pins per um2, where the global route is
fullest, so the sequencer is placed routability-driven
(``placement_routability``). The duplicate lookup now reads a copy of the
tags' keys that has no other load, and the placer puts it at x = 50 to
77 um without a fence (``run6``). A fence around the copy and its compare
east of the table made the first global route overflow by 35,557
(``run7``). The run record *Sequencer
closure on the owed-line RTL (A0, global route)* gives the figures.

The first placements held the flag table and the whole fan-in cone of the
response outputs in two exclusive fences at 72% density, and then no fence
at all. The fenced global route overflowed on M2 (114.5%) and M4 (103.9%)
in and beside the fences. Without fences the flag table spread up to
150 um from the header pins, against the 70 um that the plan allows it, and
the routed sequencer missed by 256.1 ps on its header inputs (run record
*Sequencer sign-off, second routing pass*).

.. list-table:: Sequencer of A0, 113.4 x 55.9 um, netlist of commit 254057b
   :header-rows: 1

   * - placement
     - placed WNS (ps)
     - flag cells within (um of the header pins, 95%)
     - global route overflow, first / after repair
     - setup on the global route after repair (ps)
   * - table and cone fenced at 72%
     - -23.8
     - not measured
     - 98,526 / not run
     - not run
   * - no fences
     - -85.3 (trial), -4.8 after the tree (routed run)
     - 150.0
     - 33 / 0
     - -259.1
   * - table fenced at 50%
     - -25.1
     - 52.0
     - 739 / 580
     - -113.3

The last row is a trial taken to the global route only; the routed
sequencer of the second pass had no fences.

Taps
====

Tap cells (TAPCELL_ASAP7_75t_R) are inserted at a distance of 25 um in a
checkerboard, with one at each end of every row segment, so that every cell
lies within the kit's 30 um of a tap along both of its wells.

Routing layers
==============

.. list-table::
   :header-rows: 1

   * - level
     - signal layers
     - clock layers
     - supply pins
   * - ``are_slice``, ``are_sequencer``
     - M2 to M6
     - M4 to M6
     - VDD and VSS on M6
   * - ``are_top``
     - M2 to M7, with a third of M7 reserved
     - M4 to M7
     - bumps on M9

One third of the M7 tracks over the whole tile is left to the die's mesh
wires. The top keeps two tracks of every three of the kit's M7 grid (offset
0.016 um, pitch 0.064 um): its floorplan reads that grid, removes it, and
makes two interleaved grids at three times the pitch, so the reserved tracks
lie every 0.192 um, evenly over the tile. In A0, 1,111 of 3,333 tracks are
reserved, and 1,000 of 3,000 in B0. Global and detailed routing see only the remaining tracks, and no
supply shape of the top lies within spacing of a reserved track.

Power grid
==========

Each partition has its own grid up to M6: M1 and M2 rails on every row, M5
straps 0.12 um wide, VDD beside VSS on a 2.7 um pitch, and M6 straps 0.288 um wide, VDD and
VSS 1.35 um apart and each on a 5.4 um pitch. The M6 straps are the
partition's power pins.
The slice's first routed run dropped 1.86% on VDD and 1.18% on VSS against
its share of 0.6%, with M5 straps on a 5.4 um pitch. Most of that drop lies
in the rails, 0.018 um wide, between the straps, and it grows with the
square of the distance from a row point to its nearest strap. The straps
now stand every 2.7 um, which takes 11.6% of M5 instead of 5.8%.

Each register file of the slice has a grid of its own. The core grid stops
at the macro's halo (1.08 um at the sides, 0.54 um at the top), where the
rows end, and three M5 strap pairs 0.216 um wide run over the macro on the
same 2.7 um pitch, VDD and VSS 0.864 um apart. They are joined to the macro's
M4 rails, which lie every 0.768 um for each net, at every crossing, and to
the M6 straps that cross the macro. A register file draws 3 mW, about 4.8 mA
at 0.63 V, and with the core's 0.12 um straps over it its M4 rails fed that
current into three narrow straps: the fifth pass's sign-off analysis read
0.83% at a register file's node. Straps 1.8 times as wide carry the same
current at 0.56 times the resistance over the 34 um of the macro, through
vias at each of the 44 rail crossings of each strap.
On the routed slice of trial t3 (run record *Slice closure*), sign-off's
analysis read 0.29% on VDD and 0.59% on VSS against the share of 0.6%, and
the own check 0.29% and 0.55%; the worst VSS node is the early buffer's,
beside the clock root buffer.

The top has rails and M5 and M6 straps of its own in the strip and the
channels, and M8 and M9 straps over the whole tile. M8 is the only layer
that carries current east and west, from the bump columns to the partitions'
pin middles between them. Its straps are 1.6 um wide, one of each net for
each pair of partition pins (VSS 1.35 um below VDD), on a pitch of 5.4 um:
the VDD strap reaches up from the bottom edge of its pins and the VSS strap
down from the top edge of theirs, so the gaps between straps (1.062 and
1.138 um) keep the deck's spacing of 1 um between long M8 edges. Their phase
is read from the partitions' VDD pins, so every partition VDD and VSS strap
lies under an M8 strap of its net, and the top's own M6 straps pair the same
way. The partitions' raises onto the signal tracks spread their pins' phases
by 0.096 um, so the straps take the middle, and each M8 strap still overlaps
each M6 pin by at least 0.24 um. (pdngen's
offset places a strap's centre line. Until the fifth pass the straps stood
0.144 um below the pins' middle and overlapped the pins of the sequencer and
slices 1 and 3 by 0.096 um only.) M9 straps are 2 um wide, the kit's widest, VDD and VSS 4 um
apart, each on an 8 um pitch, joined to M8 with vias at a cut pitch of
0.114 um. M6 (partition pins and the top's own M6 straps) is joined to M8 by
via stacks of single VIA67 and VIA78 cuts every 2.3 um along each overlap.
Each stack stands on one of the top's own M7 tracks with an M7 pad of
0.032 x 0.08 um, which meets the layer's minimum area and stays 0.032 um
from the nearest reserved track, so the reservation stays clear. Within
3 um of the middle of each partition power pin, where sign-off's analysis
draws the partition's current (see below), the stacks stand on every free
pair of M7 tracks and have three cuts each, 0.08 um apart across the pin, on
an M7 pad of 0.032 x 0.24 um. Only one track of a pair carries cuts, since
cuts on both would stand 0.032 um apart, under the 0.034 um that V6 needs.

The static drop limit of 3% per rail is shared as 2.4% for the top and 0.6%
for each partition. A partition is fed over its M6 pins, each of which lies
under an M8 strap of its net. The top is fed only at the die's bumps: one bump for each
rail on a 40 um pitch (VDD at x, y = 20 + 40i, 20 + 40j um in tile
coordinates, VSS at 40 + 40i, 40 + 40j um), each modelled as five feed points
every 4 um on each M9 strap of its net under its 16 um pad. Each register file
is taken at 3 mW. The feed points are written by ``flow/are_top/bumps.tcl``
(``make bumps``) from the top's power grid as
``build/are_top/<revision>/power_sources.toml``, a ``[power]`` table of
``sources.VDD`` and ``sources.VSS``. The top's sign-off configuration
includes the committed copy, ``signoff/are_top.power_<revision>.toml``, and
holds it equal to the rebuilt one.
The kit gives M8 and M9 no resistance, so every stage sets them to the
extraction rules' values (8.4e-3 and 8.9e-3) when it loads a database.

Sign-off's drop analysis takes a hard block as one instance and draws its
whole current out of each of the block's power pins at a single node in the
middle of the pin. At the top, about 10 mA of each VDD pin of a slice then
runs along the pin to the slices' centre column and down the few via stacks
beside it: the third pass's top read 7.64% on VDD there (x = 116.9 um),
while no cell of the top dropped more than 2.0%. In the slice a register
file's node read 0.83% against 0.48% at the worst cell. A partition or a
register file draws from its pins along their whole length, so
``scripts/check_ir.tcl`` (``make check-ir``) repeats the analysis with each
hard block's current drawn through taps at every via of the grid on its
pins, with the sign-off runs' own loads and feed points and the RC table's
resistances (M8 and M9 at M7's). On the third pass's layouts it read 1.40%
on VDD and 1.77% on VSS at the top and 0.48% and 0.44% in the slice. At the
top it stands in for sign-off's drop check, which stays open with a reason
that starts with 'tool:' (``signoff/pending``). The fourth pass's slice
misses on its own account: 0.66% on VDD at a clock buffer at the end of a
row beside the high-half pair, in both analyses. With the blocks at four
times their power the check fails (``tests/ir/README.rst``).

Placement
=========

Each level is placed by timing-driven global placement at the slow corner,
with the level's functional constraints (5% derates, 32 ps of setup
uncertainty). The placer's own buffering is not kept
(``-keep_resize_below_overflow 0``), because it rebuffered the whole
sequencer and raised its density towards 0.99. The scan chains are then
stitched, and the ``global`` stage saves the database.

The ``place`` stage starts from it. In the slice, the buffers that synthesis
put on high-fanout nets are removed first, because those trees were built
before placement and repair keeps them: the bank select of each pipe
reached the 128 operand multiplexer bits through four levels of BUFx2 and
set the worst path of the routed slice. The design is repaired for slew,
load and fanout and legalized, and setup timing is then repaired on the legal
placement (``repair_timing -setup``) with a margin of 20 ps and the level's
utilization ceiling (56% in the slice, 62% in the sequencer, 90% of the top's
core). Repair may swap a cell to LVT or SLVT, resize it, buffer or clone. The
result is legalized again and checked before the constraint gate runs. Each level's target density
and repair settings stand in its ``setup.tcl``. The stage reports utilization
and the share of SLVT cells, which the specification limits to 32%.

.. list-table:: Utilization with scan flops and SLVT share, third placement run
   :header-rows: 1

   * - level
     - A0 floorplan
     - A0 placed
     - B0 floorplan
     - B0 placed
     - ceiling (B0)
     - SLVT A0, B0
   * - ``are_slice``
     - 50.4%
     - 51.0%
     - 54.2%
     - 54.9%
     - 56%
     - 6.1%, 4.3%
   * - ``are_sequencer``
     - 56.2%
     - 59.0%
     - 57.0%
     - 59.2%
     - 62%
     - 15.2%, 13.0%

A partition writes its placed netlist and the placement estimate of its
wires (``place.v``, ``place.spef``). B0's top is only placed, on views of the
placed partitions (``build/<level>/b0/placed/``): ``flow/lib/view.tcl``
writes them from the placed database with ideal clocks and with the clock
tree paths taken out, because the nets behind the slice's clock gates are
still unbuffered there (777 ps in the first views). A0's top is built on the
views of the routed partitions, and on placed ones with ``VIEW_STAGE=place``
while the partitions are still being closed. A placed view's clock pin
carries every register's clock before the tree (461 fF in the slice, 1,282 fF
in the sequencer), which the top's branch buffers drove with over a
nanosecond of delay, so the view gives that pin the load of the BUFx12 that
will be the tree's root, and the top's clock stage takes its insertion delay
as zero.

Clock trees
===========

Every level builds its own tree at the ``clock`` stage, from RVT buffers
(BUFx4, BUFx8 and BUFx12, BUFx12 at the root) with sink clustering, and with
the clock wires estimated on M5 (``set_wire_rc -clock -layer M5``), since the
kit's estimate of 51 ohm/um is well above M5's 19. The port budgets count
from the mean arrival at the level's registers, so the constraints are read
again once the tree is built, on the stage's own estimate of the wires, and
the estimate is made again after them (``read_constraints_on`` in
``flow/lib/backend.tcl``). The ``shift`` and ``groute`` stages do the same on
their estimate and on the global route. Read before any wire was estimated,
the reference register of the slice arrived 16 ps before sign-off's, and
every input path read 16 ps better in the flow. Setup and then hold are repaired with
propagated clocks at both corners (SS for setup, FF for hold). Setup repair
stops at the level's utilization ceiling. Hold repair does not, with a
margin of 10 ps, since flat timing reads hold inside a partition a few
picoseconds worse than the partition does alone.

In the sequencer, the register files are taken off the tree before it is
built, because the tree builder gives them a tree of their own that arrives
well ahead of the flops. Each then gets a BUFx12 beside its clock pins,
driven from the net that feeds the leaf buffer of the nearest ungated flop,
so that it is clocked with the flops (``attach_macro_clocks`` in
``flow/lib/backend.tcl``).

The sequencer's 128 row clock gates of the flag table are taken off in the
same way, since the tree builder gave them a tree of their own that reached
them about 200 ps before the flops. Each eight of them, by height, get a
BUFx8 driven from the net that feeds the nearest branch buffer, the buffer
above the leaf buffers of the ungated flops, and no such net feeds more than
two of these buffers. The gate buffer and the gate then take the place of
the branch and the leaf buffer, and the 768 gated flops arrive within about
30 ps of the others (315 against 285 ps at SS on the global route of
``run8``). One level lower, beside the leaf buffers, they arrived 64 ps
later, which pulled the mean arrival up and cost every path out of a flag
row that much.

After the sequencer's tree, a register that misses as the capture of a path
while the paths that it launches keep their slack is clocked later by a
BUFx2 on its own clock pin (useful skew), at most 35 ps after the mean
arrival, which keeps it within the port registers' 53.3 ps. The tree's
buffers are then marked dont_touch, because the setup repair on the global
route otherwise swaps some of them to SLVT and moves whole branches.

The slice's tree is built from its structure (``flow/are_slice/clock.tcl``).
Its 3,201 registers stand behind 18 clock gates of the netlist, one for each
pipe stage and egress slot, and each gate's registers lie across the whole
row: a stage of one pipe holds the registers of all four lanes, and an
egress slot all 128 bits. With one gate for each, the tree under a gate
spanned 190 um, the clock pin slew reached 183.9 ps at TT and 67 port
registers stood up to 83.1 ps from the mean (fifth pass). The tree is
therefore built by region:

- The row is cut into columns of about 24 um (8 in A0, 7 in B0) and into a
  north and a south half. The sinks of each gate are split by region, and
  each region gets a copy of the gate, with the same enable and test enable,
  at the centre of its registers. The largest part keeps the netlist's gate.
  The 18 gates become 158 in A0, each with a short branch of 2 to 25
  registers, and the rx and tx lane registers along the north and south
  edges hang on gates of their own.
- The registers without a gate (the rx lane registers, the pipe valids,
  the egress slot flags and the reset register) get one BUFx4 for each
  region, so that every register hangs one cell below the tree's trunk.
- Each register file gets a BUFx12 beside its clock pins before the tree
  is built. The tree builder takes the buffer like a clock gate, as a sink
  with the buffer's delay as its insertion delay.
- The tree builder then builds the trunk to the 180 region cells and a
  branch under each, with sink clusters of at most 16 sinks and 16 um, a
  maximum transition of 80 ps at SS on the clock nets, and its gated
  branches balanced by level.

The specification's limits are a clock pin slew of 60 ps at TT and port
registers within 53.3 ps (5% of the period) of the mean arrival at every
corner.

The slice's scan enable gets a tree of its own at the same stage, once the
gate copies exist. ``scan_en`` is held by case analysis in both modes, so
the repairs take its nets as constant and leave them alone, and the 140 gate
copies add their test enables to whatever the placement built. In trial t7
the placement's repair had buffered the net with its case analysis lifted,
and the copies then left 38 test enables with up to 650 ps of slew at
sign-off behind one BUFx16f that spanned the row. The clock stage therefore
takes the placement's buffers out and builds the tree by region:

- a BUFx16f beside the ``scan_en`` pin,
- a trunk of one BUFx12f a column, chained along the middle of the row,
- a BUFx12f for each clock region at the centre of its scan enable pins,
  driven by its column's trunk buffer,
- leaf BUFx4f cells, each for at most 24 pins, found by halving the region's
  pins along the longer side of their box.

In A0 that is 3,359 pins (3,201 flip-flops and 158 gates) behind 16 region
and 196 leaf buffers. With the 16 region buffers on one BUFx16f and no
trunk, their inputs read up to 986.6 ps of slew on the global route. The
chained trunk brings the tree's worst slew to 118 ps on the placement's
estimate. ``test_mode`` reaches no cell in the slice.
The top's port budgets count from the mean arrival at its own registers,
and the specification holds its port registers within 53 ps of that mean,
so the top builds its tree for its own registers apart from the
partitions (``flow/are_top/clock.tcl``):

- The partitions' clock pins are taken off ``core_clk``, and a trunk of
  BUFx16f repeaters, 100 um apart, takes ``core_clk`` from its port down the
  strip to the middle of the partitions' clock pins.
- The tree builder builds the tree of the top's own registers from the
  trunk's end, and the trees behind the link clock gates, whose output nets
  are named to it.
- Chains of repeaters run north and south from the trunk's end, and every
  partition's clock pin gets a BUFx8 beside it on the nearest one.
- A partition's registers are clocked at its pin's arrival plus its
  insertion delay, which its slow view gives as the mean of its shortest
  and longest clock tree path (a placed view counts as zero). The top's
  tree gets BUFx4 cells after the trunk until its registers' mean arrival
  reaches the latest partition's registers.
- The tree builder balances the gated branches against the free ones only
  coarsely, so each leaf buffer whose registers arrive early gets BUFx4
  cells ahead of it, about 30 ps each, up to the 80th percentile of the
  top's ``core_clk`` registers, or to 40 ps under the latest register where
  that is later. With the 80th percentile alone, one port register stood
  56.4 ps after the mean at SS on the global route (limit 53.3 ps,
  ``runs/route/top_closure.rst``).
- Once the leaves have set the top's mean arrival, each partition that is
  still early gets BUFx4 cells ahead of its pin. Aligned before the leaves,
  the routed slices' registers stood about 117 ps before the top's.
- ``reg_clk`` is divided from ``core_clk`` outside the block and timed with
  it in phase, but its own tree is far shorter, so BUFx4 cells are added at
  its root, after the leaves as well, until its mean arrival at the slow
  corner is within 15 ps of ``core_clk``'s.

On the placed top of A0 the leaf buffers took the top's ``core_clk``
registers from 879 of 2,430 over 53 ps from the mean (1,020 to 1,245 ps at
SS) to 64 (1,121 to 1,245 ps), with 430 buffers. The whole tree is deep:
the partitions' insertion delay is about 430 ps. With BUFx12 repeaters every
40 um the top's registers arrived at about 1,021 ps; with BUFx16f every
100 um, at about 850 ps, and hold after repair went from -102.6 ps to
-84.1 ps on the same placement (1 of 2,430 registers over 53 ps from the
mean in both).

At that latency the 5% derates alone part a link input's launch, which
counts from the mean arrival, from its register's capture by about 90 ps,
so every link input needs about 100 ps of hold delay. The top's hold
repair ran out of buffers (RSZ-0060 after some 3,160) with BUFx cells
alone, so the kit's hold buffers HB1xp67 to HB4xp67, which the platform
bars with every ``*xp*`` cell, are freed for it. Hold after the tree then
reads +9.7 ps with 2,770 buffers, and 0 of 2,430 registers lie over 53 ps
from the mean.

Scan chains
===========

Every flop but the top's reset synchronizers becomes its SDFH twin at the
floorplan, and the chains are stitched after global placement
(``flow/lib/scan.tcl``). A clock domain's flops are cut by height into one
band for each chain. A chain runs east along the lower half of its band and
back west along the upper half, so that it starts and ends at the west edge
beside the level's scan pins, and each scan port has a BUFx4 beside its
pin, so that no chain flop drives or loads the top's wire to a port. At the
placement of the trial netlist the
chains ran in rows from the south-west corner and ended wherever the last
row did, and the flat path from the top's ``scan_in[10]`` pin to the first
flop of a chain in slice 3 missed by 230 ps. The ``shift`` stage then
repairs hold in the shift mode (``constraints/<level>.shift.sdc``, one
100 MHz clock, ``scan_en`` at 1), which the functional repair does not see.

The top's scan ports lie on the north edge and its partitions' scan pins on
their west edges, up to 330 um away (``scan_in[9]`` to slice 3). The wire
otherwise runs over the partitions, where no repair buffer can stand, so
the placement stage puts a BUFx12f every 100 um down the west strip on each
port net that reaches a partition pin, 28 in A0.

.. list-table:: Chains
   :header-rows: 1

   * - level
     - chains
     - clock
   * - ``are_slice``
     - 0 and 1 (``scan_in[1:0]``)
     - ``core_clk``
   * - ``are_sequencer``
     - 0 to 2
     - ``core_clk``
   * - ``are_top``
     - 0 to 2 through the sequencer, 3 to 10 through slices 0 to 3, 11 to 14
       on its own ``core_clk`` flops, 15 on its ``reg_clk`` flops
     - ``core_clk``, ``reg_clk``

Routing
=======

The ``groute`` stage removes the non-default rules that the tree builder
puts on its root nets (the global router otherwise gives them up one net at
a time, each after a full round of congestion iterations) and routes
globally with 15 congestion iterations (10 at the top). The partitions
derate every layer by a quarter. The top derates M2 to M6 by 5% and M7 not
at all, because its channels carry the lane buses and M7 has already lost
its reserved third. Slew, load and setup are repaired on the global route's
parasitics, the placement is legalized and routed again in a fresh session
with 60 congestion iterations, and the ``route`` stage runs the detailed
router for up to eleven iterations. The slice also repairs hold in the
first session, and repairs slew, load, setup and hold once more on the
fresh route inside an incremental global route, because that route detours
nets that the first one did not (``groute_hold`` and
``repair_after_reroute`` in its ``setup.tcl``). The ``final`` stage
fills every row with FILLER cells (decap cells put in after routing can
break spacing to wires), writes the database, the DEF and the netlist, and
extracts the parasitics. It then reads the constraints again, because the
port budgets count from the mean clock arrival that they take when they
are read: read before the extracted wires, the reference register of the
slice arrived 16 ps before sign-off's. ``flow/lib/stream.py`` then writes the GDS with
KLayout from the DEF and the kit's cell layouts, and at the top with the
partitions' own GDS. The register files have no layout and stay empty
cells. An engineering change on the routed database is a script under
``eco/<level>/``, applied by ``flow/<level>/eco.tcl``, and the final stage
then starts from it. That stage extracts the routed database in a session
of its own (an extraction drops the detailed router's patches from the
database that it runs on) and times it on that extraction at both corners.
It then opens an incremental global route, runs the scripts in name order,
legalizes with every unchanged cell locked, removes the detailed
wires of every net of a new, resized or moved cell (a change of threshold
voltage alone keeps them), closes the incremental route, routes in detail
again (three iterations unless a script sets more) if any cell changed, and then runs the scripts'
``eco_after_route`` step if one is defined. Where the router stops with
DRT-1231 at a pin without an access point, the wires of that pin's net are
removed and the route runs again in the same session. On the routed slice of
A0 it stopped so at the SE pin of a flop beside new cells, and the retry
ended with 222 markers (run record *Slice closure*). The incremental route starts
without the routes of the nets that it did not route itself, so its own
estimate is not used for timing: on trial t3 it read +12.1 ps of setup where
the extraction reads -308.3 ps. The top has no script at
present, so its final stage starts from the detailed route. The slice's
script repairs slew and load, then setup with the level's margin, then hold
without spending setup slack. The unchanged nets keep their extracted
wires, and the nets that the repair changes are timed on the placement's
estimate, so slew and load are repaired to 10% under their limits, and once
more after the hold repair, which loads some nets again. That repair counts
a net repaired when the placement's estimate of its fix is within the
limit, and on the routed slice of A0 it left 16 pins over 320 ps. A second
script (``eco/are_slice/20_slew.tcl``) therefore sizes up each driver whose
output is still over the limit on the extracted wires, or puts a buffer
after it where its family has no larger cell, gives the far loads of a net
whose driver is within the limit a buffer at their centre, and repairs
setup once more without removing buffers. A trial on the routed
sequencer (55 port buffers, setup and hold repair on the extracted wires:
-199.5 ps to +0.2 ps on the repair's own estimate) was stopped in its
detailed route, which counted 616,492 markers half way through its first
iteration against 21,121 for the route stage's whole first iteration. On
the routed slice of A0 (trial t7, run record *Slice closure*) the stage
took setup from -17.9 ps to +7.5 ps and hold from +5.1 ps to +9.7 ps at
sign-off, with 58 new cells, and its router ended clean after four
iterations.

The top and the slice buffer each input port that meets logic in their
placement stage, before repair: a BUFx4 in front of the pin, unless the port
meets only buffers or the data and scan inputs of flip-flops, or is a clock
port. In the slice these are the 39 command, park and drain inputs
(``park_link`` keeps its synthesis buffer). ``scan_en`` and ``test_mode``,
which the modes hold by case analysis, get no port buffer here: with a BUFx4
in front of ``scan_en``, the repair took the net behind it as constant, and
the routed slice had 1.6 ns of slew at the scan enables. The top leaves them
to the repair, which buffers them as plain nets, and the slice builds the
scan enable's tree at its clock stage (clock trees). The slice's placement
stage first removes the synthesis buffers, named one by one, and keeps every
buffer at a port, among them the scan port buffers of the global stage.
Called with no instance, or with the instances as one list argument,
``remove_buffers`` strips every buffer, which left ``scan_out[0]`` of trial
t7 driven from the last flop of its chain. Each output port of the
top that a partition drives (``scan_out[0]`` to ``scan_out[10]``, the ends
of the partitions' chains) gets a BUFx4 in front of its pin as well. The
top's and the slice's ``groute`` stages also repair hold on the global
route's wires (``groute_hold``): the top's scan paths, repaired on the
placement's estimate, missed by 14 ps at FF once routed globally. The top
then repairs the shift mode as well, in a session of its own with the shift
constraints (``groute_shift_hold``). The functional constraints take the raw
resets as false for hold, so only the shift repair sees the path from
``reg_rst_n`` into its synchronizer's first stage. That path read -14.2 ps at
SS on the global route, because the route's wires put the ``core_clk``
register at the mean arrival, from which the input delay counts, 40 ps
earlier and the synchronizer's ``reg_clk`` pin 11 ps later than the
placement's estimate (``runs/route/top_closure.rst``).

Each routed partition writes its LEF abstract and a timing view for each of
SS, TT and FF, each corner in a session of its own, from the functional
constraints without ``set_driving_cell``, with propagated clocks and
extracted parasitics (``build/<level>/a0/<level>.lef`` and
``<level>_<corner>.lib``).

The top of A0 is built on these views of the routed partitions, so the
partitions are routed first. (Built on the views after the partitions'
trees, the top's masters differed from the final abstracts in the
sequencer's implant obstructions.) The top reads each abstract as it stands.
The view writer opens the abstract's M6 obstruction in front of every M6
signal pin on the partition's west edge, with two M6 pitches of clearance
round each pin: the router keeps 0.072 um between a wire and an
obstruction, which it takes as a wide shape, and one pitch (0.064 um) gave
453 spacing markers at the pins. FastRoute takes a block's obstruction on
one layer as blocking the layer above it as well, so with the abstract's M6
obstruction it kept 484,409 of the top's 1,343,285 M7 resources and sent
the lane wires over the partitions on M3 and M5
(``runs/route/top_closure.rst``). The partitions are
therefore typed as cells while the global router and the repairs that
route incrementally run (``with_blocks_as_cells`` in
``flow/lib/backend.tcl``, for the blocks that a level names in
``global_route_cells``). The router then blocks M6 alone over them and keeps
every M7 resource, and the masters are blocks again before legalization,
the detailed router and the saved database. Until the fifth pass the top
routed against obstructions of its own and gave the partitions their M6
obstruction back after the detailed route, which left 4 spacing markers at
the partitions' west pins in sign-off's count.

A via's horizontal enclosure reaches 0.014 to 0.027 um beyond its track, so
a via on a vertical track just west of a partition lands within the spacing
of the obstruction (0.018 um on M2, 0.072 um on M4 and M6 against a wide
shape). Before the detailed route, the top therefore blocks every M3, M5
and M7 track within that reach of a partition's west edge (two tracks on
each layer, 30 in all) with an obstruction of one wire's width along the
partition's height (``block_edge_tracks`` in ``flow/lib/backend.tcl``).
Windows cut to the pin's own track and 0.072 um either side would have kept
other nets out of them, but left the global router no M6 capacity in the
gcells at the partitions' edges (252 of overflow), so they stay two pitches
wide.
The register files' M4 obstruction hides M5 over them from the slice's
global route in the same way.
