Sequencer: estimates scaled to the extraction (A0, run11 and run12)
===================================================================

The sequencer of the RTL of 07887d3 routed with 0 markers and read -9.5 ps
of setup at its global route, but -106.2 ps on the extraction of its
detailed route (``u_tags.ready_q[19]``), and its routed change could not
close that much: every repair before the detailed route timed the wires
short. This record measures how short, scales the estimates by the
measured factors, and gives the runs that followed.

Measurement
-----------

``scripts/rc_correlation.tcl`` (``LEVEL=are_sequencer STAGE=route``, 4
threads) reads the routed database of that run, writes the placement's
and a fresh global route's estimates with the kit's layer values, and
extracts the routed wires with the kit's extraction rules;
``scripts/rc_correlation.py`` compares them net by net. Its output on
that run::

  nets extracted: 35169
  placement: 4628 nets over 4 fF, extracted over estimated: capacitance median 1.299, resistance median 1.220; all nets' capacitance 1.271
  groute: 4954 nets over 4 fF, extracted over estimated: capacitance median 1.211, resistance median 1.087; all nets' capacitance 1.130
    groute   0-4 fF:  30215 nets, capacitance ratio 0.984
    groute   4-8 fF:   2817 nets, capacitance ratio 1.190
    groute  8-12 fF:   1155 nets, capacitance ratio 1.217
    groute 12-16 fF:    500 nets, capacitance ratio 1.172
    groute 16-20 fF:    245 nets, capacitance ratio 1.170
    groute 20-24 fF:    137 nets, capacitance ratio 1.204
    groute 24-28 fF:     62 nets, capacitance ratio 1.193
    groute 28-32 fF:     29 nets, capacitance ratio 1.205
    groute   32+ fF:      9 nets, capacitance ratio 1.228

Every net over 4 fF reads about 1.2 times its global route's capacitance
and 1.09 times its resistance, across all lengths, so the loss is not a
few detoured nets but the layer values: the kit's values come from the
correlation of other designs, and the sequencer's dense tags column
couples more. The short nets (under 4 fF) read about their estimate.

Change
------

``flow/are_sequencer/setup.tcl`` sets ``rc_scale {1.21 1.09}``;
``set_parasitics`` (``flow/lib/common.tcl``) multiplies the kit's layer
values of M2 to M7 by these factors (run11), and from run12 the signal
wires' average values that the placement's estimate reads as well. The
extraction that the routed change and the final stage read is not
touched. Two more changes came with run11: the flag rows' clock gates are
ICGx2 instead of ICGx1 (``flow/are_sequencer/clock.tcl``; run10's sign-off
read 66.2 ps of clock slew at TT behind the ICGx1, against 60 ps), and the
routed change routes in a session of its own that reads the changed
database, and again in a new session after DRT-1231 with the failing
pin's net unrouted (``flow/lib/eco_route.tcl``).

run11
-----

Flow of this record without the placement's scaling, 8 threads, from the
floorplan.

