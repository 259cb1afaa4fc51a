Slice closure: clock tree by region, register file grid and repair on the global route (A0)
===========================================================================================

These runs take the slice of A0 on the current RTL (the netlist with the
owed-line commands, 26,990 cells and 3,201 flops after synthesis) from the
flow of the fifth pass to a tree built from the slice's structure, a power
grid of its own over each register file, buffered command ports, and a
global route stage that repairs hold and repairs again after its own
reroute. Every run up to the global route was made at 4 threads in a trial
folder of its own under the build folder. The detailed route of t7 and the
stages after it ran at 6 threads, pinned, in the worktree's own build
folder. Each is judged at the global route after the tree and its
repair (the ``groute`` stage, propagated clocks, setup at SS and hold at SS
and FF in the functional mode), and the clock figures come from the placement
estimate at the ``clock`` stage, one corner loaded at a time.

Runs
----

.. list-table:: Slice of A0 on the current RTL, flow stages to the global route
   :header-rows: 1

   * - run
     - change
     - overflow, first route / after repair
     - setup at the global route, before repair / after (ps)
     - hold after repair (ps)
     - utilization at the global route
   * - base
     - flow of the fifth pass
     - 109 / 0
     - -438.7 / -312.8
     - -159.2
     - 56.4%
   * - t1
     - bank pairs face to face across a 21.6 um channel, clock gates copied by region (no region buffers), port buffers
     - 1,888 / 1,162 after 60 iterations
     - -578.0 / -455.5
     - -147.6
     - not read
   * - t3
     - back-to-back pairs as before, tree by region, register file grid,
       port buffers
     - 23 / 0
     - -444.7 / -245.7
     - -19.2
     - 56.1%
   * - t4
     - t3 with the gated branches left unbuffered (gates resized to drive
       their registers)
     - not routed
     - not routed
     - not routed
     - 54.1% (clock stage)
   * - t5
     - t3 with hold repaired on the global route and a second repair on the
       fresh route
     - 23 / 0
     - -444.7 / -91.5
     - +6.2
     - 56.8%
   * - t6
     - t5 with the synthesis buffers removed at placement
     - 0 / 0
     - -185.5 / -3.5
     - +10.0
     - 56.9%
   * - t7
     - t6 with ``scan_en`` and ``test_mode`` left to the repair (the flow
       as it now stands)
     - 0 / 0
     - -199.5 / +9.8
     - +9.6
     - 57.1%

Trial t2 (t1 with the region buffers added) was stopped in its global route
once t1 had shown the floorplan's overflow.

Face-to-face register files (t1)
--------------------------------

Each lane reads the same half of both banks, so t1 stood the two macros of
each half face to face, bank 0 MY and bank 1 R0, across a channel of
21.6 um, with the early buffer's halves back to back in the middle. The
placer did not follow: the adders of pipe 0 lined the north edge beside
their link 0 pins, those of pipe 1 stood at the row's ends beside their link
1 pins, and the channels filled with operand and egress logic. Every net
from a channel to the rest of the row had to cross a register file, where
only M6 runs east and west over the macro::

    violation type: Horizontal congestion
    srcs: net:_24264_ net:early_write_data\[20\] ... net:g_bank\[0\].u_low.read_data\[63\] net:g_bank\[1\].u_low.read_data\[63\]
    comment: capacity:6 usage:7 overflow:1
    bbox = (62.7000, 9.6900) - (63.2700, 10.2600) on Layer -

The first route overflowed by 1,888, the repaired placement still by 1,162
after 60 congestion iterations, and setup read -455.5 ps. The pairs stay back
to back, facing out into the logic.

Clock tree
----------

The base tree gave each of the 18 clock gates a tree across the whole row
and put the gates themselves on a macro tree of their own. Its worst path at
the global route splits as follows (``groute.timing.rpt`` of the base run,
SS)::

    619.6 ^ g_pipe[1].line3[0]_reg/CLK         launch, behind u_stage3_gate
    179.1   clkbuf_4_4_0_g_pipe[1].stage3_clk  leaf buffer, 44.4 fF upstream
    1556.8 ^ g_pipe[1].g_lane[3].u_add.b[23]_reg/CLK   capture, behind u_stage4_gate
     22.9   clock reconvergence pessimism
    252.4   _25067_ (OA21x2) after a BUFx2 with 249.1 ps of slew at 38.3 fF
    194.7   _25073_ (AO21x1) driving 31.1 fF, 501.3 ps of slew, 78.7 ps of wire
   -312.7   slack

Skew took 106.6 ps (launch 619.6 ps, capture 490.1 ps, less 22.9 ps of
pessimism), slew about 450 ps (two cells that drive long wires with 250 and
500 ps of slew), and the rest is the operand select's fan-out to 128
multiplexer bits. The tree of t3 and t5 is the one described in the
floorplan document (clock trees): a copy of each gate in each region of
about 24 um by half the row, a BUFx4 for the ungated registers of each
region, a BUFx12 at each register file's clock pins before the tree is
built, and the tree builder's trunk to the 180 region cells.

.. list-table:: Clock at the ``clock`` stage, placement estimate, one corner at a time
   :header-rows: 1

   * - run
     - corner
     - arrival min / mean / max (ps)
     - clock pin slew, worst (ps)
     - pins over 60 ps
     - port registers, worst from the mean (ps)
   * - base
     - TT
     - 282.8 / 345.7 / 419.1
     - 119.9
     - 1
     - 62.9 (1 of 539 over 53.3)
   * - t1 (gate copies only)
     - SS
     - 364.4 / 437.9 / 466.1
     - 108.4
     - 2
     - 73.5 (2 over)
   * - t3, t5
     - TT
     - 302.2 / 335.3 / 375.2
     - 24.1
     - 0
     - 39.9
   * - t3, t5
     - SS
     - 406.7 / 453.4 / 490.2
     - 34.7
     - 0
     - 44.6
   * - t3, t5
     - FF
     - 239.5 / 265.3 / 305.3
     - 18.8
     - 0
     - 40.0
   * - t4
     - TT
     - 254.1 / 299.4 / 362.2
     - 158.1
     - 1,262
     - 39.4

