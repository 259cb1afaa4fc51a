===============================
Dachstein-ARE integration notes
===============================

The engine is delivered as one hard block, ``are_top``, with its five
partitions inside (one ``are_sequencer`` and four ``are_slice``). It connects
to the tile's mesh router by two links on its west edge, to the tile fabric by
an AXI4-Lite slave and a barrier sideband on the western half of its north
edge, and to the test controller by 16 scan chains. The ports and registers
are given in the interface description (*Dachstein-ARE interface*). This note
gives what the tile needs to place, feed, clock, reset and program the block
in each revision.

Outline and pins
================

Both revisions come from one netlist. B0 is A0 in a narrower outline, so that
the east tenth of the tile's width goes to the matrix engine.

.. list-table::
   :header-rows: 1

   * - item
     - A0
     - B0
   * - outline (um)
     - 213.30 x 351.00
     - 191.97 x 351.00
   * - west edge
     - link 0 from the north-west corner, then link 1, on M4 and M6
     - same pins, positions, layers and order as A0
   * - north edge
     - clocks, resets, scan, barrier, AXI4-Lite, ``irq`` between x = 21.6
       and 95.99 um, on M5 and M7
     - same as A0
   * - east and south edges
     - no pins
     - no pins

Each link's pins run in bit order with ``rx_flit[i]`` beside ``tx_flit[i]``,
after the six control pins of the link (``rx_valid``, ``tx_valid``,
``rx_credit``, ``rx_hold``, ``tx_credit``, ``ready``). The router's pins should
face them in the same order, so that the 2,188 link wires cross no other. The
pin table of the hand-off views gives every pin's side, layer, position and
order.

Routing over the block
======================

The block routes on M1 to M7 and keeps every third M7 track free over its whole
area for the die's north-south mesh wires. The abstract marks M1 to M7 as
obstructed except for those tracks. M8 and M9 carry the block's power straps
and nothing else. The tile may cross the block on M8 and M9 only between the
straps, and on the reserved M7 tracks.

Power
=====

The block has one supply, ``VDD`` and ``VSS``, at the kit's nominal voltage. Its grid has M8
straps 1.6 um wide, one of each net on a 5.4 um pitch, and M9 straps joined to them. The abstract gives the
M8 and M9 straps as the supply pins.

The drop figures assume the die's bumps directly above the block: one bump for
each rail on a 40 um pitch, VDD at x, y = 20 + 40i, 20 + 40j um and VSS at
40 + 40i, 40 + 40j um in the block's coordinates, each a 16 um pad feeding
the M9 straps under it. A tile that feeds the block differently must redo the
drop analysis. The limit of 3% per rail is split as 2.4% for the top's own
grid and 0.6% for each partition.

Every drop figure rests on the register files' power of 3 mW each, which is
an estimate, because the kit gives them no power model.

Clocks
======

.. list-table::
   :header-rows: 1

   * - clock pin
     - frequency
     - use
   * - ``core_clk``
     - 937.5 MHz
     - links, sequencer, slices, status and counters
   * - ``reg_clk``
     - 468.75 MHz
     - AXI4-Lite register port

``reg_clk`` must be divided from ``core_clk`` outside the block and rise with
every second ``core_clk`` edge. The two are timed as one synchronous system
with no synchronizer between them, so the two pins must arrive together at the
block's edge. Every clock carries 32 ps of setup and 8 ps of hold
uncertainty in the block's constraints, which must cover the tile's jitter
and the skew between the two pins.

Inside the block every port register is clocked within 53.3 ps of the mean
clock arrival, and the port budgets count from that mean arrival. The views'
SDC gives the mean arrival of each clock as a number. The tile must add it to
its own insertion delay when it times a path to or from the block.

In scan shift both clock pins carry the test clock (100 MHz). Chains stay
inside one clock domain.

Port budgets
============

The budgets are the external part of the core cycle of 1066.7 ps, counted from
the mean clock arrival inside the block.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - external part of the cycle
   * - link data and valid
     - ``linkN_rx_valid``, ``linkN_rx_flit``, ``linkN_tx_valid``,
       ``linkN_tx_flit``, ``linkN_ready``
     - 427 ps
   * - link credits and response
     - ``linkN_tx_credit``, ``linkN_rx_credit``, ``linkN_rx_hold``
     - 480 ps
   * - barrier sideband
     - ``barrier_arrive``, ``barrier_done``
     - 587 ps
   * - register port
     - ``axi_*``, ``irq`` (on ``reg_clk``)
     - 1070 ps
   * - scan and test
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 534 ps in functional mode, 3000 ps in shift

Every input and output of the block is registered at the pins. The inputs
are timed with a ``BUFx4`` driver and the outputs with 5 fF of load on the
link pins and 10 fF elsewhere.

Resets
======

