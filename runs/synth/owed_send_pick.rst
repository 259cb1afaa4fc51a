Registered owed-send pick
=========================

The review of the owed-line rules found the owed-send pick (slot map,
credits, parked bits, the line's history) computed in the cycle of the
decision, ahead of both incoming flits, so that it lay on the accept-or-hold
path. The pick now runs one cycle ahead into registers (``send_q`` and its
fields), and the decision sees the registered pick, gated only by a drain, the
hold yield and the epoch change. Because the sums decided in the pick's own
cycle are not known to the pick, the owed send's egress credit and partner
credit are held against them (``egress_hold``, ``partner_hold`` in the
credit counts), and the pick needs no barrier or credit flit on its link in
that cycle, which leaves the last slot of the next window free. A partner's
partial parked by the decision of the pick's cycle is paired in the decision
cycle.

The sequencer was synthesized with ``make build/are_sequencer/synth.v``
(``syn/synth.tcl`` unchanged, ``LINES`` = 128) before and after the change,
and each netlist was timed with OpenSTA, with the kit's SS Liberty files that
the script reads, ``constraints/are_sequencer.func.sdc``, ideal clocks and no
wires. Cells are counted on the worst path, input buffers included.

.. list-table::
   :header-rows: 1

   * - path
     - before
     - after
   * - ``rx1_hdr`` to ``rx1_hold``
     - 17 cells (4 buffers), +104.4 ps
     - 21 cells (6 buffers), +64.5 ps
   * - ``rx0_hdr`` to ``rx0_hold``
     - 20 cells (5 buffers), +96.0 ps
     - 20 cells (6 buffers), +35.2 ps
   * - ``rx1_hdr`` to the egress reservation (``reserve_delay``,
       ``op_sends_q``)
     - 26 cells (6 buffers), +179.9 ps
     - 27 cells (7 buffers), +92.7 ps
   * - owed-send candidate register to the response
     - 24 cells, +167.8 ps (``owed_line_q`` to ``rx0_hold``)
     - 17 cells, +361.3 ps (``send_pipe_q`` to ``rx0_credit``)
   * - worst path of the netlist
     - +57.5 ps (``cmd0_delay`` port)
     - +14.1 ps (``rx1_hdr[7]`` to ``rx0_credit``)
   * - cells, area
     - 30,830, 3,571 um2
     - 31,269, 3,614 um2

The pick is off the response path: the register-side path into the response
now starts at a registered pick and is 194 ps shorter. The header paths did
not shorten, because their depth is set by the flag lookup of the header's
line, which the pick never entered, and ABC buffered the header bits deeper
in the new netlist, so their slack at synthesis fell by 40 to 87 ps. The
routed miss of -229.3 ps came from a netlist that had no owed send at all, so
this change neither caused nor removes it.

The twelve bench runs pass on the changed RTL (``signoff run --only bench``,
16 of 16 items, contended rate 0.6812 against 0.6368 before), with an RTL
assertion that every decided owed send finds its slot and credits. A first
version that asked for three egress credits instead of holding one failed
three runs (``collide`` stopped for 4,000 cycles with one owed line and two
egress credits that no flit would ever return; ``drops,paired`` and
``gaps,full_loads`` saw a direct sum take a credit that the owed sends left
unused). A second version without the late pairing failed ``collide``: a
round-3 owed send went as kind 2 on pipe 1 beside a partner's partial parked
a cycle earlier, whose tag matches round 3 against pipe 0 only, so the entry
never became drainable. The four-state check and the model check pass.

Not done: the sequencer was not placed or routed with the change, and the
protocol model of the pipeline still picks the owed send in its own cycle.
