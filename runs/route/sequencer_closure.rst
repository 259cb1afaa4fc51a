Sequencer closure on the owed-line RTL (A0, global route)
=========================================================

The sequencer of commit d405e7b (the owed lines and paired partials of
commit f4905c6, with the flag write and the egress bookkeeping moved to
cycle 2) was taken through the ``groute`` stage four times at 4 threads, and each run was judged on
the second global route after the tree and its repair, with propagated
clocks. The netlist has 30,830 cells and ``LINES`` = 128, and the outline is
118.80 x 58.86 um. No run reached the detailed route, because none came
within 2% of the period. Figures name the run folder under
``build/are_sequencer/runs/`` that holds the stage logs.

Decision path
-------------

In the baseline run (``baseline``, flow of commit d405e7b) the worst path
runs from the header input through the duplicate lookup of the 64
early-arrival tags to the park and command registers, and the same cone
ends at ``rx1_hold``::

  Startpoint: rx1_hdr[5] (input port clocked by core_clk)
  Endpoint: park_link_n_q_reg
    10   54.3  110.4   42.2  614.7 v _35282_/Y (BUFx3_ASAP7_75t_SL)
    10   17.4   74.4  321.3  936.0 v _35283_/Y (BUFx3_ASAP7_75t_SL)
     1    0.7   18.8  124.9 1173.2 ^ _37548_/Y (XOR2x2_ASAP7_75t_R)
                            -323.1   slack (VIOLATED)

The header bit leaves its pin at x = 0 um, y = 11 um, and its buffer tree
reaches the tags' compare gates at x = 67 to 95 um before the result comes
back to the decision at x = 47 um and the register at x = 20 um. One net
of that tree carried 54.3 fF and arrived with 630 ps of slew, so 520 ps of
the 815 ps that the response has inside the sequencer went from the pin to
the compare. The capture register was also clocked 93 ps before the mean
arrival that the input budget counts from (316 against 409 ps), so the
register endpoints lose that much more than ``rx1_hold`` (-257.7 ps). The
logic itself, from the compare to the output, took 526 ps. With the compare
beside the pins and the capture at the mean, the same logic would leave
about +250 ps, so the cause is placement spread and wire, and clock skew in
the second place, rather than logic depth or the input budget of 135 ps.

A second exclusive fence for the header's whole combinational fan-out
(6,925 cells and 733 um2: the table's read muxes, the duplicate compare,
the checks and the decision), 25.38 um wide at 50% density east of the
table's fence, was tried in ``run2``. Its first global route overflowed by
53,678 (83.3% of the tracks used, against 595 and 66.9% without it), over
the whole band x = 20 to 80 um, so the run was stopped before the repair.
The compare needs the 64 tags' registers, whose other loads (the advance
and owed compares and the drain candidates' read muxes) stay east, and the
fence made about 1,500 of those nets cross its edge. The placer refuses the
same region as inclusive (``GPL-0301``, 107% utilization outside it), so the
fan-out cannot be held west without keeping the other cells out.

Clock gates
-----------

The tree builder put the 128 row clock gates of the flag table on a tree of
their own, which reached them about 200 ps before the flops (latency 110 to
419 ps at the global route), and the gates' enables missed by 288 ps. The
clock stage now takes the gates off before the tree is built and hangs
each eight of them, by height, on a BUFx8 fed from the net that drives the
leaf buffer of the nearest ungated flop, as the register files of the slice
are. Put straight on the nearest leaf nets, 72 gates landed on one BUFx8
with 360 ps of slew (``-281.8 ps`` on ``owed_scan_line[0]_reg``); with the
buffers the flag rows are clocked at about 370 ps against 240 to 300 ps for
the flops, and the enables left the list of worst endpoints.

Ports
-----

Every input that reaches logic now has a BUFx4 at its pin (82 ports), and
every output that a register drives has one as well (48 ports). The port
flops are scan flops, which the flow never resizes, and an SDFHx1 that
drove the top's 10 fF by itself missed the commands' 834 ps budget by
22 to 37 ps after the tree. With the buffer the commands still miss by up
to 26.7 ps at placement, because their registers stand up to 60 um from the
west pins and the flop drives that wire alone.

