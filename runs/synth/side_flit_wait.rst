Barrier and credit flits that wait
==================================

The review of the fixes of H1 to H5 (design review, finding K6) showed that a
due barrier or credit flit had no precedence over the sums of its link. The
RTL placed it only on ``egress_have3``, gave the sums their room first and
stopped the owed-send pick only in a cycle in which the flit was placed. With
a grant of 16 and a router that frees its buffer at once, a link at one flit
per cycle ties 15 credits, so one is free and the flit waits for as long as
the rate lasts, and ``barrier_done`` and the credit returns with it.

A due flit that finds fewer than three credits now sets ``side_wait``, which
clears ``room1`` and ``room2`` of its link, so the link's sums make their
lines owed and the credits that return stay in the count. The owed-send pick
stops on ``side_request``, the due flit whether placed or waiting. In the
cycle of an owed send on the link, picked the cycle before, ``side_wait`` is
clear, so the send keeps its held credit. Every input is a register, or comes
from registers alone (the barrier's request, the credit flits' age and
pending flags, the egress count and the decision register). The same change
counts the holds of an epoch change in ``HOLD_COUNT``: ``epoch_clear_q``
registers the change beside the decision register, and the event count adds
``present_q & epoch_clear_q`` to ``hold_q``.

Two earlier versions were dropped. The first exempted the owed send inside
the sums' allocation, by a select on ``send_now`` at the first sum, which
brought the drain candidates' logic into the allocation; its netlist read
-34.0 ps (``rx0_hdr[7]`` to ``rx0_credit``). Its two parts synthesized alone
read +41.1 ps (the wait) and +25.9 ps (the count), although the count is
nowhere near the response, so most of that spread is ABC's from one input to
the next. The second version held the flit back for a cycle of an owed send
on its link, also where it did not wait. It read +36.2 ps, but it moved the
schedule of every link: the skew run's contended rate went from 0.8111 to
0.7918 (2,193 cycles against 2,239). The version kept changes nothing on a
link whose flit finds its three credits.

The sequencer was synthesized with ``make build/are_sequencer/synth.v``
(``syn/synth.tcl`` unchanged, ``LINES`` = 128) from a checkout of commit
830e6c2 and from the changed RTL. Each netlist was timed with OpenSTA, with
the kit's SS Liberty files that the script reads,
``constraints/are_sequencer.func.sdc``, ideal clocks and no wires.

.. list-table::
   :header-rows: 1

   * - path
     - 830e6c2
     - first version
     - kept
   * - worst path of the netlist
     - +34.85 ps, ``rx0_hdr[7]`` to ``rx1_hold``
     - -34.00 ps, ``rx0_hdr[7]`` to ``rx0_credit``
     - +24.78 ps, ``rx0_hdr[7]`` to ``rx1_credit``
   * - ``rx1_hdr`` to ``rx1_hold``
     - +78.3 ps
     - +28.5 ps
     - +51.8 ps
   * - ``rx0_hdr`` to ``rx0_hold``
     - +67.6 ps
     - -32.0 ps
     - +62.0 ps
   * - header to ``rx0_credit`` and ``rx1_credit``
     - +43.7 ps
     - -34.0 ps
     - +24.8 ps
   * - ``rx0_valid`` and ``rx1_valid`` to the response
     - +349.7 ps
     - +250.6 ps
     - +350.6 ps
   * - header to registers
     - +114.0 ps (``reserve_delay``)
     - +67.0 ps (``cmd_owed_n_q``)
     - +96.5 ps (``cmd_owed_n_q``)
   * - registers to the response
     - +108.6 ps
     - +27.7 ps
     - +86.6 ps
   * - register to register
     - +149.1 ps
     - +91.9 ps
     - +154.7 ps
   * - cells, area
     - 34,014, 4,004.9 um2
     - 34,146, 4,009.5 um2
     - 34,018, 4,002.8 um2

The kept version adds 4 cells and one flip-flop. Its header paths read
10 to 27 ps below those of 830e6c2, within the spread that the count alone
gave, and none of its new logic is on them.

The twelve bench runs pass on the kept version (``signoff run
signoff/are_top.toml --only bench``, 16 of 16 items; the sequencer's
configuration 15 of 15), with a rate of 1.0, a latency of 7 cycles and a
contended rate of 0.8111, as on 830e6c2. Two runs take other schedules,
because their flits now wait: ``drops,paired,owed_result,owed_scan`` ends
in 3,815 cycles against 3,791, and ``registers`` in 3,151 against 3,193. The
other ten runs print the same lines as on 830e6c2. The four-state check
(218 cycles, 0 unknowns, the planted unknown seen) and the model check
pass.

Not done: no bench test aims at a flit that waits, at its bound of 16
cycles or at the count of the holds of an epoch change. The mutant draw,
coverage and the gate-level runs were not repeated. The sequencer was not
placed or routed with the change.
