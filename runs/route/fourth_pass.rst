Fourth routing pass: the partitions' overflow, the top on the routed partitions (A0)
====================================================================================

The third pass left the slice's global route overflowing by 2,455 after
repair and the sequencer's by 580, read a drop of 7.64% at the top, and
built the top on the partitions' views after their trees. This pass found
the cause of each overflow, rebuilt both partitions, and built the top on
the views of the routed partitions. The netlists are those of commit
254057b (RTL freeze); the flow is that of the commits named in each
section. Every run used 8 threads unless a row says otherwise.

Slice: register files sorted by bit half
----------------------------------------

The third pass's congestion report put all of the slice's overflow within
80 to 110 um of its west edge, over the middle pair of register files, and
all of it horizontal (2,362 of 2,452 in the report's boxes). The nets in
those boxes were bank data (``g_bank[0].u_high.write_data[62]``,
``g_bank[1].u_low.write_data[35]``) and the early buffer's read data. The
lane pins lie in bit order from west to east, so bits 0 to 63 sit over the
west half and 64 to 127 over the east half. The pairs were bank 0 at one
sixth of the width, the early buffer in the middle and bank 1 at five
sixths, each pair's high half facing west (the floorplan took them in name
order). Every bit of the east half crossed the middle to reach bank 0, every
bit of the west half crossed it to reach bank 1, and both halves of the
early buffer faced away from their bits, so that over 256 wires crossed the
middle pair, where only M6 is free over a register file.

The pairs are now the low halves of both banks at a quarter of the width,
the early buffer's low and high halves in the middle and the high halves of
both banks at three quarters, each macro facing the half whose bits it
holds (commit 3f31c82).

Sequencer: the rows' write logic in the flag table's fence
----------------------------------------------------------

All of the sequencer's overflow lay in one column, 10 to 15 um from its
west edge, along the east edge of the flag table's fence (11.72 um wide)
and over the whole height. The fence held the table's own cells
(``u_flags.*``, 916: the 768 row registers and their clock gates). The
congestion boxes there named 741 nets driven by the row registers and 656
driven by OA21 cells outside the fence: synthesis leaves the rows' write
logic (next-state muxes, line decode, row enables) without the table's
name, so global placement put it east of the fence, and 1,706 nets crossed
the fence's edge. Every cell whose loads all lie in the table now joins the
fence, three levels deep: 897, 987 and 380 cells, 3,180 in all, with 968
nets crossing the edge; the fence is 19.66 um wide at the same 50% density
(commit 3f31c82).

Global route of the partitions
------------------------------

.. list-table:: Partitions of A0 at the global route
   :header-rows: 1

   * - run
     - overflow, first global route
     - setup before repair
     - setup after repair
     - overflow after repair
     - utilization
   * - slice, third pass
     - (log not kept)
     -
     -
     - 2,455
     -
   * - slice, bit-sorted pairs, ceiling 56%
     - 46
     - -400.3 ps
     - -594.4 ps
     - 30
     - 56.1%
   * - slice, bit-sorted pairs, ceiling 62% (A0)
     - 46
     - -400.3 ps
     - -414.7 ps
     - 17
     - 56.3%
   * - sequencer, third pass
     - 739
     - -221.6 ps
     - -113.3 ps
     - 580
     -
   * - sequencer, fence with write logic
     - 20
     - -309.2 ps
     - -108.5 ps
     - 10
     - 61.2%

The first slice run stopped repairing at once: the slice of A0 starts at
50% (51.3% placed) and stood at 55.1% after its tree, whose hold repair
added 2,855 buffers, so that repair at the global route met the 56%
ceiling (``RSZ-0025``) with 1,140 endpoints failing. Its own estimate ended
at -111.7 ps, and the global route after legalization read -594.4 ps; the
worst path kept a scan flop (SDFHx1) driving 32.4 fF with 528 ps of slew,
which ``repair_design`` could not buffer above the ceiling. The 56%
ceiling is the specification's limit for B0; A0 has none beyond its
starting 50%, so A0 now repairs up to 62% and B0 keeps 56% (commit
3f31c82). With room to repair, the second run ended its repair at -41.3 ps
on its own estimate (2,794 cells resized, 188 buffers), but the global
route after legalization read -414.7 ps again, inside the adder of lane 2
of pipe 1: a scan flop's QN drove 28.1 fF with 343 ps of slew, and single
AO21 and BUFx2 outputs drove 24.8 and 35.9 fF. The adder's cells are spread
far apart for one FP32 adder; the pass leaves that open (the slice's slack
row in ``signoff/pending``).

Detailed route of the partitions
--------------------------------

Both partitions were routed with the route stage's bound on the detailed
router (``-droute_end_iter 3``), then filled, extracted and written out as
GDS, abstract and timing views at SS, TT and FF (commit 3f31c82 flow).