Congestion
----------

The hot boxes of the global route lie in a column at x = 66 to 76 um over
the full height and in a band at y = 22 to 32 um from there to the east
edge. The column holds 167 of the tags' 512 line registers with their
compare gates (354 XOR and XNOR cells) and the drain candidates' read muxes
(403 AO22 and 207 AO221 cells); the band holds the candidate pick of link 0.
Their cell density is that of the rest of the core (57 to 61%), but their
pin density is 27 to 28 pins per um2, and every net between the decision at
the west end and the tags in the east crosses the column. The router
resolved its overflow in the second route by detours, and the detours are
what the timing reads: in ``run3`` a two-pin net from the candidate read
mux (x = 107 um) to the drain check (x = 50 um), 81 um apart, carried
52.4 fF and 350 ps of wire delay, the tag register ``u_tags.valid_q[24]``
drove 34.9 fF with 544 ps of slew, and the clock root net carried 41.8 fF,
which put 137 ps on one upper-level buffer at FF and made the hold miss of
-66.1 ps. Setup repair on the first route read -80.9 ps in ``run3`` and the
second route -522.4 ps, so repair before the route settles does not hold.

``run4`` places the sequencer routability-driven, so that the placer
inflates the cells in the crowded column (``GPL-1012``, 569 um2 or 10.9% of
artificial inflation; the placer stopped short of its target congestion,
``GPL-0089``). The first route's overflow fell from 677 to 400 and the
second's from 98 to 55, half-perimeter wire length rose by 5%, and the
second route reads -215.4 ps of setup and -4.9 ps of hold, the best of the
four runs. The decision path improved to -163.8 ps at ``rx1_hold`` and
-184.7 ps at the decision registers, but a header bit's tree still has one
BUFx3 net of 54.2 fF and 288 ps of wire to the duplicate compare. The row
clock gates now stand 35 ps from the flops that drive their enables, yet
their enables still miss by up to 215.4 ps, on wire: the table's write line
comes from ``g_egress[0].u_egress.reserve_header[12]_reg``, with which
synthesis merged the lightly loaded copy ``write_line_q``, so the line is
carried from the egress logic to all 128 rows through BUFx2 cells that
drive 54.7 fF with 358 ps of slew.

Runs
----

.. list-table:: Sequencer of A0 at the global route after the tree (SS setup, hold at FF)
   :header-rows: 1

   * - run
     - change
     - overflow, first / second route
     - setup after repair, own estimate / second route (ps)
     - ``rxN_hold`` (ps)
     - hold (ps)
     - utilization
   * - ``baseline``
     - flow of commit d405e7b
     - 595 / 116
     - -35.3 / -323.1
     - -257.7
     - -24.3
     - 61.3%
   * - ``run2``
     - header fan-out in an exclusive fence at 50%, port buffers, row clock gates on leaf-fed buffers
     - 53,678 / not run
     - not run (-306.9 on the first route)
     - not run
     - not run
     - 60.4% after the tree
   * - ``run3``
     - table fence only, port buffers, row clock gates on leaf-fed buffers
     - 677 / 98
     - -80.9 / -522.4
     - -509.1
     - -66.1
     - 60.4%
   * - ``run4``
     - as ``run3``, placed routability-driven
     - 400 / 55
     - -37.1 / -215.4 (decision registers -184.7)
     - -163.8
     - -4.9
     - 59.9%
   * - ``run6``
     - lookup copy of the tag keys and a separate write line (RTL), flow as ``run4``
     - 0 / 0
     - not read (-88.1 on the first route before repair) / -76.3 (``owed_pair_reg``; reservation -59.1)
     - -9.2 (``rx0_hold``), -1.3 (``rx1_hold``); credits +18.3, +22.7
     - -39.0 at SS, -21.9 at FF
     - 60.2%
   * - ``run7``
     - as ``run6``, with the copy and its compare in a second exclusive fence
     - 35,557 / not run
     - not run (-173.8 on the first route)
     - not run
     - not run
     - 57.6% at placement
   * - ``run8``
     - flag rows' gate buffers one tree level up, useful skew on 8 registers, tree dont_touch, scan flops sized by repair
     - 0 / 0
     - -86.1 before repair / -8.3 (clock gate enables; ``cmd_owed_n_q[1]`` -4.2, reservation +9.1)
     - -1.6 (``rx0_hold``), +6.6 (``rx1_hold``); credits +22.6
     - -6.0 at SS, -7.9 at FF
     - 59.3%
   * - ``run9``
     - as ``run8``, placer timing weights 5 on 15% of the nets
     - placement identical to ``run8``
     - as ``run8``
     - as ``run8``
     - as ``run8``
     - 59.3%
   * - ``run10``
     - as ``run8``, hold repaired on the global route in both modes
     - 0 / 0
     - -86.1 before repair / -37.8 (``u_tags.ready_q[57]``)
     - -37.2 (``rx0_hold``)
     - -9.7 (shift +10.0)
     - 59.4%
   * - ``run11``
     - as ``run8``, the copy and its compare (4,767 cells) in an exclusive box beside the header pins
     - 9,695 / not run
     - -184.5 before repair / not run
     - -48.8 at placement (``run8`` met)
     - not run
     - 57.5% at placement

