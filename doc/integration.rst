==============================
Dachstein-ARE integration notes
==============================

The engine is delivered as one hard block, ``are_top``, with its partitions
inside. It connects to the tile's mesh router by two links on its west edge,
to the tile fabric by an AXI4-Lite slave and a barrier sideband on the western
half of its north edge, and to the test controller by 16 scan chains. The
ports and registers are given in the interface description
(*Dachstein-ARE interface*); this note gives what the tile needs to place,
clock and feed the block.

Placement in the tile
=====================

The outline and the pin positions are derived in the floorplan document
(*Dachstein-ARE floorplan*). The west edge carries the link pins, link 0 from
the north-west corner and then link 1, each in bit order with ``rx_flit[i]``
beside ``tx_flit[i]``; the router's pins should face them in the same order.
The control pins lie on the western half of the north edge. Revision B0 has
the same west and north pins at the same positions, and gives the east tenth
of the width to the matrix engine.

The block routes up to M7 and leaves every third M7 track free over its whole
area for the die's mesh wires. M8 and M9 carry its power straps, which the
tile's bumps feed directly.

Clocks and resets
=================

``core_clk`` (937.5 MHz) and ``reg_clk`` (468.75 MHz) are synchronous:
``reg_clk`` is divided from ``core_clk`` outside the block and rises with
every second ``core_clk`` edge, and the two are timed together with no
synchronizer between them. The tile must deliver them with the phase
relation the block's constraints assume (``reg_clk`` as a clock of its own
port, in phase with ``core_clk``). Inside the block, ``reg_clk`` is delayed
at its root until its mean arrival at the registers matches ``core_clk``'s,
so the two pins must arrive together at the block's edge.

``core_rst_n`` and ``reg_rst_n`` are asynchronous and active low. Each must be
held low for at least 5 edges of its own clock with both clocks running. The
block's outputs are defined from the fifth edge after the reset input falls,
so the router and the fabric must ignore them until then. Because the AXI
outputs are not forced low at once, ``reg_rst_n`` must not be the fabric's
ARESETn unless the fabric waits those 5 edges.

Software
========

After power-up ``linkN_ready`` stays low until software applies a
configuration with ENABLE set. Epochs are started and changed by the two-step
procedure of the specification (Starting and changing epochs), on all 64
tiles; after a core reset of any tile, software recovers with a new epoch on
all tiles. Every tile's host loads the lines of an epoch in one common order.

Known open faults of the protocol
=================================

Two deadlocks of the end-to-end credit scheme are open (the design review,
M1 and M3): loads of two partners reordered by holds can exhaust each other's
credits, and held loads can fill the router buffers toward both tiles of a
pair. Until they are fixed, the tile should not rely on the engine for
traffic in which the hosts of partner tiles run more than about ten lines
apart.

Hand-off views
==============

The views for the tile (GDS, LEF abstract, Liberty timing model for each
corner, pin placement, netlist, SPEF and SDC) are built by the flow once the
block is routed. At this stage only the placed databases and the partitions'
placed views exist, which are not fit for sign-off.
