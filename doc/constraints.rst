================================
Dachstein-ARE timing constraints
================================

Each level of the engine (``are_top``, ``are_sequencer`` and ``are_slice``)
is constrained in two modes, functional (``func``) and scan shift
(``shift``), by one SDC file per level and mode in ``constraints/``. The files
are read from the repository root, in picoseconds and femtofarads, by the
physical flow and by sign-off alike. The partitions are hardened once and
timed at the top through their own Liberty views, so the top's SDC names only
its own ports.

Clocks
======

.. list-table::
   :header-rows: 1

   * - mode
     - clock
     - source ports
     - period
     - levels
   * - func
     - ``core_clk``
     - ``core_clk``
     - 1066.667 ps
     - every level
   * - func
     - ``reg_clk``
     - ``reg_clk``
     - 2133.333 ps, rising with ``core_clk``
     - top
   * - shift
     - ``shift_clk``
     - ``core_clk`` and ``reg_clk`` (top), ``core_clk`` (partitions)
     - 10000 ps
     - every level

``reg_clk`` is divided from ``core_clk`` outside the block and enters on its
own port. Both functional clocks are defined with their first rising edge at
0, so every path between them is timed as a synchronous single-cycle path
against the nearer edge pair. No clock groups are set.

In shift a single clock enters on both clock ports of the top. Chains stay
inside one clock domain, so nothing depends on the two ports being one clock,
but timing them as one covers the shift paths of both domains with one
definition.

Settings common to every level and mode
=======================================

.. list-table::
   :header-rows: 1

   * - setting
     - value
   * - clock uncertainty
     - 32 ps setup, 8 ps hold
   * - on-chip variation
     - 0.95 early and 1.05 late, on cell and net delays
   * - register files (``fakeregfile_128x64``, ``fakeregfile_64x64``)
     - 0.90 early and 1.10 late on cell delays, because the kit gives them a
       typical view only (slice only)
   * - input driver
     - ``BUFx4_ASAP7_75t_R`` on every input, clocks included
   * - output load
     - 5 fF on the link pins of the top in ``func``, 10 fF elsewhere
   * - reference of port delays
     - the mean clock arrival at the registers (``at_mean_arrival``), which is
       the clock edge itself before the clock tree is built
   * - minimum port delays
     - 0 ps on every input and output

The flow must source the SDC again after the clock tree is built, with
``clock_tree_built`` set, so that every port delay takes the mean arrival of
the built tree as its reference.

Top port budgets
================

The top's budgets are the specification's. Each is the external part of the
cycle, set as the maximum input or output delay.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - clock
     - func
     - shift
   * - link data and valid
     - ``linkN_rx_valid``, ``linkN_rx_flit``, ``linkN_tx_valid``,
       ``linkN_tx_flit``, ``linkN_ready``
     - ``core_clk``
     - 427 ps
     - 3000 ps
   * - link credits and response
     - ``linkN_tx_credit``, ``linkN_rx_credit``, ``linkN_rx_hold``
     - ``core_clk``
     - 480 ps
     - 3000 ps
   * - barrier sideband
     - ``barrier_arrive``, ``barrier_done``
     - ``core_clk``
     - 587 ps
     - 3000 ps
   * - register port
     - ``axi_*``, ``irq``
     - ``reg_clk``
     - 1070 ps
     - 3000 ps
   * - scan and test
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - ``core_clk``
     - 534 ps (half a core cycle)
     - 3000 ps
   * - resets
     - ``core_rst_n``, ``reg_rst_n``
     - ``core_clk``, ``reg_clk``
     - 534 ps and 1067 ps, bounded, see Exceptions
     - 3000 ps

The scan ports are constrained against ``core_clk`` in ``func`` because the
chain that a scan pin reaches is known only after stitching, and
``core_clk`` is the faster of the two clocks. Chains 0 to 10 end in the
partitions, so the top's ``scan_out[0]`` to ``scan_out[10]`` are timed
through the partitions' views, which carry a clock-to-output arc on each
``scan_out`` once the partition's chains are stitched at placement. Before
that the partitions tie ``scan_out`` low and the top sees 11 unconstrained
endpoints.

Each raw reset has the port budget of the other control pins, half the cycle
of the clock that its synchronizer runs on, and a bound of one such cycle
from the pin. Without an input delay the reset pins and the first stage of
both synchronizers are reported as unconstrained.

Partition budgets
=================

Every partition port is on ``core_clk``. The budgets come from the pipeline
in the specification (*Dachstein-ARE specification*, Pipeline and Partition
interfaces), and from the clock-to-output and setup time of the top's pin
registers at the slow corner. Those registers become ``SDFHx1_ASAP7_75t_R``
after scan insertion, which has about 88 ps from clock to Q (through the
inverter after QN) and 41 ps of setup.

Accept-or-hold path
-------------------

The header of the flit in the link pin register goes to the sequencer, through
the flag lookup and the decision, and back to the response register at the
pins, in one cycle. The top's share is the wire from the header register to
the sequencer's pins and from its decision pins to the response register,
about 60 um each way and about 40 ps each.

.. list-table::
   :header-rows: 1

   * - part of the cycle
     - ps
   * - period
     - 1066.7
   * - setup uncertainty
     - -32
   * - top header register, clock to Q with 5% derate and load
     - -95
   * - top wire to the sequencer
     - -40
   * - top wire back to the response register
     - -40
   * - response register setup
     - -45
   * - left to the sequencer, including its own 5% derate
     - 815

The sequencer's SDC therefore sets 135 ps of input delay on ``rxN_valid`` and
``rxN_hdr`` and 85 ps of output delay on ``rxN_credit`` and ``rxN_hold``.

Registered boundaries
---------------------

