Top of A0: markers at the partitions' west pins
===============================================

The detailed route of the A0 top on the routed slice and the placed
sequencer (``build/are_top/a0/route.log``, from ``groute.odb`` with
``flow/lib/route.tcl`` at 6 threads, 20 iterations) ended with 16 markers:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 16.
   Viol/Layer          M3     M6     M7
   Metal Spacing        1      9      0
   Short                0      5      1

Of these, 14 are on M6 at x 21.60 to 21.93 um, which is the west edge of every
partition (x 21.6 um), one is on M7 at the same edge and one is on M3 at the
south edge of ``u_slice1``. The top reads the slice's abstract
``build/are_slice/a0/are_slice.lef`` and the sequencer's placed abstract
``build/are_sequencer/a0/placed/are_sequencer.lef``. The masters in
``route.odb`` have exactly those files' obstructions and west-edge M6 pins
(41 and 131 obstruction rectangles, 28 and 118 pins,
``build/are_top/a0/probe16/lefcompare.log``).

Shapes at each marker
---------------------

The view writer (``flow/lib/view.tcl``) opens the M6 obstruction two pitches
(0.128 um) above and below every M6 west-edge pin, over a column of
0.256 um from the edge. A pin is 0.128 x 0.032 um, so each window holds five
M6 tracks: the pin's own track and two on each side. The own track lies
0.128 um from the window's edges. The tracks beside it (called +1 and -1
below) lie 0.064 um from an edge, and the outer two (+2 and -2) touch it,
while the router keeps 0.072 um from the obstruction, which is a wide shape.
The shapes below were read from ``route.odb`` with the partitions' pins and
obstructions placed at their instances (``build/are_top/a0/probe16/shapes.log``).
Every M6 marker is a top net of another pin's window, on one of those four
tracks, that comes down from an M7 track over the column (x 21.712 or
21.776 um) through a VIA67 and leaves west on M6.

.. list-table::
   :header-rows: 1

   * - markers
     - partition, window of pin
     - top shape (M6, 0.032 um high)
     - track
     - obstruction edge met
   * - 1, 2 (spacing)
     - ``u_slice2``, ``drain_entry[1]`` at y 131.904
     - ``park_entry[5]`` wire x 21.452 to 21.792 and VIA67 enclosure to 21.803, y 131.968
     - +1
     - window edge y 132.064 (0.064 um), column edge x 21.856 (0.053 um)
   * - 3, 11 (spacing, short)
     - ``u_slice0``, ``park_entry[5]`` at y 259.648
     - ``drain_entry[1]`` wire to 21.792 and VIA67, y 259.520
     - -2
     - window edge y 259.520 (touching), x 21.856 (0.053 um)
   * - 5, 6 (spacing)
     - ``u_slice3``, ``test_mode`` at y 22.784
     - ``net8021`` wire to 21.792 and VIA67, y 22.720
     - -1
     - window edge y 22.656 (0.064 um), x 21.856
   * - 7, 12 (spacing, short)
     - ``u_sequencer``, ``tx0_hdr[0]`` at y 320.256
     - ``net8034`` wire to 21.792 and VIA67, y 320.384
     - +2
     - rectangle y 320.416 to 320.576 between two windows (touching), x 21.856
   * - 8, 9 (spacing)
     - ``u_slice3``, ``park_entry[1]`` at y 61.632
     - ``park_valid`` wire to 21.792 and VIA67, y 61.696
     - +1
     - window edge y 61.792 (0.064 um), x 21.856
   * - 10 (spacing)
     - ``u_slice3``, ``cmd1_line[7]`` at y 57.920
     - ``net12172`` wire from 19.196 and VIA67 at x 21.712, y 57.984
     - +1
     - window edge y 58.080 (0.064 um)
   * - 13 (short)
     - ``u_slice3``, ``cmd1_line[2]`` at y 52.416
     - ``cmd1_delay[0]`` wire from 19.968 and VIA67 at x 21.712, y 52.544
     - +2
     - window edge y 52.576 (touching)
   * - 15, 16 (short)
     - ``u_slice2``, ``cmd0_egress`` at y 93.056
     - ``park_valid`` wire x 21.696 to 21.920 with a VIA67 at 21.904, y 92.928
     - -2
     - window edge y 92.928 (touching) and the main obstruction east of x 21.856

The M7 short (marker 14) follows from marker 13. ``net12172`` reaches its pin
``cmd1_line[2]`` of ``u_slice3`` from above, through a VIA67 at x 21.712 on
the pin, and runs north on that M7 track to y 58.016. ``cmd1_delay[0]`` took
the +2 track of the same window to reach the same M7 track and runs south
from y 52.576, so the two M7 wires overlap from y 52.416 to 52.576.

The M3 marker (4) is of another kind. The M3 wire of ``net10480`` at
x 30.069 ends 0.018 um below the south edge of ``u_slice1`` (y 148.608) with a
VIA23 whose M3 enclosure reaches y 148.595, 0.013 um from the slice's M3
obstruction. ``block_edge_tracks`` only keeps vias off the vertical tracks
next to the west edges, so nothing keeps a via off the M2 track just below a
south edge.

Cause
-----