In t1, with gate copies alone, the ungated rx lane registers stayed on the
tree builder's register tree and arrived 74 ps ahead of the mean at SS,
which the region buffers of t3 removed. In t4 each region cell drove its
registers without a tree below it, which left 1,262 clock pins over 60 ps
at TT. The slew and port figures above rest on the placement estimate with
clock wires on M5; the routed figures of the sign-off check are listed
below where they were measured.

Setup at the global route
-------------------------

With the tree by region, t3's worst path at the global route lay again
inside the adder of lane 2 of pipe 1, but the clock no longer carried it::

    468.5 ^ g_pipe[1].g_lane[2].u_add.a[12]_reg/CLK
    267.5   a[12]_reg/QN driving 34.7 fF, 563.7 ps of slew
    262.3   _31255_ (INVx1) after that slew
   1489.3 ^ g_pipe[1].g_lane[2].u_add.s5_small[5]_reg/CLK
    -245.7  slack

Skew was 20.6 ps net of pessimism, and about 440 ps went to one register
driving a long net. The repair in the stage's first session had left
+16.5 ps on its own route, and the fresh route of the repaired placement
(60 congestion iterations, overflow 0) detoured that net. t5 therefore
repairs once more on the fresh route, inside an incremental global route,
and repairs hold in both sessions without spending setup slack. Its worst
path is the bank select of pipe 1 into the high-half multiplexers::

    520.3 ^ g_pipe[1].line3[0]_reg/CLK
    ~400    four levels of synthesis BUFx2 (fan-out 9 to 10) to the 128 bits
    169.7   _25160_ (OAI21x1) after 266.8 ps of slew
   1512.2 ^ g_pipe[1].g_lane[3].u_add.b[18]_reg/CLK
    -91.5   slack

Skew takes 54.8 ps net of pessimism here, and the select's buffer tree,
which synthesis built before placement and repair keeps, most of the rest.
t6 removes every buffer of the synthesized netlist at the start of the
placement stage (``remove_buffers``: 1,619 cells), so that repair buffers
each net for its placement. The first global route then needs 39.3% of the
derated tracks instead of 46.8% (302,229 um against 356,752 um of wire) and
does not overflow, and setup after the stage's two repairs reads -3.5 ps,
within the gate of 2% of the period, with hold at +10.0 ps.

.. list-table:: Global route of the slice, before and after
   :header-rows: 1

   * - figure
     - base (flow of the fifth pass)
     - t7 (this flow)
   * - setup at SS (ps)
     - -312.8
     - +9.8
   * - hold (ps)
     - -159.2
     - +9.6
   * - clock pin slew at TT, placement estimate (ps)
     - 119.9
     - 24.1
   * - port registers from the mean, worst corner (ps)
     - 62.9 (TT)
     - 44.6 (SS)
   * - overflow, first route / final
     - 109 / 0
     - 0 / 0
   * - utilization, SLVT share
     - 56.4%, 12.1%
     - 57.1%, 14.0%
   * - input ports buffered at placement
     - none (sign-off of the fifth pass: cmd0_valid and cmd1_valid reach
       logic without a buffer)
     - 40 (every input that meets logic but the scan enable and test mode)

Detailed route, engineering change and fill (t3)
------------------------------------------------

t3 was routed below the gate, to build a layout for the drop analysis of the
new grid and to try the routed engineering-change stage; t5's flow came too
late for a detailed route in this session. The detailed route of t3's
global route ended clean after 36.5 minutes (markers after iterations 0 to
6: 13,784, 3,366, 2,662, 58, 10, 10, 0).

The first engineering-change run stopped in its slew repair, on the
incremental global route's estimate::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin '_42815_/Y' and net '_17380_'
    Error: eco.tcl, 54 RSZ-0074

The estimate of that incremental route also read a setup WNS of 0.00 ps on a
database whose extracted setup is -308 ps, so the slice's change script
repairs on the placement's estimate instead. The second run changed cells on
986 nets, removed 442 detailed wires and routed them again in four
iterations (3,492, 332, 206 and 7 markers), which leaves 7 markers.

.. list-table:: t3 after the detailed route (extracted at the final stage, SS for setup, worst of SS and FF for hold)
   :header-rows: 1

   * - database
     - setup (ps)
     - hold (ps)
     - router markers
     - utilization
   * - route, filled without the change stage
     - -308.3
     - -26.1 (``g_bank[0].u_low.u_macro/ren_in``)
     - 0
     - 56.1%
   * - after the change stage
     - -308.0
     - -8.3 (``u_early_high.u_macro/raddr_in[5]``)
     - 7
     - 56.3%

Setup at the final stage is 62 ps worse than at t3's global route, on the
same path as t5's worst one: the bank select of pipe 1 (``line3[0]``, 208 ps
for 31.7 fF with 389 ps of slew) and two synthesis BUFx2 with 223 and 90 ps.
The placement estimate of the change stage did not see it.

Sign-off of t3
--------------

``signoff run signoff/are_slice.toml -D revision=a0 -j 4 --out
build/signoff/are_slice-a0-t3`` ran on t3's final database from the
trial's own copy of the repository (19 minutes)::

    SIGNOFF FAIL are_slice-a0 (not signed off): 22 passed; failed: routing, ir, clocks; open: slack, electrical, record

Clocks and drop failed only because their pending rows had nothing left
under them::

    port_skew/func/SS/core_clk  0.042847 ns (at most 0.053334), lanes_in[171]_reg/CLK at 0.4102, mean 0.453; 0 of 809 port registers over
    slew/func/TT                23.265 ps (at most 60), g_pipe[1].u_stage6_gate.enable_reg/CLK; 0 of 3201 pins over
    drop/VDD                    0.28886 % (at most 0.6), 2.02 mV at clkbuf_1_0__f_clk_macro_g_bank[1].u_high.u_macro (152.712, 31.05)
    drop/VSS                    0.58571 % (at most 0.6), 4.1 mV at u_early_high.u_macro (99.48, 14.496)

Routing failed on one M3 spacing marker between VDD and a signal net at
(154.978, 27.810) um, beside the high-half pair, which the change stage's
last iterations left (its router ended with 7 markers). The checks rtl and
equiv passed on the netlist with the gate copies.

