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