.. list-table:: Partitions of A0 after the detailed route (final stage, SS, extracted)
   :header-rows: 1

   * - level
     - router markers by iteration
     - setup
     - hold (fast corner)
     - utilization
     - SLVT
   * - slice, third pass (sign-off run)
     - 16,818, 3,864, 3,346, 807
     - -316.9 ps
     - -102.7 ps
     - 56.3%
     - 10.8%
   * - slice, this pass
     - 13,453, 3,351, 2,446, 117
     - -502.1 ps
     - -79.5 ps
     - 56.3%
     - 14.9%
   * - sequencer, third pass (sign-off run)
     - 20,332, 9,849, 9,017 (2,846 in sign-off's count)
     - -172.9 ps
     - -2.4 ps
     - 61.6%
     - 7.7%
   * - sequencer, this pass
     - 21,121, 8,155, 8,006, 1,959
     - -199.5 ps
     - +1.6 ps
     - 61.2%
     - 7.0%

The slice's router markers fell from 807 to 117 (48 end-of-line keep-out,
25 shorts, 21 spacing), and the detailed route took 48 minutes. Its setup
got worse: the worst paths now lie inside the adder of lane 2 of pipe 1
(``g_pipe[1].g_lane[2].u_add``, -502.1 ps to ``s5_exp[6]_reg``), whose
cells stand on both sides of the high-half pair at three quarters of the
width (x = 120 to 160 um, y = 3 to 9 um): pipe 1 takes link 1's lanes from
the south edge, where the register files stand, and this adder's bits lie
at x = 95 to 142 um, across the pair's west edge. The third pass's worst
paths were behind a line register in the congested middle. The slice is
53.2 um high and its register files 33.6 um, so whichever edge they stand
on, one pipe's adders meet them; the pass leaves this open.

The sequencer's worst paths are the flag rows' clock-gate enables
(``u_flags.g_row[105].u_gate.u_icg/ENA``, -199.5 ps from
``u_flags.write0_line[3]_reg``): a clock gate's enable must settle before
the gate's own clock, which arrives ahead of the flops'. Its router markers
fell from 9,017 to 1,959 in the router's count.

Sign-off of the partitions
--------------------------

Both partitions have a complete sign-off run on this layout
(``runs/signoff/are_slice-a0.rst``, ``runs/signoff/are_sequencer-a0.rst``):
the slice SIGNOFF OPEN with 20 checks passing (open: routing, ir, drc, lvs,
slack, clocks, electrical, record), the sequencer SIGNOFF OPEN with 21
(open: routing, drc, lvs, slack, electrical, record). The sequencer's hold
is now met at every corner (+2.7 ps at FF), and its setup at TT and FF;
the slice's deck markers fell from 60 to 2 and its LVS shorts from 76 to
10, the sequencer's from 190 to 54 and from 93 to 76.

The drop of a hard block
------------------------

The third pass's top read 7.64% of drop on VDD at the slices' centre column
(x = 116.9 um), and the slice 0.83% at a register file. In both, the worst
node is the block's own: sign-off's analysis takes a hard block as one
instance and draws its whole current out of each of its power pins at a
single node in the middle of the pin. The third pass's current report shows
it at the top: on each VDD pin of a slice, about 10 mA ran along the M6 pin
into the node at x = 116.9 um (4.5 mA from the west and 3.9 mA from the east
at each pin, 1.8 mA down the via stack there), while the top's cells
dropped at most 14.0 mV (2.0%). A partition or a register file draws its
current from its pins along their whole length.

``scripts/check_ir.tcl`` (``make check-ir``, commit afe0ff6) repeats the
analysis with each hard block's current drawn through taps at every via of
the grid that lands on the block's power pins (830 VDD taps on each slice at
the top, 132 on a 128x64 register file), with the sign-off run's own loads
(its table of instances; each partition at its own run's total) and feed
points, and the RC table's resistances (M8 and M9 at M7's, as sign-off
takes them).

.. list-table:: Drop with the hard blocks' current along their pins
   :header-rows: 1

   * - layout
     - sign-off, VDD / VSS
     - own check, VDD / VSS
     - limit
   * - top, third pass
     - 7.64 / 6.39%
     - 1.40 / 1.77%
     - 2.4%
   * - slice, third pass
     - 0.83 / 0.80%
     - 0.48 / 0.44%
     - 0.6%
   * - slice, this pass
     - 0.83 / 0.80%
     - 0.66 / 0.48%
     - 0.6%

The new slice misses on VDD with either analysis at a clock buffer at the
end of a row beside the high-half pair (``clkbuf_4_12_0_g_pipe[1].stage3_clk``
at 132.7, 21.9 um: 4.62 mV in both), so its drop stays open on its own
account. At the top the check stands in for sign-off's drop check, whose
row in ``signoff/pending`` gives the tool's model as its reason. With the
blocks at four times their power the check fails at both levels (top 5.58 /
4.22%, slice 1.34 / 1.27%; ``tests/ir/run.sh``).

B0
--

