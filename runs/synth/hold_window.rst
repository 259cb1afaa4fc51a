Hold window and conflict runs
=============================

The review of the owed-line fixes (design review, findings Q1 to Q6) showed
that the hold count, which restarted at every flit taken, gave no bound on a
real router. Such a router cannot present a held flit in the next cycle, and
the flits it presents in between are taken and reset the count, so a load
could be held about 20 to 33 times while the count never passed 1. Working
the fix through showed a second cause. The bank and park-port conflicts
alternated on every conflict, so a flit presented every fourth cycle among
conflicts in every cycle met the losing phase each time.

The yield now counts each link's holds over the last 16 cycles and stops
drains and owed sends while either link has 4 or more. The counts of the 15
older cycles are registered, so the yield adds one gate level to the
register-side path. A flit held by the other link for the bank or the park
port gives its link every conflict of the next 4 cycles (a conflict run), and
of two runs the older wins. The loss is found in cycle 2 from the decision
register. For a router that presents a held flit again within 4 cycles, a
flit is held at most 6 times (*Dachstein-ARE specification*, Holds).

Two earlier versions were dropped. The first counted the last 16
presentations and stopped drains only in a cycle in which the yielding link
presented a flit, so that an idle link could not keep the yield on. That put
the header's valid bit on the response path: ``rx0_valid`` to ``rx1_credit``
fell from +314.7 ps to +57.8 ps. The second found the conflict loss inside
the outcome resolution of cycle 1, which added two bits to each of the 16
outcome copies and their select by the flag lookup, and the header paths fell
to -24.1 ps (``rx0_hdr[3]`` to ``rx0_hold``).

The sequencer was synthesized with ``make build/are_sequencer/synth.v``
(``syn/synth.tcl`` unchanged, ``LINES`` = 128), from a checkout of commit
c764112 and from the changed RTL. Each netlist was timed with OpenSTA, with
the kit's SS Liberty files that the script reads,
``constraints/are_sequencer.func.sdc``, ideal clocks and no wires. Cells
are counted on the worst path, input buffers included.

.. list-table::
   :header-rows: 1

   * - path
     - c764112
     - changed
   * - worst path of the netlist
     - +14.08 ps, 24 cells (6 buffers), ``rx1_hdr[7]`` to ``rx0_credit``
     - +20.22 ps, 22 cells (4 buffers), ``rx0_hdr[7]`` to ``rx1_credit``
   * - ``rx1_hdr`` to ``rx1_hold``
     - +64.5 ps
     - +85.4 ps
   * - ``rx0_hdr`` to ``rx0_hold``
     - +35.2 ps
     - +48.0 ps
   * - ``rx0_valid`` to the response
     - +314.7 ps
     - +274.6 ps
   * - ``rx1_hdr`` to the egress reservation
     - +92.7 ps
     - +114.5 ps
   * - registers to the response
     - +71.0 ps (``candidate_entry``)
     - +66.7 ps (``drain_entry_q``)
   * - hold window and conflict-run registers to the response
     - +77.1 ps (``streak_q``)
     - +111.2 ps (``window_*_q``), +360.4 ps (``run_q``)
   * - register to register
     - +120.9 ps
     - +145.6 ps
   * - cells, area
     - 31,269, 3,613.9 um2
     - 31,607, 3,649.1 um2
   * - flip-flops
     - 3,202
     - 3,239

The logic added is small (338 cells, 37 flip-flops). The better header
slack is not a gain of the change, which does not touch those paths. Their
slack moves by tens of picoseconds from one ABC run to the next, as the
dropped second version showed.

The twelve bench runs pass on the changed RTL (``signoff run --only
lock,design,bench``, 16 of 16 items). The contended rate of the skew run is
0.8111 against 0.6812 before, because fewer drains are decided against held
flits. Whether the later drains cost end-to-end time under skew was not
measured. The four-state check (218 cycles, 0 unknowns, the planted unknown
seen) and the model check pass.

Not done: no bench test asserts the bound of 6 holds, the conflict runs or
the window, and the bench's router presents a held flit again behind its
queue, which the bound does not cover. The protocol models have neither
rule. The sequencer was not placed or routed with the change, and the new
rules have had no review of their own.
