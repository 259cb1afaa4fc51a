Sequencer sign-off (A0)
=======================

Second routing pass
-------------------

``make signoff-sequencer`` ran ``signoff run signoff/are_sequencer.toml``
(4 jobs, 31 minutes) on the sequencer of A0 routed by the flow of commit
80d2569, with the netlist of commit 254057b: an outline of 113.4 x 55.9 um
at the north-west corner of the top, no placement fences, repair on the
global route's parasitics with a second global route (no overflow), and
four iterations of the detailed router (20,325, 8,636, 8,277 and 2,279
markers). It is the sequencer's first complete run.

The first run's verdict was SIGNOFF FAIL, because the checks that passed
still had the pending rows of the first pass ("no routed database"). Those
rows were removed, ``test_mode`` was listed as an unread input of the
sequencer, as it is of the slice (structure then passed alone with
``--only structure``), and the run was repeated (3 jobs, 44 minutes)::

    SIGNOFF OPEN are_sequencer-a0 (not signed off): 21 passed; open: routing, drc, lvs, slack, electrical, record; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

.. list-table:: Figures of the run
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, SS / TT / FF
     - -256.1 / -25.2 / +94.5 ps
   * - setup endpoints missed at SS
     - 502 of 6,192
   * - setup slack, shift, SS
     - +2,915.7 ps
   * - hold slack, every mode and corner
     - -5.7 ps at FF (3 scan inputs)
   * - clock latency, skew, slew at TT
     - 320 ps, 28.0 ps, 18.6 ps
   * - port registers from the mean arrival
     - within 15.9 ps
   * - router markers, DRC markers, LVS shorts
     - 2,238, 164, 93
   * - wire length, vias
     - 282,886 um, 424,402
   * - placed cells, utilization
     - 29,222, 62.0%
   * - power (workload)
     - 11.1 mW
   * - static drop (limit 0.6%)
     - 0.24%

Passing: gate-level simulation, equivalence, the RTL and netlist checks,
crossings, structure, placement, grid, power, drop, corners, parasitics,
clocks, the three constraint checks, bench, coverage and mutants; macros
has nothing to judge in the sequencer.

What is open, and why:

- Slack: the worst setup paths start at the header inputs (``rx1_hdr[10]``
  to ``park_ready_q_reg/D``, and to ``rx0_credit``), whose 135 ps of input
  delay leave little for the header's fan-out to the tags. On the global
  route the header nets ran long (a BUFx12 drove 59.6 fF, and the next
  stage saw 288 ps), and repair there reached -191.2 ps by its own
  estimate. There is no repair on the routed database yet.
- Routing, DRC and LVS: 2,238 router markers after four iterations, with
  the deck's spacing markers and 93 shorts around x = 48 to 56 um.
- Electrical: 346 pins over 320 ps of slew at SS, and 87 input ports
  (``cfg_lines`` and others) reach logic with no buffer between.
- Record: no figures are recorded while the run fails.

Flag table fenced
-----------------

The flow of commit 1b96294 fences the flag table alone at 50% density
(*Dachstein-ARE floorplan*, Sequencer placement). The sequencer was taken
from its global route to GDS again: global route overflow 580 after
repair, three iterations of the detailed router (20,332, 9,849 and 9,017
in its own count). ``make signoff-sequencer`` (5 jobs, 28 minutes)::

    SIGNOFF OPEN are_sequencer-a0 (not signed off): 21 passed; open: routing, drc, lvs, slack, electrical, record; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

.. list-table:: Sequencer of A0 with and without the fence
   :header-rows: 1

   * - figure
     - no fence (flow of 80d2569)
     - flag table fenced (flow of 1b96294)
   * - setup slack, func, SS / TT / FF
     - -256.1 / -25.2 / +94.5 ps
     - -172.9 / +0.7 / +51.2 ps
   * - setup endpoints missed at SS
     - 502 of 6,192
     - 708 of 6,192
   * - worst setup path
     - ``rx1_hdr[10]`` to ``park_ready_q_reg/D``
     - ``advance_round[3]_reg`` to ``u_tags.link_q[60]_reg/D``
   * - output setup to ``rx1_hold``
     - not recorded
     - -102.6 ps (29 of 139 outputs)
   * - hold slack, every mode and corner
     - -5.7 ps at FF
     - -2.4 ps at FF (2 scan inputs of the flag table)
   * - clock latency at SS, slew at TT, port registers from the mean
     - 320 ps, 18.6 ps, 15.9 ps
     - 302.7 ps, 22.5 ps, 43.2 ps
   * - router markers, DRC markers, LVS shorts
     - 2,238, 164, 93
     - 2,846, 190, 93
   * - pins over 320 ps of slew at SS, ports with no buffer
     - 346, 87
     - 174, 70
   * - power (workload), static drop
     - 11.1 mW, 0.24%
     - 11.0 mW, 0.21%

