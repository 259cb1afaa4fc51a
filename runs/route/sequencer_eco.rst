Routed change of the sequencer (A0, run10)
==========================================

The routed change stage of the sequencer (``flow/are_sequencer/eco.tcl``
with ``eco/are_sequencer/10_repair.tcl``) extracts the detailed route,
repairs slew, setup and hold with the unchanged nets on that extraction,
legalizes the new and resized cells with every other cell locked, and
routes the changed nets again. On ``run10`` of *Sequencer closure on the
owed-line RTL* it started from -137.8 ps, read 0.0 ps after its repair, and
the final stage then read -64.4 ps on its own extraction
(``op_round_q[4]`` to ``u_tags.link_q[62]``). Both runs below start from
that run's ``route.odb`` at 4 threads.

Cause
-----

The final database was timed in four ways to split the loss. Each view reads
the constraints again on its wires, as the stages do.

.. list-table:: ``run10`` final database, setup at SS (ps)
   :header-rows: 1

   * - view
     - nets on the placement estimate
     - worst slack
     - ``u_tags.link_q[62]``
     - endpoints that miss
   * - nets of every changed cell estimated, the rest from the route's extraction (the repair's own view)
     - 1,725
     - met
     - +66.6
     - 0
   * - rerouted nets estimated, the rest from the route's extraction
     - 1,297
     - -52.4
     - -52.4
     - 104
   * - rerouted nets estimated, the rest from the final extraction
     - 1,297
     - -52.0
     - -52.0
     - 99
   * - final extraction
     - none
     - -64.4
     - -64.4
     - 254

The first view reproduces the repair's own figure. The resizer puts every
net of a cell that it changes on the placement's estimate, including the
cells whose flavour alone changed (191 of them in ``run10``), whose routed
wires the stage keeps. Those 428 nets carry their routed wires again once
the database is extracted. On the worst path one of them is the load net
of ``wire5756`` (13 loads, 46.3 fF, 111.3 ps of wire to ``_34659_``, an
AND5x1 that the repair had swapped to SLVT), which the repair had timed on a
much shorter estimate. That accounts for 118.6 ps at ``u_tags.link_q[62]``.
The rerouted nets came out longer than their estimate by another 12.3 ps
there. The unchanged nets read the same before and after the incremental
route (0.3 ps apart), and no unchanged cell moved, so the legalizer, the
router's treatment of other nets and the final stage's own extraction are
not the cause.

Swaps of threshold voltage alone keep every wire, so they were tried on
the final extraction (``repair_timing -setup -sequence vt_swap``). They took
the worst slack from -64.4 ps only to -27.8 ps (318 swaps and 11 sizings
in the last pass, ``owed_pair_entry[3]_reg`` worst), because the rest of
the misses lie on paths that are SLVT already. The change therefore keeps
sizing and buffering.

Fix
---

After each repair pass, the repair reads the route's extraction again for
every net that keeps its wires. It writes the extraction without the nets
of new, moved or resized cells and of cells whose pins changed nets, which
the reroute will draw again, and reads it at both corners, so those nets
alone stay on the estimate. It then repairs setup again until that view
holds the setup margin (20 ps) or stops improving, within six passes. Hold is
repaired the same way and stops once that view meets it. The set of
rerouted nets is now one procedure (``changed_nets`` in the stage), so the
repair and the reroute agree on it.

Hold needs the early stop. In a first trial the hold pass ran once and read
+10.1 ps in the resizer and -0.3 ps on the kept wires. A second pass
brought +1.3 ps, and a third went back to -6.8 ps at SS on the scan input of
``u_flags.active[116]_reg``, driven straight by a flag-row flop that the
setup repair had sized to SDFHx3, with 0 buffers reported by the resizer.
The run stops at the first pass whose kept-wire view meets hold.

Results
-------

The stage was run again on ``run10``'s ``route.odb`` with the passes
(``LEVEL=are_sequencer REVISION=a0 THREADS=4 openroad -no_init -exit
flow/are_sequencer/eco.tcl``, then ``flow/lib/final.tcl`` with
``FINAL_FROM=eco``), in 45 minutes for the stage. Its log reads::

  eco: setup pass 1 reads -64.6 ps with 1119 changed nets estimated
  eco: setup pass 2 reads 9.8 ps with 1202 changed nets estimated
  eco: setup pass 3 reads 20.6 ps with 1215 changed nets estimated
  eco: hold pass 1 reads -0.3 ps with 1374 changed nets estimated
  eco: hold pass 2 reads 1.3 ps with 1393 changed nets estimated
  eco: 1393 nets of changed cells, 1296 detailed wires removed, 0 cells removed

