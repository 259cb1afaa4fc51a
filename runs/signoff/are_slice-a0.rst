Slice sign-off, first full pass (A0)
====================================

``make signoff-slice`` ran ``signoff run signoff/are_slice.toml`` (8 jobs,
22 minutes) on the slice of A0 routed by the flow of commit 32b74aa with
the fill of commit aaa5c44: the clock tree, shift-mode hold
repair and global route of ``runs/route/clock_and_global_route.rst``, three
iterations of the detailed router, fill, extraction and the GDS. Its chains
are stitched without the scan port buffers of commit 558afc0, which came
after these databases. It is the
first complete run of every check on a routed level. The verdict is
SIGNOFF FAIL. Fourteen of the checks that failed did so only on their
pending rows, which were then removed: gate-level simulation, equivalence,
the RTL's and the netlist's checks, crossings, placement, macros, grid,
antenna (the kit has none), power, corners, parasitics and the three
constraint checks pass. Structure then passed alone (``--only structure``)
once ``test_mode`` was listed as an unread input of the slice, which it is
by design.

The tool's summary lines::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    FAIL  antenna      0 of 1 items passed, 27 s
    FAIL  placement    4 of 5 items passed, 38 s
    FAIL  grid         7 of 8 items passed, 52 s
    PASS  size         2 of 2 items passed, 53 s
    OPEN  structure    5 of 6 items passed, 56 s
    PASS  design       14 of 14 items passed, 77 s
    FAIL  parasitics   3 of 4 items passed, 168 s
    OPEN  electrical   6 of 13 items passed, 174 s
    OPEN  slack        26 of 36 items passed, 174 s
    FAIL  crossings    2 of 3 items passed, 177 s
    FAIL  corners      11 of 12 items passed, 185 s
    OPEN  lvs          6 of 7 items passed, 250 s
    FAIL  rtl          6 of 7 items passed, 269 s
    FAIL  equiv        6 of 7 items passed, 493 s
    OPEN  clocks       5 of 10 items passed, 634 s
    FAIL  exceptions   3 of 4 items passed, 634 s
    FAIL  constrained  19 of 20 items passed, 634 s
    FAIL  sdc          20 of 21 items passed, 635 s
    PASS  bench        15 of 15 items passed, 790 s
    FAIL  macros       11 of 12 items passed, 791 s
    FAIL  power        3 of 4 items passed, 863 s
    OPEN  routing      4 of 31 items passed, 878 s
    PASS  coverage     3 of 3 items passed, 919 s
    OPEN  drc          3 of 10 items passed, 990 s
    OPEN  ir           0 of 2 items passed, 992 s
    FAIL  gatesim      24 of 25 items passed, 1027 s
    PASS  mutants      2 of 2 items passed, 1031 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    OPEN  record       0 of 1 items passed, 0 s
    SIGNOFF FAIL are_slice-a0 (not signed off): 6 passed; failed: gatesim, equiv, rtl, crossings, placement, macros, grid, antenna, power, corners, parasitics, sdc, constrained, exceptions; open: structure, routing, ir, drc, lvs, slack, clocks, electrical, record; not applicable: frozen, rebuilt, levels, goals, faults
.. list-table:: Figures of the run
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, SS / TT / FF
     - -425.9 / -153.3 / -51.2 ps
   * - setup slack, shift, SS
     - +6,047.9 ps
   * - hold slack, every mode and corner
     - -118.8 ps (scan inputs between gated branches)
   * - clock latency, skew, slew at TT
     - 480 ps, 181.8 ps, 269.6 ps
   * - port registers from the mean arrival
     - up to 135 ps at SS (limit 53 ps)
   * - router markers, DRC markers, LVS shorts
     - 633, 70, 60
   * - wire length, vias
     - 334,368 um, 430,934
   * - placed cells, utilization
     - 32,583, 55.5%
   * - power (workload), of it register files
     - 67.8 mW, 49.1 mW
   * - static drop VDD, VSS (limit 0.6%)
     - 1.86%, 1.18%

What is open, and why:

- Routing, DRC and LVS: the detailed route was stopped after three
  iterations with 644 markers (633 by the sign-off checker), all in the
  middle of the slice around the pair of 64x64 register files, where global
  route overflowed. The shorts and the deck's M4 and M5 spacing markers come
  from the same wires.
- Slack: there is no repair after global route or on the routed database in
  this pass. The worst setup path runs from ``g_pipe[1].u_result_gate.enable_reg``
  to ``tx1_lanes[6]_reg``, with single-strength outputs driving long routed
  wires (slews of 230 to 280 ps).