``core_rst_n`` and ``reg_rst_n`` are asynchronous and active low, and each
resets its own clock domain alone. Each must be held low for at least 5 edges
of its own clock with both clocks running. The block's outputs are defined
from the fifth edge after the reset input falls, so the router and the fabric
must ignore them until then. The AXI outputs are not forced low at once, so
``reg_rst_n`` must not be the fabric's ARESETn unless the fabric waits those
5 edges. ``test_mode`` bypasses both reset synchronizers, and must be low in
functional operation.

A register reset alone leaves traffic undisturbed. A core reset alone clears
every line, credit, flag and the applied configuration, and the partner tiles
lose the lines that were in flight with this tile, so software must follow it
with a new epoch on all 64 tiles.

Software start-up and epochs
============================

``linkN_ready`` stays low from reset until software applies a configuration
with ENABLE set, so no router presents a flit to an engine that has not been
configured. An epoch is started or changed on all 64 tiles in two steps
(*Dachstein-ARE specification*, Starting and changing epochs):

1. On every tile, stop issuing loads and barriers, APPLY with ENABLE clear,
   and wait until STATUS reports the pipeline quiet. Then write the tile
   index, the new epoch, the active line count and ENABLE, APPLY, and read
   the applied configuration back.
2. Once all 64 tiles have confirmed, issue loads and barriers.

Flits of another epoch are dropped and flagged in the sticky drop flags, so no tile may exchange while
the tiles disagree on the epoch.

Every tile's host must load the lines of an epoch in one common order, with
barriers at the same places in it, and must load a line only after it has
received that line's previous result. The engine's freedom from deadlock at
full size rests on this order (*Dachstein-ARE protocol model checking*,
Larger sizes). The engine accepts a round's partial for which it has no
end-to-end credit and keeps the sum in its bank until a credit comes (an owed
line), so hosts of partner tiles may run any number of lines apart within
that order.

Open items that concern the tile
================================

The router must meet the obligations of the interface description
(*Dachstein-ARE interface*, Link protocol). It returns each egress credit so
that the pulse is on ``linkN_tx_credit`` at the latest in the third cycle
after the flit was on ``linkN_tx_flit``, and it grants at least 16 egress
credits per link, and it sends no pulse while ``linkN_ready`` is low. A
grant of 17 or more avoids a lost cycle of full rate in a cycle in which an
owed send is picked. The bound of 6 holds on one flit needs a held flit
presented again no later than cycle 4 of its held presentation, which a
router meets by registering the hold and presenting the flit in cycle 3 or
4, ahead of the flits that wait, and no bench test asserts that bound yet.
The README lists what is signed off in each revision.

Hand-off views
==============

``make views REVISION=a0`` and ``make views REVISION=b0`` build the views from
the routed top into ``build/views/<revision>/``:

.. list-table::
   :header-rows: 1

   * - view
     - file
     - made by
   * - layout
     - ``are_top.gds``
     - the final stage's GDS, with both partitions' layouts and fill
   * - abstract
     - ``are_top.lef``
     - OpenROAD's abstract writer, with the occupied layers bloated and the
       reserved M7 tracks left open, and the M8 and M9 straps added as the
       supply pins
   * - timing model
     - ``are_top_SS.lib``, ``are_top_TT.lib``, ``are_top_FF.lib``
     - OpenSTA's timing model writer, one corner a session, from an SDC
       without the input drivers, written at four input slews and joined
       into tables of the input slew, with the derates' cost added to the
       input constraints
   * - netlist and parasitics
     - ``are_top.v``, ``are_sequencer.v``, ``are_slice.v`` and a SPEF of each
     - the final stage of each level, from OpenROAD's extraction with the
       kit's RC rules (one extraction; sign-off extracts each corner itself)
   * - constraints
     - ``are_top.func.<corner>.sdc``, ``are_top.shift.<corner>.sdc``
     - the port constraints of each mode, standalone, with the mean clock
       arrivals written as numbers
   * - pin placement
     - ``are_top.pins.csv``
     - every signal pin with its side, layer, position and order

The timing model gives each input's setup and hold constraints as tables of
the input's slew at 0, 80, 160 and 240 ps, and each combinational arc as a
table of the input's slew and the load (``flow/lib/timing_model.tcl`` writes
the model once for each slew and ``flow/lib/view_merge.py`` joins the
writes). Each such input carries a ``max_transition`` of 240 ps, so that
timing never reads beyond the tables; the tile must meet it. The
constraints also hold what the 5% derates cost the worst path behind each
input, which OpenSTA's model writer leaves out. Each output has one
clock-to-output table over its load, the longest path to the pin, which
serves early and late paths alike, so early paths out of the block read
long. The partitions' views inside the block are written the same way, and
flat timing with the netlists and parasitics of all three levels is the
check (``make flat-timing``); the README says what it reads on the present
build.

The timing model and every timing figure inside the slices rest on the
register files' typical-corner model, which the flow derates by 10% at the
slow and fast corners, so the slices' figures at SS and FF are estimates.
