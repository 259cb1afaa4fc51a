Top sign-off (A0)
=================

``make signoff-top`` ran ``signoff run signoff/are_top.toml`` on the top
of A0 routed by the flow of commit 1b96294 (``runs/route/third_pass.rst``),
with the netlists of commit 254057b, the sequencer of the same flow and the
slice of the flow of commit 80d2569 as hardened blocks, each with its own
sign-off run, GDS, abstract and timing views at SS, TT and FF. It is the
top's first complete run. The first run (8 jobs, 83 minutes, most of it
in the deck) ended::

    SIGNOFF FAIL are_top-a0 (not signed off): 7 passed; failed: gatesim, equiv, rtl, crossings, placement, grid, antenna, power, corners, parasitics, clocks, sdc, constrained, exceptions, goals; open: structure, macros, routing, ir, drc, lvs, slack, electrical, levels, record; not applicable: frozen, faults

Each failed check had passed its own items and failed only on its pending
row from the second pass ("no routed database"), which the rule wants
removed. Structure found two constant outputs (``axi_bresp[0]``,
``axi_rresp[0]``, since the port answers only OKAY or SLVERR) and 25 unread
inputs (``axi_wdata[31:9]``, ``axi_wstrb[3:2]``, since every writable field
lies in bits 8:0). Those are now listed under ``[[allow]]`` with their
reasons, the stale rows are removed, and the open checks have rows with the
figures below. The run was repeated on the same layout (12 jobs, 62
minutes)::

    SIGNOFF OPEN are_top-a0 (not signed off): 22 passed; open: macros, routing, ir, drc, lvs, slack, electrical, levels, record; not applicable: frozen, antenna, faults

Its figures are those of the first run.

.. list-table:: Figures of the run
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, SS / TT / FF
     - -150.1 / +86.9 / +119.2 ps
   * - setup endpoints missed at SS
     - 32 of 6,405, worst ``u_sequencer/rx1_credit`` to
       ``link1_rx_credit_reg/D``
   * - hold slack, func, SS / FF
     - -26.4 / -34.2 ps
   * - hold slack, shift, SS
     - -62.0 ps (``reg_rst_n`` to ``reg_rst_q_reg/D``)
   * - clock latency at SS, skew, slew at TT
     - 900.5 ps, 86.9 ps, 38.6 ps
   * - port registers from the mean arrival
     - within 51.9 ps (limit 53.3)
   * - router markers, DRC markers, LVS shorts
     - 492, 68 (154 of 770 windows), 7
   * - wire length, vias
     - 455,060 um, 181,919
   * - the top's own cells, utilization of its area
     - 15,247, 67.9%
   * - power (workload), the partitions' own runs included
     - 301.1 mW
   * - static drop (limit 2.4%)
     - 7.64% VDD, 6.39% VSS

Passing: gate-level simulation, equivalence, the RTL and netlist checks,
structure, crossings, placement, grid, power, corners, parasitics, clocks,
the three constraint checks, bench, coverage, mutants, design, size, goals,
lock and the rebuilt bump file. The kit has no antenna rules.

What is open, and why:

- Slack: the worst setup path is the accept-or-hold return, from the
  sequencer's ``rx1_credit`` output through the top's wires to
  ``link1_rx_credit_reg`` in the strip. The worst hold paths are the
  slices' lane outputs into the top's link registers and a scan path in the
  strip. No repair has run on the routed database.
- Routing, DRC and LVS: of the router's 492 markers, 453 are the
  partitions' west M6 pins against the top's own M6 obstruction; the
  deck's 68 markers and the 7 shorts lie where the router left markers,
  most near the channel mouth at y = 212 um and at x = 33 um, y = 329 um.
- Drop: 7.64% on VDD. The engine draws 301 mW on 0.074 mm2, about
  4 W/mm2 against the plan's estimate of 2.5 to 3.4 W/mm2, and the top's
  M8 and M9 straps carry it from bumps 40 um apart; the worst point lies
  over slice 1 at x = 117 um, between bumps.
- Macros: the top was built on the partitions' abstracts of their shift
  stage, read without their M6 obstruction; the final abstracts differ in
  the slice's M6 obstruction and in the sequencer's M6 and implant-layer
  obstructions.