.. list-table:: setup at SS (ps), sequencer A0
   :header-rows: 1

   * - stage
     - kit's values (RTL 07887d3 run)
     - run11 (scaled layer values)
   * - global route, before repair
     - -89.6
     - -168.9
   * - global route, after repair
     - -9.5
     - -44.5 (the repair's own route: -12.7)
   * - detailed route, extracted
     - -106.2
     - -31.4
   * - routed change, its own view
     - +20.1
     - +20.2
   * - routed change, detailed route
     - stopped, DRT-1231
     - 0 markers, first session
   * - final stage, extracted
     - not reached
     - -48.4 (``write_line_q[1]`` to ``u_tags.ready_q[16]``)

The estimate now reads the detailed route 13 ps on the safe side instead
of 97 ps short. The routed change still times its changed nets on the
placement's estimate, which in run11 kept the kit's average values (1.27
times short on capacitance), and the final stage read 68.6 ps below the
change's own view; the worst path runs through three repair buffers of
the change with 18 to 42 fF of wire. Hold at the change's view stayed at
-9.7 ps on one flag row's scan input (``u_flags.g_row[1].row_q[4]/SI``),
whose launching flop the setup repair had swapped to SLVT; the final stage
reads +10.0 ps of hold.

A second round of changes from run11's ``eco.odb`` stopped in its repair::

  [ERROR RSZ-0074] Failed to build tree from global routes for pin '_32402_/Y' and net '_09935_' at grid (93765, 13965): found route to 1 pins, expected 4

so the make flow keeps one round.

run12
-----

The flow of this record with the placement's scaling, and with slew, load
and setup repaired once more on the fresh global route of the repaired
placement (``repair_after_reroute``, 10% slew margin), 8 threads, from the
floorplan (build folder of its own, logs
``make_run12.log`` and ``are_sequencer/a0/*.log``).

.. list-table:: setup at SS (ps), sequencer A0
   :header-rows: 1

   * - stage
     - run11
     - run12
   * - placement
     - +7.5
     - -22.3
   * - global route, before repair
     - -168.9
     - -74.9
   * - global route, after repair and its reroute
     - -44.5
     - -34.0 (fresh route of the repaired placement -23.7)
   * - detailed route, extracted (0 markers)
     - -31.4
     - -15.8
   * - routed change, its own view (nets changed)
     - +20.2 (432)
     - +20.4 (98)
   * - routed change, detailed route
     - 0 markers
     - 0 markers, first session
   * - final stage, extracted
     - -48.4
     - -21.0
   * - hold at the final stage
     - +10.0
     - +9.3
   * - utilization at the final stage
     - 
     - 60.3%

The worst path of run12 at every stage from the global route on is the
owed-pair search: ``owed_scan_line[0]`` through the tags' line compare
(an XOR2 per bit after three fan-out buffers of 10 loads each) into
``owed_pair_entry[1]``, about 25 cells and 900 ps of the 1,066.7 ps cycle
from the flop's output to the capture's setup. Seven endpoints miss, all
``owed_pair_entry``.

A trial change stage on run12's ``route.odb`` (``r12e``) repaired setup to
60 ps instead of 20 ps: its own view read +60.4 ps after 1,104 changed nets,
and the final stage -19.0 ps on the same path, so a wider margin buys 2 ps
for ten times the rerouted nets, and hold on a flag row's scan input read
-11.5 ps in the change's view (+9.4 ps at the final stage). The margin
stays at 20 ps. The remaining miss is the search's logic depth, which the
routed flow cannot take out; it needs the search registered once more in
the RTL.

``signoff run --only slack,clocks,routing,electrical,drc,lvs,ir,antenna,placement,macros,grid,corners,parasitics``
on run12's final database and GDS (``--out build/signoff/run12-pd``)::

  PASS  placement    4 of 4 items passed
  PASS  grid         7 of 7 items passed
  FAIL  lvs          7 of 8 items passed
  ERROR ir           0 of 1 items passed
  OPEN  electrical   12 of 13 items passed
  FAIL  parasitics   0 of 3 items passed
  OPEN  slack        29 of 30 items passed
  PASS  corners      11 of 11 items passed
  PASS  routing      6 of 6 items passed
  FAIL  clocks       10 of 11 items passed
  FAIL  drc          3 of 4 items passed

- clocks, drc and lvs fail only on their stale rows in ``signoff/pending``
  ("nothing fails under the pending row ... remove the row"): the flag
  rows' clock slew is met behind the ICGx2, the deck and the traced LVS
  are clean. The rows are removed.
- slack: setup -21.0 ps in function at SS (7 of 8,302 endpoints), hold
  met in every mode and corner.
- electrical: the responses ``rx0_credit``, ``rx0_hold``, ``rx1_credit``
  and ``rx1_hold`` meet logic at the pins with no buffer (the place stage
  buffered registered outputs only); no pin is over Liberty's slew.
- parasitics and ir: the useful-skew buffers and their clock nets carried
  the same names (``skew_0_any_entry_reg8351``), so the netlist declared a
  wire and a cell of one name; the drop analysis stopped in its
  flattening (``ERROR: Cannot add cell `\skew_0_any_entry_reg8351' because
  a signal with the same name was already created``) and five nets read
  without parasitics.

Both causes are fixed in the flow (``flow/are_sequencer/place.tcl`` buffers
every output that a cell other than a buffer drives,
``flow/are_sequencer/clock.tcl`` names the skew nets ``<buffer>_clk``), and
run13 starts from the placement with them.

Run13: buffered responses and named skew nets
---------------------------------------------

Run13 is the flow of run12 with the two fixes above, built from synthesis in
a clean build folder at 8 threads (``make gds-sequencer``). It repeats
run12's placement exactly (-22.3 ps), and its repaired global route meets
setup.

.. list-table:: Sequencer of A0, run12 and run13
   :header-rows: 1

   * - figure
     - run12
     - run13
   * - setup at the placement
     - -22.3 ps
     - -22.3 ps
   * - setup at the global route (after repair and reroute)
     - -34.0 ps
     - 0.0 ps (met at the 20 ps margin)
   * - setup on the detailed route (extraction)
     - -15.8 ps
     - -14.7 ps
   * - nets changed by the routed change stage
     - 
     - 107 (94 wires removed), 0 markers
   * - setup at the final stage
     - -21.0 ps
     - +15.05 ps
   * - hold at the final stage
     - +9.3 ps
     - +9.2 ps
   * - utilization at the final stage
     - 60.3%
     - 60.4%
   * - placed cells
     - 
     - 35,874 (30,966 logic cells in sign-off's count)

The change stage's own view read +20.2 ps after one setup pass and +6.7 ps
of hold after one hold pass, and the final stage's extraction agreed within
5 ps (``eco:`` lines of ``eco.log``).

``signoff run signoff/are_sequencer.toml -D revision=a0 -j 5`` on run13
(``build/signoff/are_sequencer-a0``) passed 21 checks: placement, size,
structure, grid, design, equiv, crossings, lvs, corners, routing, coverage,
exceptions, constrained, clocks, sdc, bench, power, gatesim, drc and
mutants. Setup +15.0 ps and hold +9.2 ps at sign-off, clock slew, port
registers, slew and port buffers, parasitics and the drop pass. The checks
slack, electrical, parasitics and ir failed only on their pending rows
("nothing fails under the pending row"), which are removed. Two items
remain:

- rtl failed on two registers, ``g_egress[0].u_egress.next_kind[2]`` and
  ``g_egress[1].u_egress.next_kind[2]``. Synthesis keeps bit 2 of each
  egress slot's kind under the names of the flattened slot array and its
  next-state net (``slot_header_q[0][104]``, ``slot_header_d[19]``), so the
  comparison paired those 14 RTL registers with nothing and started them
  from free values. They are listed under ``[[retimed]]`` in
  ``signoff/are_sequencer.toml``, and ``--only rtl`` then passed with 3 of
  12,037 compare points on 20,000 random cycles
  (``build/signoff/seq-rtl``). Its note says that the random cycles never
  changed ``g_egress[1].u_egress.next_kind[2]``, so bit 2 of link 1's slot
  kinds is compared only at its reset value: a weakness of this check,
  listed in the README.
- goals: the outline of 7,915 um2 against 6,530 um2 (pending row
  ``are_sequencer:goals:die_area_um2``).

Run13 repeated on a new machine
-------------------------------

The sequencer of A0 was built again from synthesis in an empty build
folder at 8 threads, beside the slice, on run13's flow. It repeated run13:
the change stage's setup pass read +20.2 ps and its hold pass +6.7 ps with
107 nets of changed cells, the router ended with 0 markers, and the final
stage read +15.05 ps. ``make signoff-sequencer``
(``build/signoff/are_sequencer-a0``) says SIGNOFF OPEN with 27 checks
passing, on the bench of the K5 replay:

.. list-table::
   :header-rows: 1

   * - figure
     - run13
     - repeat
   * - setup at SS
     - +15.0 ps
     - +15.0 ps
   * - hold at FF
     - +9.2 ps
     - +9.2 ps
   * - drop
     - 0.139%
     - 0.139%
   * - placed cells
     - 35,874
     - 35,874
   * - open
     - goals (outline)
     - goals (outline)