The fence moves the worst path off the header inputs and into the tag
table, and halves the slew misses, at the cost of about 600 more router
markers around the fence. The clock checks still pass, with the port
registers 43.2 ps from the mean against 53.3 ps allowed. The open checks
are the same as in the second pass.


Fourth routing pass
-------------------

``make signoff-sequencer`` (4 jobs, about 31 minutes) on the sequencer of
A0 routed by the flow of commit 3f31c82: the flag table's fence holds the
rows' write logic (3,180 cells, 19.66 um), global route overflow 10 after
repair, four iterations of the detailed router (1,959 markers), netlist of
commit 254057b (``runs/route/fourth_pass.rst``)::

    SIGNOFF OPEN are_sequencer-a0 (not signed off): 21 passed; open: routing, drc, lvs, slack, electrical, record; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

.. list-table:: Figures of the run
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, SS / TT / FF
     - -199.5 / +97.9 / +194.7 ps
   * - setup endpoints missed at SS
     - 831 of 6,192, worst ``u_flags.write0_line[3]_reg`` to the flag rows'
       clock-gate enables; outputs -114.6 ps (``rx1_hold``)
   * - hold slack, func, SS / TT / FF
     - +10.6 / +7.3 / +2.7 ps (met)
   * - clocks
     - met: port registers within 29.4 ps of the mean, slew 17.4 ps at TT
   * - drop, VDD / VSS
     - 0.19 / 0.19% (met)
   * - LVS shorts, deck markers
     - 76 shorts; 54 deck markers
   * - slew over 320 ps at SS
     - 167 pins (worst 527.8 ps); 80 input ports without a buffer
   * - power
     - 10.7 mW at TT on the workload

Fifth routing pass, from a clean checkout
-----------------------------------------

``make -j3 signoff`` on a fresh clone of commit 7c8b567 (4 jobs a sign-off
run, about 30 minutes): the repaired placement routed globally in a session
of its own (no overflow), eleven iterations of the detailed router (411
markers), netlist of commit 254057b (``runs/route/fifth_pass.rst``). Its
pending rows were brought up to date afterwards (commit fc677e8); the
verdict does not depend on their text::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    N/A   macros       the layout holds no macro
    PASS  placement    4 of 4 items passed, 29 s
    PASS  size         2 of 2 items passed, 48 s
    PASS  grid         7 of 7 items passed, 49 s
    PASS  structure    7 of 7 items passed, 52 s
    PASS  design       14 of 14 items passed, 79 s
    OPEN  lvs          6 of 7 items passed, 178 s
    PASS  equiv        5 of 5 items passed, 208 s
    PASS  parasitics   3 of 3 items passed, 505 s
    OPEN  electrical   6 of 13 items passed, 505 s
    OPEN  slack        28 of 30 items passed, 505 s
    PASS  corners      11 of 11 items passed, 505 s
    PASS  crossings    2 of 2 items passed, 536 s
    OPEN  routing      4 of 26 items passed, 817 s
    PASS  clocks       10 of 10 items passed, 1150 s
    PASS  constrained  19 of 19 items passed, 1150 s
    PASS  exceptions   3 of 3 items passed, 1150 s
    PASS  sdc          20 of 20 items passed, 1151 s
    PASS  power        3 of 3 items passed, 1239 s
    PASS  ir           2 of 2 items passed, 1372 s
    PASS  coverage     3 of 3 items passed, 1439 s
    PASS  bench        15 of 15 items passed, 1455 s
    PASS  gatesim      24 of 24 items passed, 1563 s
    PASS  rtl          5 of 5 items passed, 1625 s
    OPEN  drc          3 of 6 items passed, 1722 s
    PASS  mutants      2 of 2 items passed, 1734 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    OPEN  record       0 of 1 items passed, 0 s
    SIGNOFF OPEN are_sequencer-a0 (not signed off): 21 passed; open: routing, drc, lvs, slack, electrical, record; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

.. list-table:: Figures of the run
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, SS / TT / FF
     - -229.3 / +36.9 / +83.9 ps
   * - setup endpoints missed at SS
     - 698 of 6,192, worst from the header input ``rx1_hdr[13]`` to
       ``g_egress[0].reserve_delay[2]_reg``; the output ``rx1_hold``
       -185.1 ps
   * - hold slack, func, SS / TT / FF
     - +12.0 / +8.2 / +4.0 ps
   * - clocks
     - slew 18.0 ps at TT; port registers within 30.6 ps of the mean
   * - drop, VDD / VSS
     - 0.19 / 0.19%
   * - router markers in sign-off's count
     - 411, 78 of them shorts, at x = 72 to 80 um, y = 22 to 34 um; deck
       11 markers; LVS 50 shorts
   * - slew over 320 ps at SS
     - 168 pins (worst 632.2 ps); 80 inputs with no buffer
   * - power
     - 10.7 mW at TT on the workload
   * - wire length
     - 273,283 um
