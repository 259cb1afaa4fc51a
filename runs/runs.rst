Runs
====

Every row is one run at SS with the level's ``func`` SDC. The first pass had
no scan flops in its netlists, the second pass is full scan, and the third
adds setup repair to the placement stage; these three have ideal clocks and
placement parasitics, and no hold analysis. The fourth pass is the first
full one (``runs/route/clock_and_global_route.rst``): from the clock stage on,
clocks are propagated, hold is read at FF, and the stage reached gives the
parasitics (placement estimate after the tree, global route after it).
The fifth pass (``runs/route/second_pass.rst``) has the reworked floorplan
and repair on the global route; a routed level's row gives its sign-off
run's figures.
Overflow is the global router's total after its congestion iterations.
Area is the placed cell, tap and macro area (um2), partitions included at
the top. The SLVT share counts standard cells, taps left out, against the
specification's 32%.
The sixth pass (``runs/route/third_pass.rst``) has the top on M7 over the
partitions and the sequencer's flag table fenced; its rows give the
sign-off runs' figures. The seventh pass (``runs/route/fourth_pass.rst``)
has the slice's register files sorted by bit half, the sequencer's fence
with the rows' write logic, and the top of A0 built on the routed
partitions' views. The eighth pass (``runs/route/fifth_pass.rst``) is
``make signoff`` from a clean checkout, with the repaired placement routed
globally in a session of its own and the detailed router bounded at its
tenth iteration.