In shift mode no setup path fails, and hold reads the same worst scan
input as in function (-66.1 ps in ``run3``, -4.9 ps in ``run4``).

B0's sequencer was placed with these changes (``make REVISION=b0
place-sequencer``, 58.5% utilization, 130 port buffers), and
``scripts/check_floorplan.tcl`` passes its 8 checks on it. The slice and
the top of B0 were not placed again, so ``make check-floorplan-all`` was
not run.

Owed-send pick a cycle ahead
----------------------------

The RTL of commit fec9d68 and its successors picks the owed send a cycle
ahead, off the response. Its netlist (31,607 cells, 3,239 flops) sizes the
outline to 121.50 x 58.86 um, and with this flow it was taken only to the
clock stage (``run5``): 83 inputs and 48 outputs buffered, 57.6%
utilization at placement, setup -26.3 ps and hold +9.8 ps after the tree
on the placement's parasitics, with ``park_entry[2]`` the worst endpoint.
Placement parasitics have misled every pass, so this figure judges
nothing, and the global route of this netlist is still to be run.

Lookup copy of the tags
-----------------------

The RTL now gives the duplicate lookup its own copy of the tags' keys
(valid bit, line, round and sequence bit of the 64 entries), written by the
same park and drain in the same cycle as the tags, and keeps
``write_line_q`` apart from ``op_line_q`` by a keep attribute that
``syn/synth.tcl`` moves onto the flops. The synthesis record *Lookup copy of
the early-arrival tags* gives the netlist (34,014 cells, 4,087 flops,
4,004.9 um2, and an outline of 126.90 x 62.37 um). ``run6`` took it through
``make groute-sequencer REVISION=a0 THREADS=4`` with the flow of commit
c6313a7 unchanged, and the second global route was read at SS and FF with
clocks propagated and the global route's parasitics.

The placer put the copy at x = 50 to 77 um (median 62 um), against the
tags' line registers at 71 to 99 um, and both global routes finished without overflow (64.6% and
64.1% of the tracks, against 400 and 55 overflow in ``run4``). The header
bit's buffers now reach the compare at x = 67 um in 245 ps, where the
baseline run spent 520 ps, and the responses nearly meet::

  Startpoint: rx1_hdr[7] (input port clocked by core_clk)
  Endpoint: rx0_hold (output port clocked by core_clk)
    10   25.7   30.8   70.5  683.7 v _40076_/Y (BUFx12f_ASAP7_75t_SL)
     1    0.7   16.4   65.5  749.3 ^ _42823_/Y (XOR2x2_ASAP7_75t_R)
     1   16.9  175.8   61.2 1243.6 v _57667_/Y (OAI21x1_ASAP7_75t_SL)
                               -9.2   slack (VIOLATED)