- Electrical: ``scan_en`` reaches 3,212 pins with no buffer tree. It is
  constant in function, so repair left it, and its slew is 135.7 ns.
- Clocks: the tree was built on M5 estimates and routed on M4 to M6; its
  slew is 269.6 ps at TT on 100 clock pins, and the port registers lie up to
  135 ps from the mean arrival.
- Drop: 1.86% on VDD at the register files, against the slice's share of
  0.6%. The register files are counted at 3 mW each by the specification,
  and the grid under them has only the M5 and M6 straps.
- Record: no figures are recorded while the run fails.

Second pass
===========

``make signoff-slice`` ran again (4 jobs, 29 minutes) on the slice routed by
the flow of commit 80d2569: ``scan_en`` and ``test_mode`` buffered as plain
nets, M5 straps every 2.7 um, BUFx12 clock buffers for the register files,
repair of slew, load and setup on the global route's parasitics with a
second global route (overflow 2,455), and four iterations of the detailed
router (19,267, 4,939, 4,385 and 809 markers). The netlist is that of
commit 254057b. The verdict is SIGNOFF OPEN: 20 checks pass, and what fails
stands on the pending list. Structure and electrical's ``scan_en`` miss are
gone, and the drop fell from 1.86% to 0.83%.

::

    SIGNOFF OPEN are_slice-a0 (not signed off): 20 passed; open: routing, ir, drc, lvs, slack, clocks, electrical, record; not applicable: frozen, antenna, rebuilt, levels, goals, faults

.. list-table:: Figures, first and second pass
   :header-rows: 1

   * - figure
     - first pass
     - second pass
   * - setup slack, func, SS / TT / FF
     - -425.9 / -153.3 / -51.2 ps
     - -316.9 / -59.5 / +27.7 ps
   * - setup endpoints missed at SS
     - 1,565 of 6,880
     - 407 of 6,880
   * - hold slack, every mode and corner
     - -118.8 ps
     - -102.7 ps (686 endpoints at FF, scan inputs)
   * - clock latency, skew, slew at TT
     - 480 ps, 181.8 ps, 269.6 ps
     - 481 ps, 153.7 ps, 308.9 ps (64 of 3,193 pins)
   * - port registers from the mean arrival at SS
     - up to 135 ps
     - up to 91.4 ps (41 of 551)
   * - slew over Liberty's 320 ps at SS
     - 4,260 pins (``scan_en``)
     - 563 pins, worst 751 ps
   * - router markers, DRC markers, LVS shorts
     - 633, 70, 60
     - 807, 60, 76
   * - wire length, vias
     - 334,368 um, 430,934
     - 331,802 um, 433,658
   * - placed cells, utilization
     - 32,583, 55.5%
     - 32,730, 56.3%
   * - power (workload)
     - 67.8 mW
     - 68.0 mW
   * - static drop VDD, VSS (limit 0.6%)
     - 1.86%, 1.18%
     - 0.83%, 0.80%

What is open, and why:

- Slack: the worst setup path runs from ``g_pipe[1].line3[0]_reg`` to an
  adder operand (``g_pipe[1].g_lane[1].u_add.b[14]_reg/D``) through the
  congested middle of the slice. The repair on the global route reached
  -145 ps by its own estimate, and the second global route, which detours
  around the middle register files, lost the rest. Hold misses sit on scan
  inputs between gated branches (``g_pipe[1].lanes3[15]_reg`` to
  ``s5_inf_reg/SI``), which the routed database has not repaired.
- Routing, DRC and LVS: 807 router markers, 60 deck markers and 76 shorts,
  all between x = 84 and 104 um around the early buffer's register files.
- Clocks: 64 flops behind clock gates see up to 308.9 ps of clock slew at
  TT, and 41 port registers lie more than 53 ps from the mean.
- Electrical: 563 pins over 320 ps of slew, and ``cmd0_valid`` and
  ``cmd1_valid`` reach logic with no buffer between.
- Drop: 0.83% on VDD and 0.80% on VSS at ``u_early_low.u_macro``, against
  0.6%.

Fourth routing pass
-------------------

``make signoff-slice`` (4 jobs, about 32 minutes) on the slice of A0
routed by the flow of commit 3f31c82: register files sorted by bit half,
repair up to 62% at the global route (overflow 17), four iterations of the
detailed router (117 markers), netlist of commit 254057b
(``runs/route/fourth_pass.rst``)::

    SIGNOFF OPEN are_slice-a0 (not signed off): 20 passed; open: routing, ir, drc, lvs, slack, clocks, electrical, record; not applicable: frozen, antenna, rebuilt, levels, goals, faults

