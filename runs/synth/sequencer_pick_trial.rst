Trial: registered one-hot drain pick (not adopted)
==================================================

The sequencer's last placed setup misses (-53.2 ps in A0, -86.2 ps in B0)
run from the tags' round and window state and the decision register's drain
bit through the 64-entry first-one search and the field select into the
``candidate_*`` registers, 25 to 27 cells deep. A trial on a branch of the
RTL ended the search at a 64-bit one-hot register per link and read the
picked entry's fields in the next cycle, with the drained entry masked in
that read cycle.

.. list-table:: Synthesis at SS, ideal clocks
   :header-rows: 1

   * - path
     - before
     - trial
   * - drain link to ``candidate_*``
     - +178.5 ps, 23 cells
     - +399.7 ps, 14 cells
   * - round and drain to the one-hot pick
     - (none)
     - +195.7 ps, 19 cells
   * - accept or hold (``rx0_hdr`` to ``rx1_hold``)
     - +74.7 ps
     - +69.6 ps
   * - cells, flops
     - 28,649, 2,903
     - 27,418, 3,033

The twelve bench runs, lint, Icarus and the four-state check passed on it.
It was not adopted: it was not placed, so its effect on the placed misses is
unknown, and it lets one link drain only once every three cycles instead of
once every two. The bench's contended rate read 0.2359 with it against
0.2418 without; the difference was not measured on a like-for-like build.
A further step that keeps a registered round class per entry took the pick
to +219.7 ps at synthesis but was not simulated. The change is the first
candidate for the sequencer's timing once routing has shown the real wires.