The same cone still misses into the egress reservation
(``reserve_delay[2]``, -59.1 ps) and the command registers
(``cmd_delay_n_q[3]``, -57.0 ps), because it goes out from the pins to
the compare at x = 67 um and back to the decision at x = 42 to 46 um. The
worst endpoint is now ``owed_pair_reg`` (-76.3 ps), on a register path from
a flag row (x < 18 um) through the owed-line compare of the original tags.
The row clock gates' enables, which ``run4`` missed by 215.4 ps on the
merged write line, read -24.2 ps. Hold misses by 39.0 ps at SS and
21.9 ps at FF on the scan inputs of flag rows whose neighbours in the
chain hang on another gate buffer (``clkbuf_gates_7`` against
``clkbuf_gates_6``, about 130 ps apart).

``run7`` added a second exclusive fence east of the table for the copy and
its compare (4,953 cells: the copy, every cell fed only by the copy and by
functions of the header pins, ten levels deep, and the copy's write logic),
724 um2 at 55% density and 21.49 um wide. It put the copy at x = 19 to
39 um, but pushed the decision register east (``op_line_q`` at 68 to
80 um), read -91.9 ps at placement against -34.1 ps in ``run6``, and its
first global route overflowed by 35,557 (79.8% of the tracks, M2 at 90.7%
and M4 at 86.6%) with 24% more wire. It was stopped there, and the fence is
not in the flow. Because ``run6`` held the build folder, ``run7`` ran the
same stage scripts, with the fence added, from a copy of ``flow/`` and the
netlist under ``build/are_sequencer/runs/run7/tree``.

Flag rows on the tree and the routed change
-------------------------------------------

``run6`` lost most of its slack to the clock rather than the logic. Its
worst path starts at a flag row clocked at 378.7 ps and ends at
``owed_pair_reg``, clocked at 210.1 ps, so 168.6 ps of skew stood against a
path whose logic fits the cycle::

  Startpoint: u_flags.g_row[70].row_q[1]_reg
  Endpoint: owed_pair_reg
     8   19.3   48.3   82.8  318.5 ^ clkbuf_gates_0/Y (BUFx8_ASAP7_75t_R)
     7    4.6   73.3   59.6  378.1 ^ u_flags.g_row[70].u_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
    10    5.2   19.9   41.4 1276.6 ^ clkbuf_leaf_161_core_clk/Y (BUFx8_ASAP7_75t_R)
                                -76.3   slack (VIOLATED)

Two causes add up. The gate buffers of the flag rows hung beside the leaf
buffers, so a gate buffer and a gate stood where the other flops have one
leaf buffer: the 768 gated flops arrived at a mean of 318.9 ps at SS on the
global route against 254.6 ps for the 3,319 others, which also pulled the
mean arrival that the port budgets count from above most capture
registers (``reserve_delay[2]`` was clocked 89 ps before the reference
register). Second, the setup repair of the global route swapped eight tree
buffers to SLVT (none at the clock stage, eight in ``groute.repaired.odb``),
which made one branch 40 ps faster: ``clkbuf_gates_7`` fell from 85 to
44 ps, and the scan input of ``u_flags.g_row[29].row_q[4]_reg``, whose
chain neighbour hangs on it, missed hold by 39.0 ps at SS.

The clock stage now feeds each gate buffer from the net that drives the
nearest branch buffer, one level up, so the gate buffer and the gate take
the place of the branch and the leaf buffer. It then clocks a register
later by a BUFx2 on its own clock pin where the register misses as a
capture at the clock stage (under 60 ps, since the global route reads some
50 ps worse) while the paths that it launches keep 60 ps, at most 35 ps
after the mean arrival, so that port registers stay within 53.3 ps. Eight
registers took one (``owed_pair_reg``, ``park_seq_q_reg``,
``park_load_link_q_reg``, ``owed_link_q_reg``, ``any_entry_reg``,
``park_ready_q_reg``, ``priority_q_reg``, ``run_first_q_reg``). The tree's
433 buffers are then dont_touch, and the sequencer lets repair size its scan
flops (``scan_flop_sizing``), since an SDFHx1 took 145 ps from clock to
output on a flag row's 6.7 fF.

.. list-table:: Clock arrival at SS on the global route (ps)
   :header-rows: 1

   * - run
     - mean
     - gated flops, mean (10th to 90th percentile)
     - other flops, mean (10th to 90th percentile)
   * - ``run6``
     - 266.7
     - 318.9 (275.0 to 349.2)
     - 254.6 (225.9 to 275.1)
   * - ``run8``
     - 291.0
     - 314.9 (307.6 to 326.0)
     - 285.4 (271.7 to 295.8)

``run8`` (``make groute-sequencer REVISION=a0 THREADS=4``, from the
floorplan) reads -8.3 ps of setup at the second global route, on the flag
rows' clock gate enables, with no overflow. The decision path reads
``rx0_hold`` -1.6 ps, ``rx1_hold`` +6.6 ps, the reservation +9.1 ps and
``cmd_owed_n_q[1]`` -4.2 ps, and ``owed_pair_reg`` left the list. Hold
misses by 6.0 ps at SS and 7.9 ps at FF, on flag-row scan inputs whose
flops the setup repair had swapped to SLVT or sized up.

Two placement attempts for the header's cone did not help. ``run9`` raised
the placer's timing weights (``-timing_driven_net_weight_max 5``,
``-timing_driven_nets_percentage 15``) and got a global placement
identical to ``run8``'s, byte for byte, so the setting is not in the flow.
``run11`` held the lookup copy and its compare, four levels deep (4,767
cells, 704 um2), in an exclusive box beside the header pins, 35.26 um wide
and 36.5 um high at 55% density. The copy landed at x = 18.7 to 52.6 um,
but the decision registers moved to x = 72 to 112 um, y = 39 to 54 um, and
the first global route after the tree overflowed by 9,695 (74.4% of the
tracks, M2 at 83.2%) and read -184.5 ps before repair, against 0 and
-86.1 ps in ``run8``. It was stopped there and is not in the flow.