Every other partition port goes to or comes from a register inside the
partition. A partition keeps 341 ps of the cycle on such a port (1066.7 ps
less 32 ps of uncertainty and 694 ps of port delay) for its input buffering
and setup, or for its clock-to-output and output buffering. The top keeps the
rest for its own register and the wire between the rows, at most about
400 um of repeated wire on the lane buses.

The slice commands are the exception among registered ports. They leave the
sequencer's decision register at the start of cycle 2, and the slice turns
``cmdN_line`` and ``drain_entry`` into register file read addresses in that
same cycle. The slice's decode and bank address select take about 300 ps at
the slow corner after synthesis, on top of the register file's 50 ps setup
with its 10% derate, so the cycle is split three ways.

.. list-table::
   :header-rows: 1

   * - part of the command cycle
     - ps
   * - sequencer, decision register clock to Q and output buffering
     - 200
   * - top wire from the sequencer row to the four slice rows
     - 250
   * - slice, address select and register file setup
     - 584
   * - setup uncertainty
     - 32

.. list-table:: Partition port delays in ``func``
   :header-rows: 1

   * - level
     - ports
     - direction
     - delay
   * - sequencer
     - ``rxN_valid``, ``rxN_hdr``
     - in
     - 135 ps
   * - sequencer
     - ``rxN_credit``, ``rxN_hold``
     - out
     - 85 ps
   * - sequencer
     - ``cmdN_*``, ``park_*``, ``drain_entry``
     - out
     - 834 ps
   * - sequencer
     - ``core_rst``, ``cfg_*``, ``txN_credit``, ``barrier_arrive``,
       ``scan_en``, ``test_mode``, ``scan_in``
     - in
     - 694 ps
   * - sequencer
     - ``txN_valid``, ``txN_hdr``, ``ev_*``, ``st_*``, ``barrier_done``,
       ``scan_out``
     - out
     - 694 ps
   * - slice
     - ``cmdN_*``, ``park_*``, ``drain_entry``
     - in
     - 450 ps
   * - slice
     - ``rxN_lanes``, ``core_rst``, ``scan_en``, ``test_mode``, ``scan_in``
     - in
     - 694 ps
   * - slice
     - ``txN_lanes``, ``scan_out``
     - out
     - 694 ps

In ``shift`` every partition port has 3000 ps, 30% of the shift period, as at
the top. The partition budgets stand as ``[[timing.port]]`` entries in each
partition's sign-off configuration, so sign-off holds each SDC to them.

The configuration inputs (``cfg_*``) are taken as registered, because they
change only on an APPLY write while the engine is idle. The sequencer
registers them before the decision logic uses them, which its own timing
shows. If a later change reads them in the decision cycle directly, they move
to the accept-or-hold budget, and the top's applied-configuration registers
must then sit beside the sequencer's pins.

Exceptions
==========

There is no multicycle path, no false path inside a clock and no clock group
in any mode.

.. list-table::
   :header-rows: 1

   * - levels and modes
     - constraint
     - reason
   * - every level, ``func``
     - ``set_case_analysis 0`` on ``scan_en`` and ``test_mode``
     - scan is off in function, so the functional input of every scan flop
       and the synchronized resets are timed
   * - every level, ``shift``
     - ``set_case_analysis 1`` on ``scan_en`` and ``test_mode``
     - every scan flop takes its scan input, every clock gate is open and the
       reset synchronizers are bypassed while the chains shift
   * - top, ``func``
     - ``set_max_delay 1066 -from core_rst_n -to`` the first stage and
       ``set_false_path -hold -from core_rst_n``
     - the raw core reset is asynchronous and reaches only the first stage of
       its two-stage synchronizer. Its delay is bounded to one core cycle
       from the pin, 534 ps of which lie outside, and a hold check has no
       meaning for it. The bound keeps the clock latencies, because the
       input delay counts from the mean arrival and carries a register's
       latency (with ``-ignore_clock_latency`` the top's tree of about
       1,000 ps read as a miss of 558.6 ps). It ends at the first stage,
       since the bypass gate behind the pin is held by ``test_mode`` and has
       no clock to count from
   * - top, ``func``
     - ``set_max_delay 2133 -from reg_rst_n -to`` the first stage and
       ``set_false_path -hold -from reg_rst_n``
     - the same for the register reset and its synchronizer, bounded to one
       register clock cycle

In ``shift`` the raw resets reach the registers through the synchronizer
bypass, and are timed as ordinary inputs against the shift clock. Sign-off
takes the reset crossings from the ``[[crossing]]`` entries of the top's
configuration: scheme ``reset`` in ``func``, and ``other`` in ``shift``
because the bypass is a test path.

Allowances of the top's flow
============================

Sign-off reads the committed SDC files alone. The top's flow reads them with
three allowances of its own (``flow_allowances`` in
``flow/are_top/setup.tcl``), for what its timing on the partitions' views
and its own registers cannot show and flat timing of the three levels
found at SS:

- The partitions' early arcs are derated to 0.90 instead of 0.95, since a
  view's clock-to-output arc is the longest path to its pin and serves the
  top's early paths too (slice 1's arc to ``tx1_lanes[6]`` took 480.8 ps
  early in the top's timing against 455.7 ps flat).
- In ``shift``, every data input's minimum delay is 25 ps lower, since the
  budgets count from the mean arrival over the top's own registers in the
  top's timing and over every register of the engine in flat timing
  (``scan_in[13]`` to ``link1_tx_flit[101]_reg/SI`` read +19.4 ps in the
  top's timing and -4.7 ps flat).
- In ``func``, every output is loaded with 10 fF, the load of ``shift``,
  so that the link outputs' drivers are sized for both modes.

The final stage's reports leave the allowances out and time the design as
sign-off does.