- Electrical: 351 pins over 320 ps of slew at SS, and 23 input ports reach
  logic with no buffer.
- Levels: the partitions' own runs are SIGNOFF OPEN.
- Record: no figures are recorded until a run passes.

Fourth routing pass
-------------------

``make signoff-top`` (8 jobs) on the top of A0 built on the routed
partitions' views by the flow of commit 8b8d252, with the slice and the
sequencer of the fourth pass as hardened blocks (each with its own run,
GDS, abstract and timing views at SS, TT and FF) and the netlists of commit
254057b (``runs/route/fourth_pass.rst``).

A first run on this pass's top was stopped in its deck check: the
engineering-change stage had extracted parasitics before saving, which drops
the detailed router's patches, and the routing check read 10,500 M2
minimum-area and 1,244 M3 corner-spacing markers. The stage now takes its
timing from the global route, and the top was rebuilt from its routed
database. The first run's other checks read as the second's. The second run (8
jobs, 76 minutes, most of it in the deck) ended::

    SIGNOFF OPEN are_top-a0 (not signed off): 23 passed; open: routing, ir, drc, lvs, slack, electrical, levels, record; not applicable: frozen, antenna, faults

.. list-table:: Figures of the second run
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, SS
     - -139.9 ps (37 of 6,405 endpoints), ``u_sequencer/rx1_hold`` to
       ``link1_rx_hold_reg/D``
   * - hold slack, func, SS / TT / FF
     - -54.6 / -30.2 / -22.9 ps, ``u_slice1/tx1_lanes[82]`` to
       ``link1_tx_flit[242]_reg/D``
   * - macros
     - pass: the partitions' masters equal their final abstracts
   * - clocks
     - pass
   * - routing (sign-off's count)
     - 15: 6 M6 shorts and 4 M6 spacing markers at the partitions' west
       pins against their own M6 obstruction, 4 M3 spacing markers and
       1 M3 short in the strip
   * - LVS
     - 1 short (VDD and VSS through net12717)
   * - deck markers
     - 2 (M4.S.1 at 141.24, 233.86 um) in 154 of 770 windows
   * - drop, VDD / VSS
     - 7.63 / 6.38% at the partitions' single nodes; own check 1.39 /
       1.83%
   * - slew over 320 ps at SS
     - 331 pins in func, 375 in shift (worst 624.9 ps); 11 scan outputs
       without a buffer

Fifth routing pass, from a clean checkout
-----------------------------------------

``make -j3 signoff`` on a fresh clone of commit 7c8b567 (4 jobs, 105
minutes beside the other runs): the top built on the routed partitions'
final views, global route without overflow, seven iterations of the
detailed router (0 markers in its own count), the engineering-change stage
restoring the partitions' M6 obstruction, netlist of commit 254057b
(``runs/route/fifth_pass.rst``). The verdict is SIGNOFF FAIL: clocks
failed on a port skew of 53.9 ps at SS (limit 53.3 ps, 6 of 2,189 port
registers), and lvs and drc only on pending rows under which nothing failed
any more; those rows were brought up to date afterwards (commits d148b1d
and 99d884f)::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      1 of 1 items passed, 0 s
    PASS  size         2 of 2 items passed, 48 s
    PASS  structure    7 of 7 items passed, 56 s
    PASS  design       14 of 14 items passed, 65 s
    N/A   antenna      the kit has no antenna rules
    PASS  equiv        6 of 6 items passed, 204 s
    PASS  placement    4 of 4 items passed, 241 s
    PASS  crossings    4 of 4 items passed, 258 s
    PASS  grid         7 of 7 items passed, 297 s
    PASS  rtl          6 of 6 items passed, 871 s
    PASS  parasitics   3 of 3 items passed, 1008 s
    PASS  bench        16 of 16 items passed, 1009 s
    OPEN  electrical   8 of 13 items passed, 1010 s
    OPEN  slack        23 of 30 items passed, 1012 s
    PASS  corners      11 of 11 items passed, 1019 s
    PASS  macros       11 of 11 items passed, 1085 s
    PASS  power        4 of 4 items passed, 1088 s
    PASS  coverage     3 of 3 items passed, 1194 s
    FAIL  clocks       12 of 13 items passed, 1315 s
    PASS  exceptions   3 of 3 items passed, 1316 s
    PASS  constrained  19 of 19 items passed, 1316 s
    OPEN  routing      5 of 6 items passed, 1320 s
    PASS  sdc          21 of 21 items passed, 1323 s
    OPEN  ir           0 of 2 items passed, 1607 s
    FAIL  lvs          7 of 8 items passed, 1620 s
    PASS  gatesim      24 of 24 items passed, 1682 s
    PASS  mutants      2 of 2 items passed, 4225 s
    FAIL  drc          3 of 4 items passed, 6290 s
    OPEN  levels       0 of 2 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    OPEN  record       0 of 1 items passed, 0 s
    SIGNOFF FAIL are_top-a0 (not signed off): 22 passed; failed: drc, lvs, clocks; open: routing, ir, slack, electrical, levels, record; not applicable: frozen, antenna, faults

.. list-table:: Figures of the run
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, SS
     - -230.4 ps (32 of 6,405 endpoints), ``rx1_flit[13]_reg`` to
       ``u_sequencer/rx1_hdr[13]``
   * - hold slack, SS / TT / FF
     - -32.1 / -9.8 / -14.9 ps in func; -33.7 ps in shift at SS
   * - clocks
     - port registers up to 53.9 ps from the mean at SS (6 of 2,189);
       met at TT and FF; clock slew met
   * - routing, deck, LVS
     - 4 M6 spacing markers at the partitions' west pins; deck nothing in
       154 of 770 windows; no short
   * - drop, VDD / VSS
     - 7.63 / 6.38% in sign-off's model (``tool:`` row); own check 1.39 /
       1.81%
   * - slew over 320 ps at SS
     - 335 pins in func (worst 597.8 ps), 376 in shift; 11 scan outputs
       with no buffer

The run repeated on the same layout with the clocks row added and the lvs
row removed (commit d148b1d), while the deck's row was still on the list;
it failed on that row alone, and the row was removed afterwards (commit
99d884f)::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      1 of 1 items passed, 0 s
    PASS  size         2 of 2 items passed, 49 s
    PASS  structure    7 of 7 items passed, 56 s
    N/A   antenna      the kit has no antenna rules
    PASS  design       14 of 14 items passed, 81 s
    PASS  placement    4 of 4 items passed, 305 s
    PASS  grid         7 of 7 items passed, 493 s
    PASS  crossings    4 of 4 items passed, 602 s
    PASS  parasitics   3 of 3 items passed, 662 s
    OPEN  electrical   8 of 13 items passed, 663 s
    OPEN  slack        23 of 30 items passed, 666 s
    PASS  corners      11 of 11 items passed, 674 s
    PASS  bench        16 of 16 items passed, 872 s
    PASS  equiv        6 of 6 items passed, 924 s
    OPEN  clocks       12 of 13 items passed, 1050 s
    PASS  exceptions   3 of 3 items passed, 1050 s
    PASS  constrained  19 of 19 items passed, 1051 s
    PASS  sdc          21 of 21 items passed, 1084 s
    PASS  coverage     3 of 3 items passed, 1194 s
    PASS  macros       11 of 11 items passed, 1211 s
    PASS  power        4 of 4 items passed, 1303 s
    OPEN  routing      5 of 6 items passed, 1368 s
    PASS  rtl          6 of 6 items passed, 1374 s
    PASS  lvs          7 of 7 items passed, 1600 s
    OPEN  ir           0 of 2 items passed, 1622 s
    PASS  gatesim      24 of 24 items passed, 2012 s
    PASS  mutants      2 of 2 items passed, 4174 s
    FAIL  drc          3 of 4 items passed, 6150 s
    OPEN  levels       0 of 2 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    OPEN  record       0 of 1 items passed, 0 s
    SIGNOFF FAIL are_top-a0 (not signed off): 23 passed; failed: drc; open: routing, ir, slack, clocks, electrical, levels, record; not applicable: frozen, antenna, faults