B0 was placed again at every level with this pass's flow (the slice's
pairs follow the same rule in B0's narrower outline, and the top buffers 25
input ports). Every floorplan check passes, the west and north pins are
A0's in position and order, and the own targets pass at placement (slice
55.0%, sequencer 58.3%, 147,613 cells, +9.3% from 135,000). The committed
bump feed points of both revisions equal the rebuilt ones.

The top on the routed partitions
--------------------------------

The top of A0 is now built on the partitions' views of their final stage
(``mk/pnr.mk``, commit b993581), so that its tree, its repairs and its
sign-off read the partitions as routed, and no view changes under a running
top stage. The third pass's top was built on the views after the
partitions' trees, whose abstracts differed from the final ones in the
sequencer's implant obstructions (sign-off's macros check failed on that).
The top's M6 openings in front of the partitions' M6 pins now leave two M6
pitches: the router keeps 0.072 um between a wire and an obstruction, which
it takes as a wide shape, and the third pass's one pitch (0.064 um) gave
453 spacing markers at the pins. The placement stage buffers each input
port that meets logic (25 ports in A0 and B0). The engineering-change
stage gives the partition masters back their abstracts' M6 obstruction
after the detailed route and removes the top's own 234 obstructions; it
changes no cell, so the detailed route stands.

.. list-table:: Top of A0 by stage (SS setup, FF hold)
   :header-rows: 1

   * - stage
     - third pass
     - this pass
   * - placement, after repair
     - not kept
     - -58.2 ps, 67.2% of the core
   * - tree and hold repair
     - +9.7 ps hold, 2,770 buffers
     - +7.8 ps hold, 2,827 buffers; shift stage 1,161 more
   * - global route after repair
     - 0 overflow, -36.3 ps
     - 0 overflow (11 before repair), -168.4 ps, hold -27.2 ps
   * - detailed route, markers by iteration
     - 4,385, 1,257, 982 (47 min)
     - 6,014, 1,035, 772, 17 (50 min)
   * - routed, extracted
     - -150.1 ps (sign-off)
     - -139.9 ps, hold -54.6 ps

The worst setup paths of the routed top are the accept-or-hold returns
(``link1_rx_hold_reg/D``, -139.9 ps) and the header into the sequencer
(``rx1_flit[9]_reg`` to ``u_sequencer/rx1_hdr[9]``, -134.1 ps): the
sequencer's routed view leaves less of the cycle to the top than its view
after the tree did.

Flat timing, scan and targets on the final databases
----------------------------------------------------

``make flat-timing FLAT_STAGE=final`` on this pass's final netlists and
SPEF of every level (the top with four slices and the sequencer linked),
each mode and corner in a session of its own:

.. list-table:: Flat timing, fourth pass (ps)
   :header-rows: 1

   * - session
     - setup
     - hold
   * - func SS
     - -502.1
     - -90.6
   * - func FF
     -
     - -78.8
   * - shift SS
     -
     - -67.0
   * - shift FF
     -
     - -7.1

The accept-or-hold path misses by 96.5 ps (``rx1_flit[9]_reg`` to
``link0_rx_credit_reg``; third pass -89.2 ps). The worst partition
boundary is now the sequencer's ``cmd1_line`` to a slice's bank read
address (-294.0 ps to ``u_slice2/g_bank[1].u_low.u_macro/raddr_in[3]``);
the third pass's worst, ``drain_entry`` to the register files (-243.5 ps),
now has +126.9 ps.

``make scan-sim STAGE=final`` passes every chain of every level (the top's
18,345 flops on 16 chains with both partitions linked, 443 s) and catches
the planted broken chain. ``make check-targets STAGE=final`` passes every
own target but the cell count: SLVT 12.3% of the engine (14.9% slice, 7.0%
sequencer, 0.8% of the top's own), starting utilization 50.4% and 56.3%,
channels 11.51 to 11.71 um, 1,111 of 3,333 M7 tracks reserved with none of
the top's 38,707 M7 shapes on them; the engine has 174,160 cells, +29.0%
over 135,000.

Sign-off of the top
-------------------

The top's sign-off run on this layout (``runs/signoff/are_top-a0.rst``)
ended SIGNOFF OPEN with 23 checks passing (the third pass's: 22): macros
now passes, with the partitions' masters equal to their final abstracts.
Open: routing (15 markers in sign-off's count, 10 of them wires at the
partitions' west pins against the partitions' own M6 obstruction, which
the router did not see), ir (the tool's hard-block model; the own check
reads 1.39 / 1.83%), drc (2 markers in 154 of 770 windows, was 68), lvs (1
short, was 7), slack (-139.9 ps setup, -54.6 ps hold at SS), electrical
(331 pins over the slew limit at SS, 11 scan outputs without a buffer),
levels and record. A first run had been stopped: the engineering-change
stage's extraction had dropped the router's patches (10,500 M2
minimum-area markers); the stage now times on the global route's
estimates (commit 8b8d252).