The windows are two pitches high so that the global router keeps M6 capacity
at the edge (windows of the pin's track alone gave 252 of overflow in the
edge gcells, as noted in the view writer). The detailed router, however,
sees the four tracks beside each pin as free. In the edge column the M7
tracks west of the edge are blocked by ``block_edge_tracks``, and the M7
tracks over the column at x 21.712 and 21.776 um are free. Nets that run
north or south along the edge on M7 and turn west on M6 therefore drop their
VIA67 into another pin's window, where only 0.064 um or nothing is left to
the window's edge. The markers stayed through the router's last iterations (16
or 17 after each of them). That is 14 of the 14 M6 markers and, through
marker 13, the M7 short.

Change
------

``block_edge_tracks`` in ``flow/lib/backend.tcl``, which ``route.tcl`` calls
only before the detailed route (``block_edge_tracks 1`` in
``flow/are_top/setup.tcl``), now also blocks every M6 track inside a pin
window except the pin's own track. Each block is a strip one wire wide
(0.032 um) from the partition's edge across the window column, the same kind
of obstruction that it already puts on the vertical tracks. The pin's own
track keeps 0.032 um to the strips beside it, the spacing between narrow
shapes, and 0.128 um to the abstract's obstruction (0.096 um should the
router merge the outer strips with it, still above 0.072 um). The abstracts, the view
writer and the global route are unchanged, so the global router keeps the
M6 capacity that the windows give. The windows are found from the
partitions' pins in the database, so the same code serves A0 and B0.

Check on the routed geometry
----------------------------

``build/are_top/a0/probe16/windows.tcl`` runs ``block_edge_tracks`` on a
database and writes the obstructions that it creates, and
``build/are_top/a0/probe16/check.py`` lays them over the routed M6 shapes of
``route.odb`` (``check.log`` in the same folder). The database already holds
the 30 vertical strips from the route, which the probe adds once more.

.. code-block:: text

   route: 920 M6 tracks in the partitions' pin windows blocked
   920 blocked M6 strips, 230 west-edge M6 pins, 246 routed M6 shapes overlap a pin window
   pins with a blocked strip nearer than 0.032 um: 0
   pins off the M6 track grid: 0
   shapes on their own pin's track: 230, all clear of the closed pieces: True
   shapes of other nets in the windows: 16, inside a closed piece: 16

The 16 shapes of other nets are the wires and VIA67 enclosures of markers 1
to 3, 5 to 13, 15 and 16, and each lies on a blocked strip, so the router
can no longer put them there. The 230 shapes of the pins' own nets stay legal.
A first version of the change blocked everything beyond 0.072 um from the
pin. The same check showed that it left the +1 and -1 tracks open
(markers 1, 2, 5, 6, 8 to 10 not closed), which is why the strips follow the
tracks. On B0's placed top (``build/are_top/b0/place.odb``) the same code
blocks 920 tracks at the same 230 pins (``windows_b0.log``).

.. list-table::
   :header-rows: 1

   * - figure
     - route of 03a6191 (``route.drc.rpt``)
     - with the strips (geometry only)
   * - M6 markers
     - 14
     - their 16 top shapes on blocked tracks
   * - M7 markers
     - 1
     - its cause (marker 13) blocked
   * - M3 markers
     - 1
     - unchanged, open
   * - M6 tracks free to the global router at the windows
     - 5 per pin
     - 5 per pin

Detailed route with the strips
------------------------------

The top was built again from its floorplan with the change, on the routed
slice's views (closure run t7e) and the routed sequencer's views (run11 of
*Sequencer: estimates scaled to the extraction*), at 4 threads: the global
route ends with 0 overflow, and the detailed route logs::

  route: 30 tracks at the hardened blocks' west edges blocked
  route: 920 M6 tracks in the partitions' pin windows blocked
  [INFO DRT-0199]   Number of violations = 8.
  [INFO DRT-0267] cpu time = 02:40:08, elapsed time = 00:47:20, memory = 13325.42 (MB), peak = 18988.64 (MB)

.. list-table:: router markers at the end of the detailed route
   :header-rows: 1

   * - class
     - route of 03a6191
     - with the strips
   * - M6 at the west edges (spacing and shorts)
     - 14
     - 3 (``drain_entry[1]`` at slice 0, ``cfg_tile[3]`` and ``net12884`` at the sequencer, x = 21.80 to 21.93 um)
   * - M7 short
     - 1
     - 0
   * - M3 spacing at a partition's south edge (y = 148.595 and 18.995 um)
     - 1
     - 4
   * - M3 short west of slice 1 (x = 21.38 um)
     - 0
     - 1
   * - total
     - 16
     - 8

The window strips take out 11 of the 14 M6 markers and the M7 short. The
three M6 markers left lie at the window's outer edge (x = 21.856 um, where
the main obstruction starts), and the M3 class at the south edges grew to
four: vias on the M3 track under a partition's south edge, the cause found
above, which nothing blocks yet. The router's counts after its 21 iterations
were 6,395, 1,453, 1,511, 406, 342, 261, 203, 199, 170, 170, 73, 45, 39,
38, 38, 37, 23, 30, 15, 8 and 8. The sequencer's views of run11 differ from those
of the current flow in timing only; the outline and pins are the plan's.

Not run
-------

The M3 markers at the partitions' south edges stay open. Blocking the M2
track within via reach below and above each partition's south and north
edges, as is done for the vertical tracks at the west edge, would address
it, and was not tried. ``make check-floorplan-all`` was not rerun because
the change acts only in the route stage.