.. list-table:: Figures of the run
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, SS / TT / FF
     - -502.1 / -13.7 / +182.6 ps
   * - setup endpoints missed at SS
     - 196 of 6,880, worst ``g_pipe[1].g_lane[2].u_add.a[16]_reg`` to
       ``s5_exp[6]_reg`` inside one adder; outputs -37.3 ps
       (``tx1_lanes[6]``)
   * - hold slack, func, SS / TT / FF
     - -74.2 / -77.8 / -78.8 ps (750 endpoints at FF, scan inputs)
   * - clocks
     - slew 285.7 ps at TT at 193 of 3,193 pins; port registers up to
       86.1 ps from the mean (37 of 552)
   * - drop, VDD / VSS
     - 0.83 / 0.80% at ``u_early_high.u_macro``; own check with the
       register files' current along their pins 0.66 / 0.48%, worst at a
       clock buffer beside the high-half pair
   * - router markers in sign-off's count, shorts, deck markers
     - 25 shorts among them; LVS 10 shorts; deck 2 markers (M4.S.1)
   * - slew over 320 ps at SS
     - 417 pins (worst 643.2 ps)
   * - power
     - 67.9 mW at TT on the workload

Fifth routing pass, from a clean checkout
-----------------------------------------

``make -j3 signoff`` on a fresh clone of commit 7c8b567 (4 jobs a sign-off
run): the repaired placement routed globally in a session of its own (no
overflow), the detailed router bounded at iteration 10, which it did not
reach (0 markers after iteration 7), netlist of commit 254057b
(``runs/route/fifth_pass.rst``). The run in the make was SIGNOFF FAIL
only on the pending rows of routing, drc and lvs, under which nothing
failed any more. With those rows removed (commit fced818) the same layout
was signed off again (4 jobs, 29 minutes)::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 39 s
    PASS  size         2 of 2 items passed, 50 s
    PASS  grid         7 of 7 items passed, 50 s
    PASS  structure    7 of 7 items passed, 53 s
    PASS  design       14 of 14 items passed, 76 s
    PASS  lvs          7 of 7 items passed, 181 s
    PASS  crossings    2 of 2 items passed, 277 s
    PASS  rtl          6 of 6 items passed, 453 s
    PASS  equiv        6 of 6 items passed, 597 s
    PASS  parasitics   3 of 3 items passed, 768 s
    OPEN  electrical   6 of 13 items passed, 769 s
    OPEN  slack        28 of 36 items passed, 769 s
    PASS  corners      11 of 11 items passed, 769 s
    PASS  routing      6 of 6 items passed, 1058 s
    PASS  bench        15 of 15 items passed, 1065 s
    PASS  coverage     3 of 3 items passed, 1138 s
    PASS  power        3 of 3 items passed, 1342 s
    OPEN  clocks       5 of 10 items passed, 1381 s
    PASS  exceptions   3 of 3 items passed, 1381 s
    PASS  constrained  19 of 19 items passed, 1381 s
    PASS  sdc          20 of 20 items passed, 1382 s
    PASS  macros       11 of 11 items passed, 1500 s
    OPEN  ir           0 of 2 items passed, 1584 s
    PASS  gatesim      24 of 24 items passed, 1624 s
    PASS  drc          3 of 3 items passed, 1707 s
    PASS  mutants      2 of 2 items passed, 1725 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    OPEN  record       0 of 1 items passed, 0 s
    SIGNOFF OPEN are_slice-a0 (not signed off): 23 passed; open: ir, slack, clocks, electrical, record; not applicable: frozen, antenna, rebuilt, levels, goals, faults

.. list-table:: Figures of the run
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, SS / TT / FF
     - -377.9 / +24.8 / +134.8 ps
   * - setup endpoints missed at SS
     - 179 of 6,880, worst ``g_pipe[1].g_lane[2].u_add.a[16]_reg`` to
       ``s5_small[0]_reg`` inside one adder; outputs -40.9 ps
       (``tx0_lanes[100]``)
   * - hold slack, func, SS / TT / FF
     - -50.4 / -60.5 / -63.8 ps (698 endpoints at FF, scan inputs of the
       port registers)
   * - clocks
     - slew 183.9 ps at TT at 195 of 3,193 pins; port registers up to
       83.1 ps from the mean at SS (67 of 552)
   * - drop, VDD / VSS
     - 0.83 / 0.80% at ``u_early_high.u_macro``
   * - routing, deck, LVS
     - 0 violations, 0 shorts, 0 opens; deck and LVS pass
   * - slew over 320 ps at SS
     - 380 pins (worst 631.9 ps)
   * - power
     - 67.9 mW at TT on the workload
   * - wire length
     - 301,740 um
