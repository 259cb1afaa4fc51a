Sequencer drain candidate timing
================================

The drain candidate of each link is the drainable early-arrival entry that the
round-robin pick chooses, registered with its line, round, sequence, load link
and entry number for the decision of the next cycle. The sequencer was
synthesized on its own with ``syn/synth.tcl`` unchanged (``LEVEL=are_sequencer``,
``PERIOD_PS=1066``, ``RTL_FILES`` as in ``mk/synth.mk``) and timed with OpenSTA
at SS against ``constraints/are_sequencer.func.sdc``, with ideal clocks and the
reporting groups of *Sequencer timing at synthesis*. The target for the
register-to-register paths of the tags and drain logic is +200 ps at
synthesis, because placement costs the sequencer about 300 ps on them.

Cause
-----

The pick was computed from the next state of the tags, so the decision
register (park, drain and advances) ran through the ready and valid update,
the round-robin window, the 64-entry priority pick and the field multiplexers
in one cycle. At placement this was the sequencer's worst path (about 27
levels, ``park_valid_q_reg`` to ``candidate_line[3]_reg``, -728 ps before setup
repair). At synthesis it read:

::

   Startpoint: park_entry_q[1]_reg
   Endpoint: candidate_seq[1]_reg
       122.1  park_entry_q[1]_reg/QN (DFFHQNx1_ASAP7_75t_R)
       899.1  candidate_seq[1]_reg/D (DFFHQNx1_ASAP7_75t_R)
       105.9  slack (MET)

with 30 cells between the flops. The free-entry count behind it
(``free_two``) compared the encoded first and last free entry and stood at
+140.6 ps.

Fix
---

- The pick reads the registered tags (``ready_q``, ``line_q``, ``round_q``,
  ``seq_q``, ``link_q``) instead of their next state. An entry therefore
  reaches the candidate one cycle after the flag write that made it ready.
- The round-robin window is kept as a 64-bit mask per link, and the
  candidate of the cycle before is kept as a thermometer mask. A drain of the
  link in the decision register selects the window after that candidate and
  masks the candidate itself, so the wrap-around cannot pick it again. A drain
  decided while the new candidate is registered is caught, as before, by the
  blocked check of the decision.
- The tags take the drain bit as the OR of the two drain bits of the decision
  register, since a drain always makes its pipe valid.
- ``free_two`` comes from a tree of pairwise any and two flags instead of the
  compare of the two encoded free entries.

The rules of *Dachstein-ARE specification, Drains* hold unchanged: at most
one drain and one park per cycle, round-robin order of entry index among the
drainable entries of one link, the bypass gap and the other accept conditions
checked at the decision, and the entry returned to the pool in its drain's
cycle-2 flag write. The earliest drain of an in-order partial that was
parked comes one cycle later than before (three cycles after the park instead
of two), so in the directed case of a round-5 partial parked one cycle behind
round 4 the drain now takes the result register of pipe 1 (four behind)
instead of the stage-6 sum (three behind).

Result
------

After the change the worst register-to-register path of the tags reads:

::

   Startpoint: u_tags.drain_link_reg
   Endpoint: candidate_round[0]_reg
       108.7  u_tags.drain_link_reg/QN (DFFHQNx1_ASAP7_75t_R)
       233.2  _36483_/Y (BUFx3_ASAP7_75t_L)
       311.0  _36664_/Y (OA21x2_ASAP7_75t_R)
       826.3  candidate_round[0]_reg/D (DFFHQNx1_ASAP7_75t_R)
       178.5  slack (MET)

.. list-table::
   :header-rows: 1

   * - path or count
     - before
     - after
   * - drain candidate (``candidate_*``), worst slack (ps)
     - +105.9
     - +178.5
   * - cells between the flops on that path
     - 30
     - 23
   * - ``free_two`` (ps)
     - +140.6
     - +254.6
   * - ``drain_entry_q`` (ps)
     - +164.2
     - +277.9
   * - accept or hold (``rxN_hdr`` to ``rxN_credit``, ``rxN_hold``) (ps)
     - -12.4
     - +74.7
   * - decision to ``egress_use_q`` (ps)
     - +106.4
     - +191.7
   * - cells
     - 30,648
     - 28,649
   * - cells without buffers and ties
     - 27,936
     - 26,269
   * - flops
     - 2,661
     - 2,903
   * - cell area (um2)
     - 3,440
     - 3,309

The candidate target of +200 ps is not met. An earlier netlist of the same
pick, with the drain bit still gated by the valid bits and the old
``free_two``, gave +204.1 ps on the candidate, so ABC moves this path by about
25 ps from run to run. The path still holds 23 cells: the drain bit fans out
to 128 window and mask bits per link (two buffer levels and the select),
then the 64-entry prefix pick and the AND-OR field select. Selecting the
window after the pick, with pickers for both cases of the drain bit, would
take the fan-out and the select off the front of the path, at the cost of
two more 64-entry pickers per link. The accept-or-hold figure rests on the
same ABC variation and its change is not a result of this work.

Checks
------

- ``verilator --lint-only -Wall`` on the sequencer files: no warning in them.
  The same lint on the whole design gives two MULTIDRIVEN warnings in
  ``rtl/are_top.sv``, outside the sequencer.
- Icarus (``iverilog -g2012``) and ``yosys`` ``read_slang`` compile the
  sequencer files.
- A directed sequencer testbench, kept outside the repository as scratch,
  passed 3,264 checks. It contains a
  section of drains: four early round-0 entries made drainable together and
  drained in round-robin order from the entry after the last drain, drains
  of in-order partials that were parked because a drain took their link's
  slot, round-2 drains on link 0 and round-3 drains on link 1 in the same
  stretch, every flit that meets a drain of its link parked or held, and each
  drained entry free again. A monitor checks that no drain passes over an
  entry that was drainable for the four cycles before it. A copy of the RTL
  whose pick ignores the window failed that monitor, and the RTL before the
  change fails only the changed drain distance.
- The top-level testbench passed all twelve runs (``BENCH PASS``), built
  as sign-off builds it (``verilator --binary --timing -Wno-fatal`` with the
  file order of ``design.json``, ``tb/macros/*.v`` and a behavioural
  latch-and-AND model of the clock-gate cell) and run with
  ``+period_ns=1.066667``. The workload run printed
  ``FIGURE flits_per_link_cycle 1.0000`` and ``FIGURE sum_latency_cycles 7``,
  and the random-skew run ``FIGURE contended_flits_per_link_cycle 0.2895``.
  The testbench and its data were taken as last committed, because the
  working copies were being changed at the time and did not match each other
  (``$readmem file address beyond bounds of array`` in every run).
- The four-state run ``tests/xprop/run.sh`` passed (``XPROP PASS: 218 cycles,
  12 valid data beats, 0 unknown values``), and its planted unknown was seen.

Not checked: the contended rate of the RTL before the change (so the cost
of the later drain under skew is not known), hold paths, the shift mode,
placement with the changed RTL, and a lockstep comparison with the RTL before
the change, which cannot apply because drains move by a cycle.