``run10`` is ``run8`` with hold repaired on the global route in both modes
(``groute_hold``, ``groute_shift_hold``). Shift mode came to +10.0 ps, but
the fresh route of the repaired placement read -37.8 ps of setup
(``u_tags.ready_q[57]``, and ``rx0_hold`` -37.2 ps) and -9.7 ps of hold on
``u_flags.active[91]``. That is 3.5% of the period, over the 2% that
detailed routing should start from. It was routed anyway, since the
difference to ``run8`` is the reroute's spread and the routed change
repairs on the extracted wires. The detailed route ended with 0 markers
after eight iterations (23,289, 7,930, 6,855, 301, 24, 4, 4, 0), in 60 minutes at 4 threads.

The routed change (``flow/are_sequencer/eco.tcl`` and
``eco/are_sequencer/10_repair.tcl``, as the slice's) extracts the routed
database in a session of its own, reads the extraction at both corners,
reads the constraints again and repairs. On the extracted wires ``run10``
read -137.8 ps of setup (``u_tags.ready_q[57]``: a BUFx6f net of 45.5 fF
into an AND5x1 that took 243.5 ps, and a chain of three fanout-10 buffers
of 70 to 106 ps each) and -13.2 ps of hold. The repair resized 345 cells
and added hold buffers on 31 endpoints, and read 0.0 ps of setup and
+10.1 ps of hold with the changed nets on the placement's estimate. The
incremental detailed route then drew 1,297 nets again, with 20,419,
2,733, 1,689, 100, 22, 20 and 20 markers after its first seven
iterations, and was killed by the kernel for memory in the eighth, at
20 GB, while two other routes ran on the machine. Run again, it took the
same course and ended with 0 markers in its eighth iteration (20,419,
2,733, 1,689, 100, 22, 20, 20, 0). The final stage, on its own extraction
and with the constraints read again, reads -64.4 ps of setup at SS
(``u_tags.link_q[62]``, in the tags' ready and link update of the advance)
and +9.8 ps of hold, at 59.6% utilization and 7.8% SLVT, and the GDS was
streamed. ``signoff run --only slack,clocks,routing`` (``--out
build/signoff/seq-run10-timing``) passes routing (0 markers; it failed
only on the stale pending row, now removed), hold in every mode and
corner, and the port registers' distance from the mean. It fails the
clock slew at TT on 24 flag-row clock pins (66.2 ps at
``u_flags.g_row[108].row_q[3]_reg/CLK`` against 60 ps), behind the rows'
ICGx1 gates, and misses setup in function at SS::

  fail setup/func/SS: -0.064354 ns (at least 0), op_round_q[4]_reg/QN to u_tags.link_q[62]_reg/D; 250 of 8300 endpoints miss
  fail output_setup/func/SS: -0.03257 ns (at least 0), rx0_hdr[9] to rx1_hold; 4 of 142 endpoints miss

The deck, LVS, Liberty's slew limit and the rest of sign-off were not run
within the session, and the timing views for the top were not written.
Cell composition
----------------

``scripts/cell_composition.tcl`` with ``STAGE=final`` on ``run10``, which
now counts the useful-skew buffers with the tree, against 29,004 cells at
the final stage of the fifth pass on the frozen RTL. The routed change
added 33 hold buffers and 53 repair buffers to the detailed route's count.

.. list-table:: Sequencer of A0, ``run10`` at the final stage
   :header-rows: 1

   * - synthesized logic
     - synthesized buffers
     - flops
     - clock gates
     - clock tree
     - hold buffers
     - port buffers
     - repair buffers
     - total
   * - 26,755
     - 3,040
     - 4,085
     - 128
     - 737
     - 340
     - 138
     - 320
     - 35,543

What is open
------------

- The decision path reads about 0 ps at the global route after the tree
  (``rx0_hold`` -1.6 ps, ``rx1_hold`` +6.6 ps in ``run8``), against the
  +53 ps that closure asks. Its side inputs are within 5 to 40 ps of the
  worst one, so the header's whole cone is slow rather than one branch: the
  header bits reach the lookup copy at x = 50 to 77 um over the full height
  (``u_tags.lookup_line_q`` median x = 62 um), and the responses come back
  from the decision at x = 42 um. Three placements of the copy beside the
  pins moved the decision away and overflowed (``run2``, ``run7``,
  ``run11``), and the placer's timing weights changed nothing (``run9``).
  A change of the RTL that keeps the cycle behaviour was not tried.
- Hold repaired on the global route costs about 30 ps of setup on the
  fresh route of the repaired placement (``run10`` against ``run8``); the
  slice's repair after the reroute (``repair_after_reroute``) is untried on
  the sequencer.
- The detailed route of ``run10`` reads -137.8 ps on its extraction, 100 ps
  worse than its global route, on nets of the tags' ready logic that the
  global route had estimated far shorter.
- The routed change of ``run10`` repairs on the extracted wires but leaves
  -64.4 ps at the final stage, mostly because the resizer timed the nets of
  its threshold swaps, which keep their routed wires, on the placement's
  estimate. The record *Routed change of the sequencer (A0, run10)* gives
  the cause and the repair passes that now read those nets from the
  extraction; with them the final stage still reads -69.2 ps, on rerouted
  nets that came out longer than their estimate.
- Only slack, clocks and routing were run in sign-off on ``run10``'s final
  database, so the deck, LVS and Liberty's slew limit stay unmeasured, and
  the sequencer's timing views for the top were not written.
- The outline of 126.90 x 62.37 um (7,915 um2) stays over the goal of
  6,530 um2, listed in ``signoff/pending``.

B0's sequencer places with these scripts, and ``make REVISION=b0
VIEW_STAGE=place check-floorplan-all`` passes at every level (10, 8 and 10
checks; ``build/are_sequencer/runs/b0.check_floorplan_all.2.log``), after
the top of A0 was placed in this build to give the pin listing that B0's
top is compared with.