.. list-table:: Slice of A0 at sign-off, fifth pass against t3
   :header-rows: 1

   * - figure
     - fifth pass (RTL of commit 254057b)
     - t3 (current RTL)
   * - setup at SS (ps)
     - -377.9
     - -308.0
   * - hold, worst corner (ps)
     - -63.8 (FF, 698 endpoints)
     - -4.9 (FF, 4 endpoints, ``tx1_lanes[110]_reg`` to a scan input)
   * - clock pin slew at TT (ps)
     - 183.9 (195 pins over 60)
     - 23.3 (none over)
   * - port registers from the mean, SS / TT / FF (ps)
     - 83.1 at SS
     - 42.8 / 31.3 / 24.7
   * - clock latency at SS, skew (ps)
     - 480 at TT, 150 to 180
     - 453, 75.2
   * - static drop, VDD / VSS
     - 0.83% / 0.80%
     - 0.29% / 0.59%
   * - pins over Liberty's slew at SS
     - 380 (worst 631.9 ps)
     - 728 (worst 1.613 ns, the scan enables)
   * - router markers, deck
     - 0, clean
     - 1 M3 spacing marker, deck clean
   * - cells at the final stage
     - 32,361
     - 31,530

The 728 pins over Liberty's slew are the scan enable pins of the flip-flops:
the placement stage of t3 put a BUFx4 in front of ``scan_en`` with the
other ports, and the repair then took the net behind it as constant (the
mode's case analysis) and left it unbuffered. The flow now leaves
``scan_en`` and ``test_mode`` to the repair, which buffers them as plain
nets; this fix has been run to the global route only (t7).

Cell composition at the final stage of t3 (``scripts/cell_composition.tcl``
on ``final.odb``): 22,154 logic cells, 1,615 buffers from synthesis, 3,201
flip-flops, 158 clock gates (18 of the netlist and 140 copies), 897 clock
tree cells (with the 16 region buffers and 6 register file buffers), 2,156
hold buffers (2,924 in the fifth pass), 47 port buffers and 1,302 repair
buffers, 31,530 in all.

Detailed route, change stage and sign-off of t7
-----------------------------------------------

The committed flow differs from t7's only in the global route stage's
wrapper for the top, which does nothing at the slice, so t7's databases were
copied to ``build/are_slice/a0`` and the stages from ``route`` on were run by
their scripts with the environment of ``PNR_RUN`` (``THREADS=6``). The
detailed route took 22 minutes and ended clean (markers after iterations 0
to 6: 10,344, 2,152, 1,579, 57, 5, 5, 0). Extracted, it misses setup by
17.9 ps on four endpoints, with hold at +5.1 ps::

    timing at eco.before, slow corner:
    wns max -17.89
    tns max -25.94
    g_pipe[0].g_lane[2].u_add.b[18]_reg/D   1356.96 1374.85  -17.89 (VIOLATED)
    g_pipe[1].g_lane[3].u_add.b[24]_reg/D   1385.31 1389.58   -4.28 (VIOLATED)

The worst path is the three-cycle bypass from pipe 1's stage 6 into pipe 0's
operand, whose last AOI22x1 drives 18.6 fF with 296.5 ps of slew (133.9 ps,
then 79.6 ps of setup time at the flop).

The change stage timed the routed database on the incremental global route,
which starts without the routes of the nets it has not routed itself. On
t3 its estimate warned 888 times of a missing route (``EST-0026 Missing
route to pin ...``) and left the unchanged nets without wire capacitance,
hence +12.1 ps where t3's extraction reads -308.3 ps, and the script's
fallback to the placement's estimate read +26.9 ps on the same database. The
stage now extracts ``route.odb`` in a session of its own, writes
``route.spef`` and reads it at both corners, and the repair script reads it
again over the placement's estimate, so that only the nets that the repair
changes are estimated. Setup is repaired with the level's margin of 20 ps,
since those nets are estimated short. On t3's routed database the repair
then started from -308.3 ps and ended at +20.1 ps on its own figures (a
trial stopped before the detailed route). The router of the change stage
now has up to ten iterations instead of three, and stops when no marker is
left.

On t7 the stage found 17 slew and 48 setup endpoints (against the margin)
and 37 hold endpoints, inserted 14, 5 and 38 buffers, resized 21 cells (15
of them to another threshold voltage only) and swapped pins on 11. It
legalized 63 cells with the rest locked, removed 507 detailed wires of 564
nets, and the router ended clean after 4 iterations (2,705, 233, 110, 1, 0
markers; three iterations would have left one). The stage took 13 minutes.
Fill, extraction and the final reports read::

    wns max 0.00
    worst slack max 6.71     g_pipe[1].g_lane[0].u_add.b[19]_reg/D
    worst slack min 7.5      g_pipe[0].egress4_reg/SI
    utilization: 57.1% (5613 of 9826 um2)
    slvt: 4414 of 31461 cells (14.0%), at most 32%

``signoff run signoff/are_slice.toml -D revision=a0 -j 6 --out
build/signoff/are_slice-a0`` ran on that final database and its GDS in the
worktree (16 minutes)::

    SIGNOFF FAIL are_slice-a0 (not signed off): 25 passed; failed: routing; open: slack, electrical, record
    fail setup/func/SS: -0.00015 ns (at least 0), cmd0_opsel[1] to g_pipe[0].lanes3[120]_reg/D; 1 of 7036 endpoints miss
    fail slew/func/SS: 51 pins over; worst g_pipe[1].u_stage5_gate.u_icg/SE 0.6546 ns (at most 0.32)
    fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[0]
    fail pending/*: nothing fails under the pending row are_slice:routing: remove the row
    hold/func/FF  0.009764 ns, u_egress1.g_slot[1].data[68]_reg/QN to u_egress1.g_slot[0].data[68]_reg/SI
    drop/VDD 0.28771 %, drop/VSS 0.58571 % (at most 0.6)
    port_skew/func/SS/core_clk 0.045435 ns (at most 0.053334); slew/func/TT 25.36 ps (at most 60)

Routing, deck, LVS, drop, clocks, bench, gate simulation, coverage and
mutants pass, and routing failed only on its stale pending row. The three
misses have these causes:

- Setup misses by 0.15 ps on one input path, which the flow's final stage
  read at +16.0 ps with the same cell and wire delays. The budget of
  ``cmd0_opsel[1]`` counts from a reference register near the mean clock
  arrival, which the constraints take when they are read. The flow reads
  them before the parasitics, so its reference register
  (``g_pipe[1].g_lane[2].u_add.a[0]_reg``, 437.3 ps) arrives 16.2 ps before
  sign-off's (``u_egress1.g_slot[1].data[22]_reg``, 453.5 ps), and every
  input path reads 16 ps better in the flow than at sign-off (hold 16 ps
  worse: the change stage put a hold buffer, ``hold12117``, on this input).
  The path itself runs through a chain of 16 BUFx12f repeaters that the
  repair built for the select's fan-out of about 100.
- 36 clock gate test enables (``SE``) on the scan enable nets have up to
  654.6 ps of slew, on nets of 95 to 104 fF behind a BUFx16f that spans
  the row (``net8498``, 47 loads from x = 33 to 177 um), and 15 logic pins
  stand 0.2 to 40.7 ps over 320 ps. The flow's own timer shows the same
  654.6 ps, but ``repair_design`` finds 4 nets to repair on the final
  database and 8 once the case analysis on ``scan_en`` and ``test_mode`` is
  removed, so the held nets are very likely left out as constants. That
  trial did not read the slew after the repair.
- ``scan_out[0]`` is driven by the last flop of chain 0 with no buffer.
  The placement stage's ``remove_buffers`` has no argument and strips every
  buffer, the scan port buffers of the global stage included.
  ``scan_out[1]`` has a buffer again only because the repair put one on it.

The change stage and the final stage now read the constraints again once
the extracted wires are loaded, and read the wires once more after them.
The second change run started from the same ``route.odb`` in a copy of the
worktree (``build/trials/t7e``, since the first sign-off run was still
reading the worktree's final database), at 6 threads. Its extraction read
-17.9 ps as before but -34.1 ps of total, since the input paths now count
from sign-off's mean arrival. It found 86 setup and 34 hold endpoints,
inserted 14, 9 and 35 buffers, resized 45 cells (38 of them to another
threshold voltage only), legalized 65 cells, removed 532 detailed wires of
590 nets, and its router ended clean after 4 iterations (2,991, 246, 113,
18, 0 markers) in 14.5 minutes. The final stage read +7.6 ps of setup
(``g_pipe[0].lanes3[113]_reg``, from ``cmd0_opsel``) and +9.7 ps of hold,
at 57.1% utilization and 14.1% SLVT.

The same sign-off command, run from that copy (``--out
build/signoff/are_slice-a0-t7e``), passes every slack item, with setup at
+7.5 ps (``cmd0_opsel[1]`` to ``g_pipe[0].lanes3[113]_reg``) and hold at
+9.7 ps at FF, and now agrees with the final stage::

    fail slew/func/SS: 46 pins over; worst g_pipe[1].u_stage5_gate.u_icg/SE 0.6499 ns (at most 0.32)
    fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[0]
    fail pending/*: nothing fails under the pending row are_slice:slack: remove the row
    fail pending/*: nothing fails under the pending row are_slice:routing: remove the row

The copy carried the pending rows from before this run, hence the two
stale rows, and both are now removed. The electrical misses are those of
the first run (38 clock gate test enables up to 649.9 ps and 8 logic pins
up to 360.4 ps). The run ended with
``SIGNOFF FAIL are_slice-a0 (not signed off): 24 passed; failed: routing,
slack; open: electrical, record`` (13 minutes). Drop (0.288% and 0.586%),
port registers (45.5 ps at SS) and clock slew (25.3 ps at TT) read as in
the first run; ``lock`` was not applicable in the copy, which has no
repository, and passed in the first run.

.. list-table:: Slice of A0, t7 from the global route to sign-off (SS for setup, worst corner for hold)
   :header-rows: 1

   * - stage
     - setup (ps)
     - hold (ps)
     - overflow or markers
     - log
   * - global route
     - +9.8
     - +9.6
     - 0 overflow
     - ``groute.log``
   * - detailed route, extracted
     - -17.9 (4 endpoints)
     - +5.1
     - 0 markers
     - ``route.log``, ``eco.before.timing.rpt``
   * - first change run, its own figures
     - +20.5
     - +10.0
     - 0 markers
     - ``eco.log``
   * - first change run, final stage
     - +6.7
     - +7.5
     - 
     - ``final.log``
   * - first change run, sign-off
     - -0.15 (1 endpoint)
     - +9.8 (FF)
     - 0 violations, deck passes (17,028 markers of stock rules not judged)
     - ``build/signoff/are_slice-a0``
   * - second change run, its own figures
     - +20.6
     - +10.0
     - 0 markers
     - ``build/trials/t7e/build/are_slice/a0/eco.log``
   * - second change run, final stage
     - +7.6
     - +9.7
     - 
     - ``build/trials/t7e/build/are_slice/a0/final.log``
   * - second change run, sign-off
     - +7.5
     - +9.7 (FF)
     - 0 violations
     - ``build/trials/t7e/build/signoff/are_slice-a0-t7e``

With the electrical row removed, ``signoff run signoff/are_slice.toml -D
revision=a0 -j 5 --record --out build/signoff/are_slice-a0`` on the same
database passed 28 checks and failed only the stale pending row of the
record, after writing its 15 figures to ``runs/signoff.csv``::

    SIGNOFF FAIL are_slice-a0 (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

That row was then removed, and the same command, from the slice's flow
at commit 2ee9871 with the pending list of that commit, ran once more on the
same database and GDS (``--record``, ``-j 4``, 36 minutes, out
``build/signoff/are_slice-a0``). It is the slice's first SIGNOFF PASS, and
its 15 figures are in ``runs/signoff.csv``::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 28 s
    PASS  size         2 of 2 items passed, 32 s
    PASS  structure    7 of 7 items passed, 36 s
    PASS  grid         7 of 7 items passed, 40 s
    PASS  design       14 of 14 items passed, 56 s
    PASS  equiv        6 of 6 items passed, 114 s
    PASS  lvs          7 of 7 items passed, 136 s
    PASS  crossings    2 of 2 items passed, 192 s
    PASS  rtl          6 of 6 items passed, 697 s
    PASS  electrical   13 of 13 items passed, 745 s
    PASS  parasitics   3 of 3 items passed, 746 s
    PASS  slack        36 of 36 items passed, 747 s
    PASS  corners      11 of 11 items passed, 747 s
    PASS  macros       11 of 11 items passed, 1808 s
    PASS  routing      6 of 6 items passed, 1870 s
    PASS  bench        15 of 15 items passed, 1909 s
    PASS  coverage     3 of 3 items passed, 1941 s
    PASS  power        3 of 3 items passed, 1948 s
    PASS  exceptions   3 of 3 items passed, 1962 s
    PASS  clocks       10 of 10 items passed, 1962 s
    PASS  constrained  19 of 19 items passed, 1962 s
    PASS  sdc          20 of 20 items passed, 1963 s
    PASS  ir           2 of 2 items passed, 2011 s
    PASS  gatesim      24 of 24 items passed, 2132 s
    PASS  drc          3 of 3 items passed, 2146 s
    PASS  mutants      2 of 2 items passed, 2168 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS are_slice-a0: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The layout of this database is in ``runs/route/slice_closure-e2.png``
(cells by unit, macros, pins, clock tree) and
``runs/route/slice_closure-e2-congestion.png`` (global route usage).

The pass stands on a database whose change stage ended with 222 markers in
the detailed router's own count (see above): sign-off's routing check, its
deck and its LVS all pass on it, and the difference between the router's
count and sign-off's was not looked into. It is listed as open below.

The router's 222 markers were then read again on copies of the databases
with the router's own checker (``drt::check_drc``, 2 threads):

.. list-table:: Router checker on the slice's databases
   :header-rows: 1

   * - database
     - markers
     - of them at the route's places
     - shorts
   * - A0 ``route.odb`` (router ended at 0)
     - 440
     - -
     - 0
   * - A0 ``eco.odb``
     - 442
     - 401
     - 0
   * - B0 ``route.odb``
     - 425
     - -
     - 0
   * - B0 ``eco.odb``
     - 426
     - 397
     - 0

None of A0's 222 (and 15 of B0's 1,229) lie within 0.2 um of a checker
marker on the same layer, and the router's lists hold 53 and 651 shorts
where the checker finds none. The retry in the same session starts its
iteration 0 with the failed attempt's count ("Completing 10% with 222
violations" before any worker ends) and its last iterations take no time,
so the count it ends with is the failed attempt's, carried over; the
checker's 440 on the route that the router itself ended at 0 are of kinds
that sign-off's routing check and deck do not judge (not examined further).
DRT-1231 itself is not a pin without access points (pin access reports
none, and nothing within 3 um of the flop moved, was added or resized):
the failing access point lies on the east via of the SDFHx1's SE strap,
9 nm (A0) and 3 nm (B0) from the edge of one of the detailed router's work
areas, with the net's own M2 on the strap across the edge, and the change
stage makes the router rip up that untouched scan enable net from the far
side. About 3,000 pins a pass share that geometry. The change proposed,
not yet run: the change stage's detailed route in a process of its own
from the written database, a new process after DRT-1231 once the named
net's wires are destroyed, and an error when the router's last count is
not 0.

What is open
------------

- The slice of A0 is not signed off. Its misses are listed in
  ``signoff/pending`` with the figures of the last sign-off run above.
- The scan enable nets need a repair that does not take them as constant
  (for instance with the case analysis on ``scan_en`` and ``test_mode``
  lifted around ``repair_design``), and the placement stage's
  ``remove_buffers`` needs the names of the synthesis buffers alone. Both
  act before the detailed route, and neither has been run.
- The placement, clock and global route stages also read the constraints
  before the parasitics, so their repairs judge every input path with the
  mean clock arrival of an estimate without wires. Only the change and
  final stages read them again on the extracted wires.
- The change stage times the nets that it changes on the placement's
  estimate, so it repairs setup with a margin of 20 ps. The second change
  run ended at +20.6 ps on its own figures and +7.5 ps at sign-off.
- The drop on VSS is 0.586% in sign-off's analysis (limit 0.6%) at the
  early buffer's node, which leaves almost no margin. The core straps at
  the row ends beside the register files were not added.
- B0 was placed with these scripts and passes every floorplan check of the
  slice (10 of 10, 55.0% placed) and of the sequencer; the top's check
  ``pins_a0_b0`` failed in this folder for want of A0's top. B0's tree and
  global route were not run.

Pictures
--------

``slice_closure-t7e.png`` is the final database of run t7e, drawn by
``flow/lib/picture.py`` with cells by unit, the register files, the pins and
the clock tree; ``slice_closure-t7e-congestion.png`` is its global route's
usage.

Scan enable tree, port buffers and constraint order (runs s1 and s2)
--------------------------------------------------------------------

These runs start again from synthesis on the current RTL (26,996 cells;
the synthesis script had changed for the sequencer's keep attributes) and
take the slice of A0 through every stage at 4 threads with ``make
REVISION=a0 THREADS=4`` in the worktree's build folder. They fix the three
causes that t7e left open.

The scan enables of t7e sat on the placement's repair buffers, which the
place stage builds with the case analysis on ``scan_en`` lifted. The clock
stage then connects the test enables of its 140 gate copies to the net of
the gate that they copy, so that ``net8498`` took 20 gate enables on top of
its 27 flops, and no later repair looks at the net again, since every later
stage holds ``scan_en`` constant::

    scan_en <- port loads 21 BUFx16f/A 2 SDFHx1/SE 19
      ...
              net8498 <- load_slew8499(BUFx16f_ASAP7_75t_R) loads 47 ICGx1/SE 20 SDFHx1/SE 27

The clock stage now takes those 131 buffers out once the copies exist and
builds the enable's own tree by region (floorplan document, clock trees).
In s1 the 16 region buffers hung on one BUFx16f at the pin, and the global
route read up to 986.6 ps of slew at their inputs, the only pins of the
slice over the limit there::

    scan_enable_7_south/A                 320.00  986.60 -666.60 (VIOLATED)
    scan_enable_0_north/A                 320.00  409.98  -89.98 (VIOLATED)

s2 adds the trunk of one BUFx12f a column along the middle of the row, and
the tree's worst slew on the placement's estimate fell from 591 ps to
118 ps. ``test_mode`` drives no cell in the slice and needs no tree.

The placement stage now gives ``remove_buffers`` the names of the 1,614
synthesis buffers and keeps the five buffers at ports (the scan port
buffers and ``park_link``'s). Given the instances as one list argument,
the command matched none of them and removed every one of the 1,619
buffers::

    [WARNING STA-0349] instance '_f8fb6d5f63550000_p_Instance ...' not found.
    [INFO RSZ-0026] Removed 1619 buffers.

The stages after the tree read the constraints on their own estimate of
the wires and estimate again after them (``read_constraints_on`` in
``flow/lib/backend.tcl``, used by the clock, shift and global route stages).
The global route of s2 before its repair reads -234.8 ps where t7's read
-199.5 ps, since its input paths now count from the mean arrival on the
route's wires.

.. list-table:: Slice of A0 at the global route (SS for setup, worst of SS and FF for hold)
   :header-rows: 1

   * - figure
     - t7
     - s1
     - s2
   * - setup before repair / after (ps)
     - -199.5 / +9.8
     - not read / +7.3
     - -234.8 / +11.0
   * - hold after repair (ps)
     - +9.6
     - +10.0
     - +8.7
   * - overflow
     - 0
     - 0
     - 0
   * - utilization, SLVT share
     - 57.1%, 14.0%
     - 56.8%, 15.8%
     - 56.8%, 16.7%
   * - scan enable pins over 320 ps
     - not read (650 ps at sign-off)
     - 16 (986.6 ps)
     - 0 (118 ps on the placement's estimate)

Detailed route and the change stage (runs e1 to e3)
---------------------------------------------------

s2's detailed route ended clean after 7 iterations (10,289, 1,912, 1,445,
32, 2, 2, 0 markers). Extracted, it reads -25.2 ps of setup and +5.9 ps of
hold. The change stage's repair (now with 10% of margin on slew and load,
and once more after the hold repair) found 63 slew and 1 load violation,
21 setup and 32 hold endpoints, but its own report after the second
repair still listed 16 pins over 320 ps on the routed wires, up to
374.4 ps. ``repair_design`` times its fix of a net on the placement's
estimate, which runs short of the extracted route, so it counted 15 nets
repaired and changed none of them::

    Iteration |   Area    | Resized | Buffers | Nets repaired | Remaining
        final |     +0.0% |       0 |       0 |            15 |         0
    g_pipe[1].g_lane[2].u_add.b[14]_reg/D  320.00  374.36  -54.36 (VIOLATED)
    _45644_/B                             320.00  359.46  -39.46 (VIOLATED)

The worst group is ``net8042``, a BUFx16f at x = 110 um whose 33 loads
spread to x = 161 um. A second change script (``eco/are_slice/20_slew.tcl``)
now sizes up a driver whose own output is over 288 ps, or buffers after
it where its family has no larger cell, and gives the far loads of a net
whose driver is within the limit a BUFx4f of their own at their centre,
then repairs setup again without removing buffers or sizing down. In e2 it
split 10 nets and sized up or buffered 7 drivers.

The detailed router of e1 (the first script alone) and of e2 stopped after
its second iteration on a net that no change had touched::

    [ERROR DRT-1231] Pin g_pipe\[1\].g_lane\[1\].u_add.b\[18\]_reg/SE does not have access point
    Error: eco.tcl, 162 DRT-1231

e2 removed that net's wires (``scan_enable_0_south_8_net``) and routed
again in the same session, which got past the pin but stalled at 222
markers from iteration 1 to 10, spread over the whole row (52 spacing and
53 short markers among them). Its extraction still read +20.2 ps of setup,
+6.0 ps of hold and no pin over Liberty's slew or load limits in the flow's
timer, so the two change scripts do what they are for. e3 routes the
signal nets of every cell beside a changed one again, so that no pin next
to a new cell keeps a route drawn for its old neighbours, and would retry
only once.

e3 routed those 1,200 neighbour nets with the 2,215 changed ones, but the
router stopped at the same pin after its second iteration (7,344 and 655
markers), so the flop's own pin access, not its neighbours' wires, is the
likely cause. e3 was stopped during its retry, its neighbour rule was taken
out of the stage again, and the databases of e2 stand in
``build/are_slice/a0``. The committed change stage is e2's. The cause at
that pin is not found, and the stage's retry in the same session is not a
fix.

Sign-off of e2
--------------

``signoff run signoff/are_slice.toml -D revision=a0 -j 4 --out
build/signoff/are_slice-a0-e2`` on e2's final database and GDS (23
minutes)::

    FAIL  electrical   13 of 14 items passed, 361 s
            fail pending/*: nothing fails under the pending row are_slice:electrical: remove the row
    PASS  slack        36 of 36 items passed, 362 s
    PASS  routing      6 of 6 items passed, 587 s
    PASS  clocks       10 of 10 items passed, 871 s
    SIGNOFF FAIL are_slice-a0 (not signed off): 27 passed; failed: electrical; open: record; not applicable: frozen, antenna, rebuilt, levels, faults

Every check passed but the stale pending row of electrical, which is now
removed, and the record, which has no figures yet. The routing check and
the deck (``drc_violations`` 0, 16,942 markers of stock rules not judged)
pass although the router of e2 ended with 222 markers of its own, and
sign-off's routing tiles 17 and 21 list 9 and 24 markers of the router's
kind. That difference was not looked into.

.. list-table:: Slice of A0 at sign-off, t7e against e2
   :header-rows: 1

   * - figure
     - t7e
     - e2
   * - setup at SS (ps)
     - +7.5
     - +20.2
   * - hold, worst corner (ps)
     - +9.7 (FF)
     - +6.0 (FF, both modes)
   * - pins over Liberty's slew or load at SS
     - 46 (worst 649.9 ps)
     - 0
   * - ports without a buffer
     - 1 (``scan_out[0]``)
     - 0
   * - clock pin slew at TT, port registers from the mean (ps)
     - 25.3, 45.5
     - 22.6, 41.4
   * - clock latency, skew at SS (ps)
     - 453, 75.2 (t3)
     - 415, 79.2
   * - static drop, worst rail
     - 0.586%
     - 0.586%
   * - utilization, cells at the final stage
     - 57.1%, 31,461
     - 56.9%, 31,442
   * - router markers (flow's own count), deck
     - 0, clean
     - 222, clean

Cell composition at the final stage of e2 (``scripts/cell_composition.tcl``
on ``final.odb``): 22,154 logic cells, 1 synthesis buffer (at
``park_link``), 3,201 flip-flops, 158 clock gates, 896 clock tree cells,
2,093 hold buffers, 43 port buffers and 2,896 repair buffers (among them
the 221 cells of the scan enable tree and the change stage's slew
buffers), 31,442 in all.

B0
--

B0's slice ran the same scripts at one thread: 55.7% at placement, 60.4%
at the global route with setup at -15.5 ps, hold at +9.8 ps and no
overflow (``build/are_slice/b0/groute.log``), and a clean detailed route
after 7 iterations (9,214, 1,945, 1,413, 28, 2, 2, 0 markers; 2 h 17 min).
Its change stage, final stage and GDS then ran with the same scripts at two
threads (``make REVISION=b0 THREADS=2`` from the routed database). The change
stage met DRT-1231 at ``g_pipe[1].g_lane[3].u_add.b[7]_reg/SE`` and retried
in the same session; the final stage reads +12.3 ps of setup. Sign-off
(``signoff run signoff/are_slice.toml -D revision=b0 -j 2 --record --out
build/signoff/are_slice-b0``, 46 minutes, commit 2ee9871) says SIGNOFF PASS,
and its 15 figures are in ``runs/signoff.csv`` beside A0's::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 26 s
    PASS  size         2 of 2 items passed, 28 s
    PASS  structure    7 of 7 items passed, 30 s
    PASS  grid         7 of 7 items passed, 31 s
    PASS  design       14 of 14 items passed, 52 s
    PASS  equiv        6 of 6 items passed, 82 s
    PASS  lvs          7 of 7 items passed, 87 s
    PASS  crossings    2 of 2 items passed, 260 s
    PASS  routing      6 of 6 items passed, 564 s
    PASS  rtl          6 of 6 items passed, 1742 s
    PASS  macros       11 of 11 items passed, 1765 s
    PASS  power        3 of 3 items passed, 1805 s
    PASS  parasitics   3 of 3 items passed, 1855 s
    PASS  electrical   13 of 13 items passed, 1855 s
    PASS  slack        36 of 36 items passed, 1855 s
    PASS  corners      11 of 11 items passed, 1855 s
    PASS  ir           2 of 2 items passed, 2202 s
    PASS  bench        15 of 15 items passed, 2279 s
    PASS  clocks       10 of 10 items passed, 2318 s
    PASS  exceptions   3 of 3 items passed, 2318 s
    PASS  constrained  19 of 19 items passed, 2318 s
    PASS  sdc          20 of 20 items passed, 2319 s
    PASS  coverage     3 of 3 items passed, 2356 s
    PASS  gatesim      24 of 24 items passed, 2705 s
    PASS  drc          3 of 3 items passed, 2720 s
    PASS  mutants      2 of 2 items passed, 2756 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS are_slice-b0: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

B0's figures in sign-off: setup +12.3 ps, hold +8.3 ps, clock slew 23.4 ps at
TT, port registers 34.2 / 26.8 / 22.2 ps from the mean at SS / TT / FF, drop
0.446% (VDD) and 0.586% (VSS) against 0.6%, die 9,370 um2. The picture is
``runs/route/slice_closure-b0.png``. The own target check
(``scripts/check_targets.tcl`` with ``STAGE=final`` on this build) then
judged both revisions' slices at their final stage::

    PASS slvt_are_slice: 5249 of 31442 cells (16.7%), at most 32%
    PASS utilization_are_slice: 50.5% at the floorplan with scan flops (50.5% without), 56.9% at final (56.9% with scan flops), starting utilization within a point of 50.0%
    PASS slvt_are_slice: 5975 of 31120 cells (19.2%), at most 32%
    FAIL utilization_are_slice: 54.3% at the floorplan with scan flops (54.3% without), 60.6% at final (60.6% with scan flops), at most 56.0% with scan flops at the start and at final

(A0 first, then B0.) B0's slice grows by 6.3 points from its floorplan to its
final stage, as A0's does (50.5% to 56.9%), with the clock tree, the scan
enable tree, hold and repair buffers, so its outline must start near 49.7%
to end within 56%. B0's floorplan check was not run again.

With the electrical row removed, ``signoff run signoff/are_slice.toml -D
revision=a0 -j 5 --record --out build/signoff/are_slice-a0`` on the same
database passed 28 checks and failed only the stale pending row of the
record, after writing its 15 figures to ``runs/signoff.csv``::

    SIGNOFF FAIL are_slice-a0 (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

That row was then removed, and the same command, from the slice's flow
at commit 2ee9871 with the pending list of that commit, ran once more on the
same database and GDS (``--record``, ``-j 4``, 36 minutes, out
``build/signoff/are_slice-a0``). It is the slice's first SIGNOFF PASS, and
its 15 figures are in ``runs/signoff.csv``::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 28 s
    PASS  size         2 of 2 items passed, 32 s
    PASS  structure    7 of 7 items passed, 36 s
    PASS  grid         7 of 7 items passed, 40 s
    PASS  design       14 of 14 items passed, 56 s
    PASS  equiv        6 of 6 items passed, 114 s
    PASS  lvs          7 of 7 items passed, 136 s
    PASS  crossings    2 of 2 items passed, 192 s
    PASS  rtl          6 of 6 items passed, 697 s
    PASS  electrical   13 of 13 items passed, 745 s
    PASS  parasitics   3 of 3 items passed, 746 s
    PASS  slack        36 of 36 items passed, 747 s
    PASS  corners      11 of 11 items passed, 747 s
    PASS  macros       11 of 11 items passed, 1808 s
    PASS  routing      6 of 6 items passed, 1870 s
    PASS  bench        15 of 15 items passed, 1909 s
    PASS  coverage     3 of 3 items passed, 1941 s
    PASS  power        3 of 3 items passed, 1948 s
    PASS  exceptions   3 of 3 items passed, 1962 s
    PASS  clocks       10 of 10 items passed, 1962 s
    PASS  constrained  19 of 19 items passed, 1962 s
    PASS  sdc          20 of 20 items passed, 1963 s
    PASS  ir           2 of 2 items passed, 2011 s
    PASS  gatesim      24 of 24 items passed, 2132 s
    PASS  drc          3 of 3 items passed, 2146 s
    PASS  mutants      2 of 2 items passed, 2168 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS are_slice-a0: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The layout of this database is in ``runs/route/slice_closure-e2.png``
(cells by unit, macros, pins, clock tree) and
``runs/route/slice_closure-e2-congestion.png`` (global route usage).

The pass stands on a database whose change stage ended with 222 markers in
the detailed router's own count (see above): sign-off's routing check, its
deck and its LVS all pass on it, and the difference between the router's
count and sign-off's was not looked into. It is listed as open below.

The router's 222 markers were then read again on copies of the databases
with the router's own checker (``drt::check_drc``, 2 threads):

.. list-table:: Router checker on the slice's databases
   :header-rows: 1

   * - database
     - markers
     - of them at the route's places
     - shorts
   * - A0 ``route.odb`` (router ended at 0)
     - 440
     - -
     - 0
   * - A0 ``eco.odb``
     - 442
     - 401
     - 0
   * - B0 ``route.odb``
     - 425
     - -
     - 0
   * - B0 ``eco.odb``
     - 426
     - 397
     - 0

None of A0's 222 (and 15 of B0's 1,229) lie within 0.2 um of a checker
marker on the same layer, and the router's lists hold 53 and 651 shorts
where the checker finds none. The retry in the same session starts its
iteration 0 with the failed attempt's count ("Completing 10% with 222
violations" before any worker ends) and its last iterations take no time,
so the count it ends with is the failed attempt's, carried over; the
checker's 440 on the route that the router itself ended at 0 are of kinds
that sign-off's routing check and deck do not judge (not examined further).
DRT-1231 itself is not a pin without access points (pin access reports
none, and nothing within 3 um of the flop moved, was added or resized):
the failing access point lies on the east via of the SDFHx1's SE strap,
9 nm (A0) and 3 nm (B0) from the edge of one of the detailed router's work
areas, with the net's own M2 on the strap across the edge, and the change
stage makes the router rip up that untouched scan enable net from the far
side. About 3,000 pins a pass share that geometry. The change proposed,
not yet run: the change stage's detailed route in a process of its own
from the written database, a new process after DRT-1231 once the named
net's wires are destroyed, and an error when the router's last count is
not 0.

What is open
------------

- The change stage of the slice stops with DRT-1231 at
  ``g_pipe[1].g_lane[1].u_add.b[18]_reg/SE`` in every run on s2's route,
  and its retry in the same session reports 222 router markers, carried
  over from the failed attempt (the router's checker finds none of them).
  The database that sign-off judged comes from that retry, and the change
  proposed above (a fresh process for each route) has not run.
  B0's change stage meets the same stop at
  ``g_pipe[1].g_lane[3].u_add.b[7]_reg/SE``, also a scan enable pin, so the
  cause is likely in the scan enable tree's pin access rather than in one
  cell.
- The slice's timing views (the ``views.final.done`` stage) were not
  written for this database.
- B0's slice passes sign-off but fails the own target of at most 56%
  utilization at its final stage (60.6%, from 54.3% at its floorplan): its
  outline must leave the same growth room as A0's.

The change stage in sessions of its own
---------------------------------------

The slice of A0 was built again from synthesis in a clean build folder at
8 threads with the change stage that routes its changed nets in sessions of
their own (``flow/lib/eco_route.tcl``). That stage routed 1,354 nets in its
first session with 0 markers, and no DRT-1231 stop. Its global route met
setup, and its own view read +20.3 ps after the repair, but the final
stage's extraction read -5.7 ps on one path, and sign-off agreed
(``build/signoff/are_slice-a0`` of run e0: 27 checks pass, slack -5.7 ps,
hold +9.9 ps, and the record check fails against e2's +20.2 ps).

The path runs from ``g_pipe[0].g_lane[0].u_add.s6_round`` to operand b
bit 17 of lane 0 in pipe 1. Its last gate, ``_26877_`` (OAI21x1, the
family's largest), drives 18.9 fF across the register files and reaches the
flop with 225 ps of slew. It read +5.8 ps on the routed wires before the
change, so the repair should have taken it to the 20 ps margin, yet the
change stage's view never listed it, and three runs of the stage left it
unchanged:

.. list-table:: Slice of A0, change stage trials on one route
   :header-rows: 1

   * - run
     - change stage
     - nets rerouted
     - own view
     - final setup
   * - e0
     - as committed (repair, slew patch)
     - 1,354
     - +20.3 ps
     - -5.7 ps (``b[17]``)
   * - e1
     - the sequencer's passes on the kept wires, estimate scaled by 1.21 and 1.20
     - 1,816
     - +20.3 ps
     - -9.8 ps (``b[17]``)
   * - e2
     - as e1 with a setup margin of 50 ps
     - 2,314
     - +50.4 ps
     - -5.4 ps (``b[17]``)
   * - e3
     - as committed, with a buffer after ``_26877_`` (``eco/are_slice/30_operand_b.tcl``)
     - 1,354
     - +20.3 ps
     - -4.4 ps (``g_bank[1].u_high.u_macro/raddr_in[5]``)

The scaling (medians of the routed over the placement's estimate on nets
over 4 fF: capacitance 1.21, resistance 1.20, ``scripts/rc_correlation`` on
this route) and the wider margin cost more rerouted nets and did not reach
the path, so they were not kept. The buffer after ``_26877_`` takes that
path out. The next endpoint is the input ``cmd1_opsel[1]`` into the read
address of the high register file of bank 1, whose path carries three hold
buffers and read -0.5 ps in e0 and -4.4 ps in e3. Why the stage's view
misses a path that the routed wires show failing was not found: the nets
of the resized and swapped cells around it are timed on the placement's
estimate until they are routed, which is the likely cause, and was not
confirmed net by net.
