Message model at four tiles and two lines
=========================================

``messages_owed_rounds`` checks pairing across two rounds (four tiles, two
rounds, two lines, one credit per partner, two entries, a router buffer of
3 flits). It is the one run of ``make model`` that fails, on its 300 s
time-out. These runs asked whether symmetry and idle fields can bring it
within the limit without removing a rule or weakening a property
(*Dachstein-ARE protocol model checking*, Message model).

Cause
-----

The run does not end near its limit. Left to run for 30 minutes, with the
model of ``make model`` before this change, rumur was still adding states
and its queues were still growing::

   thread 0: 21160000 states explored in 1799s, with 100043475 rules fired and 3076295 states in the queue.
   thread 1: 21170000 states explored in 1799s, with 99155478 rules fired and 2078395 states in the queue.

rumur's count is the size of its set of seen states, so the model has more
than 21 million states after the tiles' symmetry reduction. A search for
the safety properties alone, with 3 threads and state packing and
scalarset schedules off, reached 30,530,000 states in the same time with
6,406,467 queued. States sampled from the queue of a single-thread run show tiles with both lines
loaded at different rounds, parked partials of either line, and loads,
partials and credit flits in several router buffers at once. These are
distinct states of the rules, not copies that differ in an idle field.

Change
------

Every idle field was already undefined, so only symmetry was left. The
lines became a scalarset, with the hosts' common load order kept in a
variable that the first loads set and that is cleared once no load is
left. The entries are sorted by round and sequence only. The tiles' group
of four bit flips was already reduced, and rumur's default heuristic keeps
1.36 states of each group on ``messages_mesh`` against the exact reduction.

.. list-table:: Message runs before and after the line symmetry (states)
   :header-rows: 1

   * - run
     - lines by index
     - lines as a scalarset
   * - ``messages_lines`` (record M1)
     - 264
     - 194, fails as recorded
   * - ``messages_loads`` (record M3)
     - 6,655
     - 3,621, fails as recorded
   * - ``messages_owed_lines``
     - 694
     - 457
   * - ``messages_owed_loads``
     - 18,293
     - 7,994
   * - ``messages_owed_seq``
     - 6,058
     - 5,892
   * - ``messages_owed_order``
     - 861
     - 459
   * - ``messages_mesh``, ``messages_reset``
     - 27,568 and 39,631
     - unchanged (one line)
   * - ``messages_owed_rounds``, 30 minutes with progress, 2 threads
     - 21,170,000, 5,154,690 queued
     - 19,170,000, 4,526,002 queued

Result
------

``make model`` passes 19 of its 20 runs. ``messages_owed_rounds`` still
times out, at 3,850,000 states with 1,147,244 queued. At 17,000 states a
second and with the progress check's passes, which in a run bounded at depth
24 took about four times as long as the search, a run of 300 s covers
about 2 million states. The two symmetries together remove about 2.7 times
at the heuristic's ratio, against more than 15 times needed over the 30.5
million states already seen. The run stays a listed miss, and neither safety
nor progress is proved at this size. Loads kept on one link, a cut that the
rules do not allow, passed 14,290,000 states in 15 minutes without
finishing as well.

Runs and logs are in ``build/exp`` (``base``, ``safe``, ``sym2_full``,
``b24``, ``e2f``, ``mesh_x``, ``mesh_h``) and ``build/model``.