.. list-table::
   :header-rows: 1

   * - level
     - revision
     - pass
     - netlist
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - area
     - utilization
     - SLVT share
   * - ``are_slice``
     - A0
     - first
     - 27,170 cells, ``LINES`` = 256
     - detailed placement
     - -35.2
     - -2,069
     - not analysed
     - n/a
     - n/a
     -
     - 49.0% (51.4% with scan flops)
     - not measured
   * - ``are_slice``
     - B0
     - first
     - 27,170 cells
     - detailed placement
     - -14.7
     - -150
     - not analysed
     - n/a
     - n/a
     -
     - 52.4% (54.9% with scan flops)
     - not measured
   * - ``are_sequencer``
     - A0
     - first
     - 35,914 cells, ``LINES`` = 256
     - detailed placement
     - -491.1
     - -66,225
     - not analysed
     - n/a
     - n/a
     -
     - 57.6% (60.7% with scan flops)
     - not measured
   * - ``are_sequencer``
     - B0
     - first
     - 35,914 cells
     - detailed placement
     - -545.1
     - -66,796
     - not analysed
     - n/a
     - n/a
     -
     - 60.5% (63.7% with scan flops)
     - not measured
   * - ``are_top``
     - A0
     - first
     - 6,304 own cells
     - detailed placement, constraint gate open
     - -458.4 (own registers)
     - -119,327
     - not analysed
     - n/a
     - n/a
     -
     - 79.1% of the core
     - not measured
   * - ``are_top``
     - B0
     - first
     - 6,304 own cells
     - detailed placement, constraint gate open
     - -439.8 (own registers)
     - -115,387
     - not analysed
     - n/a
     - n/a
     -
     - 82.1% of the core
     - not measured
   * - ``are_sequencer``
     - A0
     - second, placer buffering kept, flag fan-out fence
     - 30,864 cells, ABC target 1066 ps
     - detailed placement
     - -1,658.0
     - -297,467
     - not analysed
     - n/a
     - n/a
     - 4,616
     - 71.0%
     - not measured
   * - ``are_sequencer``
     - A0
     - second, flag cone fence
     - 30,864 cells, ABC target 1066 ps
     - detailed placement
     - -1,174.2
     - -258,883
     - not analysed
     - n/a
     - n/a
     - 3,739
     - 57.5%
     - not measured
   * - ``are_slice``
     - A0
     - second, placer buffering kept
     - 28,568 cells, adder under rework
     - detailed placement
     - -199.1
     - -75,430
     - not analysed
     - n/a
     - n/a
     - 5,478
     - 53.0%
     - not measured
   * - ``are_slice``
     - A0
     - second
     - 27,170 cells, ABC target 1066 ps
     - detailed placement
     - -527.8
     - -225,854
     - not analysed
     - n/a
     - n/a
     - 4,998
     - 50.6%
     - not measured
   * - ``are_slice``
     - A0
     - second
     - 27,170 cells
     - detailed placement
     - -300.5
     - -74,440
     - not analysed
     - n/a
     - n/a
     - 5,012
     - 50.7%
     - not measured
   * - ``are_slice``
     - B0
     - second
     - 27,170 cells
     - detailed placement
     - -258.4
     - -56,805
     - not analysed
     - n/a
     - n/a
     - 5,015
     - 54.7%
     - not measured
   * - ``are_sequencer``
     - A0
     - second
     - 30,864 cells
     - detailed placement
     - -727.9
     - -126,752
     - not analysed
     - n/a
     - n/a
     - 3,758
     - 57.4%
     - not measured
   * - ``are_sequencer``
     - B0
     - second
     - 30,864 cells
     - detailed placement
     - -758.2
     - -128,937
     - not analysed
     - n/a
     - n/a
     - 3,749
     - 60.4%
     - not measured
   * - ``are_top``
     - A0
     - second
     - 6,319 own cells
     - detailed placement
     - -644.5
     - -18,208
     - not analysed
     - n/a
     - n/a
     - 48,880
     - 79.5% of the core
     - not measured
   * - ``are_top``
     - B0
     - second
     - 6,319 own cells
     - detailed placement
     - -703.3
     - -21,285
     - not analysed
     - n/a
     - n/a
     - 45,544
     - 82.4% of the core
     - not measured
   * - flat top and sequencer
     - A0
     - second
     - placed netlists
     - accept-or-hold path
     - -616.9
     -
     - not analysed
     - n/a
     - n/a
     -
     -
     - not measured
   * - flat top and sequencer
     - B0
     - second
     - placed netlists
     - accept-or-hold path
     - -584.4
     -
     - not analysed
     - n/a
     - n/a
     -
     -
     - not measured
   * - ``are_slice``
     - A0
     - third, setup repair
     - 27,164 cells
     - detailed placement
     - +20.6
     - 0
     - not analysed
     - n/a
     - n/a
     - 5,039
     - 51.0%
     - 6.1%
   * - ``are_slice``
     - B0
     - third, setup repair
     - 27,164 cells
     - detailed placement
     - +21.8
     - 0
     - not analysed
     - n/a
     - n/a
     - 5,039
     - 54.9%
     - 4.3%
   * - ``are_sequencer``
     - A0
     - third, setup repair
     - 28,649 cells
     - detailed placement
     - -53.2
     - -1,199
     - not analysed
     - n/a
     - n/a
     - 3,716
     - 59.0%
     - 15.2%
   * - ``are_sequencer``
     - B0
     - third, setup repair
     - 28,649 cells
     - detailed placement
     - -86.2
     - -2,286
     - not analysed
     - n/a
     - n/a
     - 3,676
     - 59.2%
     - 13.0%
   * - ``are_top``
     - A0
     - third, setup repair
     - 6,324 own cells
     - detailed placement
     - -90.5 (scan_in[1] to ``u_slice3``; own registers +25.0)
     - -126
     - not analysed
     - n/a
     - n/a
     - 48,643
     - 79.1% of the core
     - 0.1% (7.5% of the engine)
   * - ``are_top``
     - B0
     - third, setup repair
     - 6,324 own cells
     - detailed placement
     - -77.3 (scan_out[10]; own registers -6.8)
     - -84
     - not analysed
     - n/a
     - n/a
     - 45,549
     - 82.4% of the core
     - 0.2% (5.8% of the engine)
   * - flat top and sequencer
     - A0
     - third, setup repair
     - placed netlists
     - accept-or-hold path
     - +26.5 (worst boundary pin -37.8)
     -
     - not analysed
     - n/a
     - n/a
     -
     -
     -
   * - flat top and sequencer
     - B0
     - third, setup repair
     - placed netlists
     - accept-or-hold path
     - +49.2 (worst boundary pin -38.3)
     -
     - not analysed
     - n/a
     - n/a
     -
     -
     -
   * - ``are_slice``
     - A0
     - fourth, first full pass
     - 27,164 cells
     - detailed route (three iterations), GDS, sign-off run
     - -425.9 sign-off (global route -293.2, clock stage -1.0)
     - about -180,000 (1,565 endpoints)
     - -118.8 sign-off (global route -125.8, clock stage +6.5)
     - 2,060
     - 644 router markers, 70 deck markers
     - 5,486
     - 55.5%
     - 6.2%
   * - ``are_sequencer``
     - A0
     - fourth, first full pass
     - 28,649 cells
     - global route; detailed route stopped at 10% of the first pass
     - -198.1 (clock stage -28.2)
     - -39,834
     - +0.3
     - 326,417 (111% of the derated tracks)
     - n/a
     - 3,920
     - 62.3%
     - 19.6%
   * - ``are_top``
     - A0
     - fourth, first full pass
     - on the partitions' views after their trees
     - clock tree
     - -347.0 (reset input; placed -256.1 on scan_out[9])
     - -1,430
     - -99.3 (link input registers), 2,542 hold buffers
     - 56,995 on the trial placement
     - n/a
     - 48,995
     - 79.7% of the core
     - 0.9%
   * - ``are_slice``
     - B0
     - fourth
     - 27,164 cells
     - detailed placement
     - +0.0
     - 0
     - not analysed
     - n/a
     - n/a
     - 5,040
     - 54.9%
     - 4.4%
   * - ``are_sequencer``
     - B0
     - fourth
     - 28,649 cells
     - detailed placement
     - -87.4
     - -4,135
     - not analysed
     - n/a
     - n/a
     - 3,668
     - 59.1%
     - 13.9%
   * - ``are_top``
     - B0
     - fourth
     - on placed views
     - detailed placement
     - -365.3 (scan_out[10] from slice 3)
     - -1,254
     - not analysed
     - n/a
     - n/a
     - 45,560
     - 82.4% of the core
     - 0.6% (6.1% of the engine)
   * - ``are_slice``
     - A0
     - fifth
     - 27,164 cells (commit 254057b)
     - routed, four router iterations, sign-off run
     - -316.9
     - -21,040 (407 endpoints)
     - -102.7 at FF (686 endpoints)
     - 2,455
     - 807 router, 60 deck, 76 shorts
     - 5,563
     - 56.3%
     - 10.8%
   * - ``are_sequencer``
     - A0
     - fifth
     - 27,418 cells (commit 254057b)
     - routed, four router iterations, sign-off run
     - -256.1
     - -43,500 (502 endpoints)
     - -5.7 at FF (3 endpoints)
     - 0
     - 2,238 router, 164 deck, 93 shorts
     - 3,820
     - 62.0%
     - 8.3%
   * - ``are_slice``
     - B0
     - fifth
     - 27,164 cells
     - detailed placement
     - +0.0
     - 0
     - not analysed
     - n/a
     - n/a
     - 5,082
     - 55.4%
     - 4.1%
   * - ``are_sequencer``
     - B0
     - fifth
     - 27,418 cells
     - detailed placement
     - -3.7
     - -4
     - not analysed
     - n/a
     - n/a
     - 3,545
     - 58.4%
     - 5.7%
   * - ``are_top``
     - A0
     - fifth
     - on the partitions' views (final views of the routed partitions)
     - clock tree and shift-mode hold repair; global route running
     - -275.2 (rx1_flit[10]_reg into the sequencer's header pin)
     - -5,333
     - -102.6 (link input registers), 3,158 hold buffers
     - 24,510 at the first global route of the rerun (18,129 after repair in the run before)
     - n/a
     - 49,097
     - 67.7% of the core
     - 0.8%
   * - ``are_top``
     - B0
     - fifth
     - on placed views
     - detailed placement
     - -102.3
     - -202
     - not analysed
     - n/a
     - n/a
     - 45,629
     - 70.0% of the core
     - 0.4% (4.2% of the engine)
   * - ``are_sequencer``
     - A0
     - sixth
     - 27,418 cells
     - sign-off run (flag table fenced)
     - -172.9
     - -21,200 (708 endpoints)
     - -2.4 at FF (2 endpoints)
     - 580
     - 2,846 router, 190 deck, 93 shorts
     - 3,769
     - 61.6%
     - 7.7%
   * - ``are_top``
     - A0
     - sixth
     - on the routed partitions' views
     - sign-off run
     - -150.1 (``u_sequencer/rx1_credit`` to ``link1_rx_credit_reg``)
     - -2,187 (32 endpoints)
     - -62.0 in shift at SS, -34.2 at FF
     - 0
     - 492 router, 68 deck (154 of 770 windows), 7 shorts
     - 49,229
     - 67.9% of the core
     - 0.8% (9.4% of the engine)
   * - ``are_slice``
     - A0
     - seventh
     - 27,164 cells
     - sign-off run (register files sorted by bit half)
     - -502.1
     - -20,490 (196 endpoints)
     - -78.8 at FF (750 endpoints)
     - 17
     - 117 router, 2 deck, 10 shorts
     - 5,561
     - 56.3%
     - 14.9%
   * - ``are_sequencer``
     - A0
     - seventh
     - 27,418 cells
     - sign-off run (fence with the rows' write logic)
     - -199.5
     - -55,740 (831 endpoints)
     - +2.7 at FF
     - 10
     - 1,959 router, 54 deck, 76 shorts
     - 3,771
     - 61.2%
     - 7.0%
   * - ``are_slice``
     - B0
     - seventh
     - 27,164 cells
     - detailed placement
     - +0.0
     - 0
     - not analysed
     - n/a
     - n/a
     - 5,047
     - 55.0%
     - 8.0%
   * - ``are_sequencer``
     - B0
     - seventh
     - 27,418 cells
     - detailed placement
     - -24.1
     - -282
     - not analysed
     - n/a
     - n/a
     - 3,538
     - 58.3%
     - 4.4%
   * - ``are_top``
     - B0
     - seventh
     - on placed views
     - detailed placement (25 port buffers)
     - -202.2
     - -397
     - not analysed
     - n/a
     - n/a
     - 45,624
     - 70.0% of the core
     - 0.2% (6.8% of the engine)
   * - ``are_top``
     - A0
     - seventh
     - on the routed partitions' views
     - sign-off run
     - -139.9 (``u_sequencer/rx1_hold`` to ``link1_rx_hold_reg``)
     - -2,255 (37 endpoints)
     - -54.6 at SS, -22.9 at FF
     - 0
     - 15 router (sign-off's count), 2 deck, 1 short
     - 49,257
     - 67.9% of the core
     - 0.8% (12.3% of the engine)
   * - ``are_slice``
     - A0
     - eighth
     - 27,164 cells
     - sign-off run (clean checkout)
     - -377.9
     - -17,140 (179 endpoints)
     - -63.8 at FF (698 endpoints)
     - 0
     - 0 router, deck and LVS pass
     - 5,561
     - 56.3%
     - 14.9%
   * - ``are_sequencer``
     - A0
     - eighth
     - 27,418 cells
     - sign-off run (clean checkout)
     - -229.3
     - -43,660 (698 endpoints)
     - +4.0 at FF
     - 0
     - 411 router, 11 deck, 50 shorts
     - 3,771
     - 61.2%
     - 7.0%
   * - ``are_top``
     - A0
     - eighth
     - 6,319 cells
     - sign-off run (clean checkout, on the routed partitions' views)
     - -230.4 (``rx1_flit[13]_reg`` to ``u_sequencer/rx1_hdr[13]``)
     - -2,977 (32 endpoints)
     - -33.7 in shift at SS, -14.9 at FF
     - 0
     - 4 router (sign-off's count), deck passes, 0 shorts
     - 49,175
     - 67.8% of the core
     - 1.0% (12.4% of the engine)
   * - ``are_top``
     - A0
     - top closure (``runs/route/top_closure.rst``)
     - 14,722 cells, on the placed partitions' views
     - final stage (the flow's own extraction, func at SS and FF)
     - -10.2 (``u_sequencer`` to ``link0_rx_credit_reg``)
     - -10 (1 endpoint)
     - +3.2 (func); shift -14.2 at SS at the global route
     - 0
     - 5 router
     - 49,622
     - 67.9% of the core
     - 0.9%
   * - ``are_sequencer``
     - A0
     - owed-line RTL, ``run4`` of *Sequencer closure on the owed-line RTL*
     - 30,830 cells, ``LINES`` = 128
     - global route after the tree and repair
     - -215.4 (``rx1_hold`` -163.8)
     - -55,968
     - -4.9 at FF
     - 55
     - not routed
     - 4,072
     - 59.9%
     - 6.9%
   * - ``are_top``
     - A0
     - top closure, shift hold repaired at the global route
       (``runs/route/top_closure.rst``)
     - 14,723 cells, on the placed partitions' views
     - global route (not routed further)
     - -20.1 (``rx0_flit[5]_reg`` to ``u_sequencer``)
     - -185
     - +5.8 (func); shift +19.7 at SS, +10.7 at FF
     - 0
     - not routed
     - 49,622
     - 67.9% of the core
     - 0.9%
   * - ``are_sequencer``
     - A0
     - lookup copy of the tag keys, ``run6`` of *Sequencer closure on the owed-line RTL*
     - 34,014 cells, ``LINES`` = 128
     - global route after the tree and repair
     - -76.3 (``owed_pair_reg``; ``rx0_hold`` -9.2, ``rx1_hold`` -1.3)
     - -1,105
     - -21.9 at FF, -39.0 at SS
     - 0
     - not routed
     - 4,641
     - 60.2%
     - not measured
   * - ``are_sequencer``
     - A0
     - flag rows clocked one tree level up, useful skew, tree kept from repair, ``run8`` of *Sequencer closure on the owed-line RTL*
     - 34,014 cells, ``LINES`` = 128
     - global route after the tree and repair
     - -8.3 (clock gate enables; ``rx0_hold`` -1.6, ``rx1_hold`` +6.6)
     - -33
     - -7.9 at FF, -6.0 at SS
     - 0
     - not routed
     - 4,570
     - 59.3%
     - 7.5%
   * - ``are_sequencer``
     - A0
     - as ``run8`` with hold repaired on the global route, ``run10`` of *Sequencer closure on the owed-line RTL*
     - 34,014 cells, ``LINES`` = 128
     - detailed route, on its own extraction before the routed change
     - -137.8 (``u_tags.ready_q[57]``; -37.8 at the global route)
     - -18,961
     - -13.2
     - 0
     - 0 router markers
     - 4,581 at the global route
     - 59.4% at the global route
     - 7.5%
   * - ``are_slice``
     - A0
     - slice closure, trial t7 (``runs/route/slice_closure.rst``)
     - 26,990 cells
     - sign-off run, after the routed change stage
     - -0.15 (``cmd0_opsel[1]`` to ``g_pipe[0].lanes3[120]_reg``)
     - -0.15 (1 endpoint)
     - +9.8 at FF
     - 0
     - 0 router, deck and LVS pass
     - 5,613
     - 57.1%
     - 14.0%
   * - ``are_slice``
     - A0
     - slice closure, trial t7, second change run (``runs/route/slice_closure.rst``)
     - 26,990 cells
     - sign-off run, after the routed change stage
     - +7.5
     - 0
     - +9.7 at FF
     - 0
     - 0 router, deck and LVS pass
     - 5,613
     - 57.1%
     - 14.1%
   * - ``are_slice``
     - A0
     - slice closure, runs s2 and e2: scan enable tree, port buffers kept, constraints after the estimate (``runs/route/slice_closure.rst``)
     - 26,990 cells
     - sign-off run, SIGNOFF PASS (``build/signoff/are_slice-a0``, commit 2ee9871)
     - +20.2
     - 0
     - +6.0 at FF
     - 0
     - deck and LVS pass, sign-off's routing passes (the change stage's router counted 222)
     - 3,952 (cells)
     - 56.9%
     - 16.7% at the global route
   * - ``are_sequencer``
     - A0
     - ``run10`` through its routed change stage and fill (``runs/route/sequencer_closure.rst``)
     - 34,014 cells, RTL of 520f22c
     - final stage, sign-off's slack, clocks and routing only
     - -64.4 (``op_round_q[4]`` to ``u_tags.link_q[62]``; ``rx1_hold`` -32.6)
     - not read
     - +9.8
     - 0
     - 0 router markers; deck and LVS not run
     - not read
     - 59.6%
     - 7.8%
   * - ``are_top``
     - A0
     - top on the routed slice (t7e) and the placed sequencer (``runs/route/top_closure.rst``, "Top on the routed slice")
     - top's own netlist
     - global route after the tree and repair; detailed route stopped for memory
     - -64.9 (``u_sequencer/rx0_hdr[5]``)
     - not read
     - -3.2 func, +10.4 shift
     - 0
     - 5,455 router markers after the first iteration, then stopped
     - not read
     - not read
     - not read
   * - ``are_slice``
     - B0
     - slice closure flow of run e2 on B0's floorplan (``runs/route/slice_closure.rst``, "B0")
     - 26,990 cells
     - sign-off run, SIGNOFF PASS (``build/signoff/are_slice-b0``, commit 2ee9871)
     - +12.3
     - 0
     - +8.3
     - 0
     - deck and LVS pass, sign-off's routing passes
     - 3,894 (cells)
     - 60.6% of the core, macros counted
     - not read
   * - ``are_sequencer``
     - A0
     - ``run10``, routed change with repair passes on the kept wires (*Routed change of the sequencer (A0, run10)*)
     - 34,014 cells, ``LINES`` = 128
     - final stage, no sign-off run
     - -69.2 (``owed_pair_entry[2]``; +20.6 in the change's own passes)
     - -3,376
     - +10.2
     - 0
     - 0 router markers
     - 4,599
     - 59.6%
     - 7.8%
   * - ``are_sequencer``
     - A0
     - ``run11``, estimates scaled to the extraction (*Sequencer: estimates scaled to the extraction*)
     - 34,014 cells, ``LINES`` = 128
     - final stage, sign-off's slack, clocks and routing
     - -48.4 (``u_tags.ready_q[16]``)
     - -558.1
     - +10.0
     - 0
     - 0 router markers, routing passes
     - not read
     - not read
     - not read
   * - ``are_sequencer``
     - A0
     - ``run12``, as run11 with the placement's estimate scaled and a repair on the reroute (same record)
     - 34,014 cells, ``LINES`` = 128
     - final stage and GDS, sign-off run of 13 checks (``build/signoff/run12-pd``)
     - -21.0 (``owed_pair_entry[1]``)
     - -95.9
     - +9.3
     - 0
     - 0 router markers; deck, LVS and routing pass
     - 4,607.5 (cells)
     - 60.3%
     - not read
   * - ``are_top``
     - A0
     - top on the routed slice (t7e) and the routed sequencer (run11), M6 window strips (*Top of A0: markers at the partitions' west pins*)
     - top's own netlist
     - detailed route
     - -140.9 at the global route (``err_status[0]``, reg_clk to core_clk through hold buffers)
     - not read
     - -16.4 func, +10.5 shift (global route)
     - 0
     - 8 router markers (3 M6 at the west edges, 5 M3)
     - not read
     - not read
     - not read
   * - ``are_slice``
     - A0
     - run e4, clean rebuild with the change stage in sessions of its own and two routed changes (``runs/route/slice_closure.rst``)
     - 26,990 cells
     - final stage, SIGNOFF PASS (``build/signoff/are_slice-a0``)
     - +0.8
     - 0
     - +9.0
     - 0
     - 0 router markers; deck, LVS and routing pass
     - 3,954.4 (cells)
     - 56.9%
     - not read
   * - ``are_sequencer``
     - A0
     - ``run13``, run12 with the responses buffered and the skew nets named apart (*Sequencer: estimates scaled to the extraction*, "Run13")
     - 34,018 cells
     - final stage, sign-off open on its outline goal only (``build/signoff/are_sequencer-a0``)
     - +15.0
     - 0
     - +9.2
     - 0
     - 0 router markers; deck, LVS and routing pass
     - 4,629.8 (cells)
     - 60.4%
     - 7.3% at placement
   * - ``are_top``
     - A0
     - top on the slice's run e0 and the sequencer's run13 (*Top of A0*, "Rebuilt on the sequencer's run13")
     - 6,355 cells of its own
     - final stage, sign-off fails (``build/signoff/are_top-a0``)
     - -27.0 (``scan_out[9]``)
     - -32.7
     - +0.5 func, -1.3 shift at FF
     - 0
     - 5 M6 markers (1 short); 769 M4.W.3 deck markers
     - 2,140.0 (own cells)
     - 68.6% with the partitions
     - not read
   * - ``are_slice``
     - A0
     - run e5, clean rebuild of e4's flow on a new machine (``runs/route/slice_closure.rst``, "Rebuilt on a new machine (run e5)")
     - 26,990 cells
     - final stage, SIGNOFF PASS, 29 checks (``build/signoff/are_slice-a0``)
     - +18.8
     - 0
     - +9.4
     - 0
     - 0 router markers; deck, LVS and routing pass; drop 0.586%
     - 3,950.9 (cells)
     - 56.9%
     - not read
   * - ``are_sequencer``
     - A0
     - run13 repeated on a new machine (*Sequencer: estimates scaled to the extraction*, "Run13 repeated on a new machine")
     - 34,018 cells
     - final stage, sign-off open on its outline goal only, 27 checks pass (``build/signoff/are_sequencer-a0``)
     - +15.0
     - 0
     - +9.2
     - 0
     - 0 router markers; deck, LVS and routing pass
     - 4,629.8 (cells)
     - 60.4%
     - not read
   * - ``are_slice``
     - A0
     - run e6, straps at half pitch over the register files, single-cut vias onto their pins, a second change round (``runs/route/slice_closure.rst``, "Run e6")
     - 26,990 cells
     - final stage, SIGNOFF PASS, 29 checks, lock included (build folder of its own)
     - +8.98
     - 0
     - +10.0
     - 0
     - 0 router markers; deck, LVS and routing pass; drop 0.34% VDD, 0.46% VSS; M4.W.3 probe 0 edges
     - 3,960.3 (cells)
     - 57.0%
     - 15.4%
   * - ``are_top``
     - A0
     - top on the slice's run e5 and the sequencer's run13, with its routed change stage (*Top of A0*, "Detailed route and the first run of the routed change stage")
     - 15,401 cells of its own
     - final stage, sign-off fails (``build/signoff/are_top-a0``)
     - met (final stage +4.99)
     - 0
     - met (final stage +6.6)
     - 0
     - 11 M6 markers (1 short); port registers 74.0 ps; drop 5.18%; 38 and 104 pins over slew
     - not read
     - 68.7% with the partitions
     - 1.1% of its own cells
   * - ``are_slice``
     - A0
     - run e7, e6's flow from a clean build with the second change round's two mends (``runs/route/slice_closure.rst``, "Run e7")
     - 26,990 cells
     - final stage, SIGNOFF PASS, 29 checks, lock included (``build/signoff/are_slice-a0``)
     - +10.9
     - 0
     - +10.1
     - 0
     - 0 router markers; deck, LVS and routing pass; drop 0.457%
     - 3,959.0 (cells)
     - 57.0%
     - not read
   * - ``are_sequencer``
     - A0
     - the one-cycle drain pick, last of ten trials (``runs/route/sequencer_drain.rst``)
     - 38,500 cells
     - placement; the tree stage's repair unfinished, no sign-off
     - -102.6 (placement)
     - -38,556 (repair's own figure)
     - not analysed
     - n/a
     - n/a
     - 4,434.9 (synthesis)
     - 58.7% at placement
     - not read
   * - ``are_sequencer``
     - A0
     - the drain pick restructured, synthesis buffers removed at placement (``runs/route/sequencer_drain.rst``, Result)
     - 38,428 cells
     - final stage, sign-off 25 checks pass, ``rtl`` and ``record`` fail, outline goal open (``build/signoff/are_sequencer-a0``)
     - +26.5
     - 0
     - +10.0
     - 0
     - 0 router markers; deck, LVS and routing pass; drop 0.119%
     - 5,140.2 (cells)
     - 62.2% of the core at the final stage
     - 17.0% (6,586 of 38,792)
   * - ``are_top``
     - A0
     - top on slice e7 and the sequencer of the drain pick (``runs/route/top_closure.rst``, section "Top on slice e7 and the sequencer of the drain pick")
     - 14,315 own cells at the global route
     - final stage after the first routed change round; the second round stopped at GRT-0703; no sign-off
     - -168.1
     - -586.7
     - +5.3
     - 0
     - 8 router markers on M6 at the partitions' pin windows
     - 51,101 (global route, partitions included)
     - 69.4% of the core, partitions included
     - 0.8% (108 of 14,315) at the global route
   * - ``are_sequencer``
     - A0
     - the drain pick with the last egress slot cleared when no flit enters (``runs/route/sequencer_drain.rst``, Run with the last slot cleared)
     - 38,357 cells
     - final stage, sign-off 26 checks pass (``rtl`` among them), ``record`` fails on wire length before the figures were recorded, outline goal open
     - +21.6
     - 0
     - +9.7
     - 0
     - 0 router markers; deck, LVS and routing pass; drop 0.138%
     - 5,133.3 (cells)
     - 62.1% of the core at the final stage
     - 17.6% (6,830 of 38,781)
   * - ``are_sequencer``
     - A0
     - started at the specification's 56% with the owed-send stop at a cleared ENABLE (``runs/route/sequencer_drain.rst``, Run at the starting utilization of 56%)
     - 38,598 cells
     - final stage, sign-off OPEN: 27 checks pass, outline goal open (``build/signoff/are_sequencer-a0``)
     - +20.8
     - 0
     - +10.0
     - 0
     - 0 router markers; deck, LVS and routing pass; drop 0.136%
     - 5,229.3 (cells)
     - 61.9% of the core at the final stage
     - 17.9% (7,068 of 39,467)
   * - ``are_top``
     - A0
     - lane registers fenced, on slice e7 and the sequencer at 56% (``runs/route/top_closure.rst``, section "Top with the lane registers fenced, on the sequencer at 56%")
     - 14,065 own cells at the final stage
     - final stage, not signed off yet
     - -34.7
     - -51.1
     - +10.6
     - 0
     - 8 router markers on M6 at the slices' pin windows
     - 51,274 (final stage, partitions included)
     - 69.6% of the core, partitions included
     - 0.5% (69 of 14,065)
   * - ``are_slice``
     - A0
     - run e8, e7's flow on a new machine's tools, with the routed electrical change reading loads from the list by capacitance slack (``runs/route/slice_closure.rst``, "Run e8")
     - 26,990 cells
     - final stage, SIGNOFF PASS, 29 checks, lock included (``build/signoff/are_slice-a0``)
     - +20.6
     - 0
     - +8.9
     - 0
     - 0 router markers; deck, LVS and routing pass; drop 0.448%
     - 3,959.4 (cells)
     - 57.0%
     - not read
   * - ``are_sequencer``
     - A0
     - the run at 56% built again on a new machine's tools (``runs/route/sequencer_drain.rst``, last section)
     - 38,598 cells
     - final stage, sign-off OPEN: 27 checks pass, outline goal open (``build/signoff/are_sequencer-a0``)
     - +20.8
     - 0
     - +10.0
     - 0
     - 0 router markers; deck, LVS and routing pass; drop 0.136%
     - 5,229.3 (cells)
     - 61.9% of the core at the final stage
     - not read
   * - ``are_top``
     - A0
     - on slice e8 and the sequencer at 56%, with the wide M8 and M9 grid, the M7 band over the partitions' west pins, the routed electrical change and the second change round's wide M3 repeater nets (``runs/route/top_closure.rst``, section "Sign-off of the top on slice e8, and the partitions' pins")
     - 6,355 cells (14,119 placed at the final stage)
     - final stage, sign-off OPEN: 27 checks pass, open on slew, drop and levels (``build/signoff/are_top-a0``); flat timing of the three sign-off runs fails at SS (-136.6 ps setup, -6.1 ps hold in func, -4.7 ps hold in shift)
     - +17.6
     - 0
     - +7.7
     - 0
     - 0 router markers; deck, LVS trace and routing pass; drop 2.52% on VDD
     - not read
     - 69.6% of the core, partitions included
     - not read
   * - ``are_top``
     - A0
     - built again from its floorplan on the partitions' slew-limited, derated views, with the flow's allowances (flow of commit 6fa76a0, ``runs/route/top_closure.rst``, last section)
     - 6,355 cells (14,977 placed at the final stage)
     - final stage, SIGNOFF FAIL: 23 checks pass, fails slack, routing, deck, LVS trace and record, open on slew, drop and levels (``build/signoff/are_top-a0``); flat timing fails func SS setup by 44.2 ps, passes every hold
     - -88.7
     - -285.1
     - +7.8
     - 0
     - 6 router markers on M6 at the sequencer's pin column (4 shorts), 2 M6.AUX.3 in the deck; drop 2.519% on VDD (own check 1.20%)
     - 2,235.7 (the top's own cells)
     - 69.8% of the core, partitions included
     - 1.0% (145 of 14,976)