The first pass reads what the old stage left, -64.6 ps, which confirms the
cause. The passes together resized 338 cells (188 to another threshold
voltage only), inserted 20 setup and 11 hold buffers beside the 39 of the
slew repair, and the router ended with 0 markers after seven iterations
(18,840, 2,495, 1,447, 118, 9, 9, 0).

The final stage still misses setup, on other endpoints::

  timing at final, slow corner:
  wns max -69.16
  tns max -3376.15
  owed_pair_entry[2]_reg/D (SDFHx1_ASAP7_75t_R) 1297.62 1366.78  -69.16 (VIOLATED)
  owed_pair_reg/D (SDFHx1_ASAP7_75t_R) 1308.99 1375.34  -66.34 (VIOLATED)

The same database with only its 1,393 rerouted nets on the estimate and
every other net from the final extraction meets setup (+16.8 ps worst,
``u_tags.g_candidate[1].pick_q[62]``), so the first cause is gone and the
whole loss is now the second one: rerouted nets that came out far longer
than the estimate. On the worst path a BUFx5 (``_32418_``) drives 40.4 fF
into an AO21x2 that takes 135.9 ps with its wire, in the crowded column of
the tags where the global route already detoured. In ``run10`` that part
cost 12.3 ps at its worst endpoint. Here it costs about 86 ps, because the
passes now repair every path that the extraction shows and so change more
nets there. The stage was not taken to sign-off, since the final stage
misses by 69.2 ps.

.. list-table:: Sequencer of A0, ``run10``, routed change (SS setup, hold over both corners)
   :header-rows: 1

   * - run
     - setup, repair's own view (ps)
     - setup, rerouted nets estimated and the rest extracted (ps)
     - setup, final stage (ps)
     - hold, final stage (ps)
     - rerouted nets
     - log
   * - one repair pass (before)
     - 0.0
     - -52.0
     - -64.4 (``u_tags.link_q[62]``)
     - +9.8
     - 1,297
     - ``build/are_sequencer/a0/run10/eco.log``, ``final.log``
   * - passes on the kept wires (after)
     - +20.6
     - +16.8
     - -69.2 (``owed_pair_entry[2]``)
     - +10.2
     - 1,393
     - ``build/are_sequencer/a0/eco.log``, ``final.log``

Utilization is 59.6% and the SLVT share 7.8% in both.

What is open
------------

- Setup at the final stage misses by 69.2 ps on the rerouted nets. A pass of
  threshold swaps alone on the final database and its extraction, which
  keeps every wire and so is timed exactly, takes it to -41.7 ps (335
  swaps, 7 endpoints left, ``owed_pair_entry[3]`` worst; hold stays at
  +10.2 ps), which is not enough either. A second change round on the
  rerouted database, whose changes would be fewer, or an estimate of the
  changed nets from an incremental global route that carries the routed
  nets' congestion, was not run within the session.
- The hold passes stop at the first pass that meets hold on the kept wires
  because the resizer's own hold figure does not follow its changes (its
  second and third passes reported 0 buffers and +10.1 ps). Why a third
  pass made hold worse was not found.
- No sign-off run was made on this database. The clock slew at TT on the
  flag rows, the deck, LVS and Liberty's slew limit stay as listed for
  ``run10``.
- The slice's routed change repairs the same way and may lose the same
  margin on its threshold swaps; it was not examined here.

The current RTL's sequencer
---------------------------

The sequencer of the current RTL (commit 07887d3, with the side-flit wait
and the HOLD_COUNT change) ran the same flow as ``run10`` to its detailed
route: the global route after the tree reads -9.5 ps of setup (TNS
-67.7 ps) and the detailed route ended with 0 markers. Its change stage,
with the corrected repair above at 8 threads, repaired to +20.1 ps on its
own view and then stopped in the incremental detailed route, in the second
iteration::

    [ERROR DRT-1231] Pin u_tags.lookup_round_q\[164\]_reg/SE does not have access point
    Error: eco.tcl, 168 DRT-1231

It is the stop that the slice's change stage meets at a scan enable pin
(``runs/route/slice_closure.rst``), and the sequencer's change stage has no
retry for it. The final stage and sign-off were not reached on this RTL.
