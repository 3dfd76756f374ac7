Top floorplan
=============

The top, ``scratchpad``, is a rectangle twice as tall as it is wide, with the
long edge to the west. Its eight ``bank_pair`` partitions stand in four
columns of two rows, all in R0 with their pins on their west edge. A west
strip holds the port stages, landing buffers, response merge and credit
counters beside the nine data ports, and a narrow east strip holds the
scheduler port, ring node 0, the ring clock mux and the scan ports. The
script is ``flow/scratchpad/floorplan.tcl``. It reads the partition's outline
from its abstract, so every size below follows the partition.

.. list-table:: Floorplan on the placed partition abstract
   :header-rows: 1
   :widths: 40 20 40

   * - Item
     - Size (um)
     - Rule
   * - Partition outline
     - 59.6 x 312.4
     - from the partition's own layout
   * - Column pitch
     - 71.280
     - 0.432 um grid, channel at most 12 um
   * - Column channel
     - 11.664
     - west of each column, holds its spine repeaters and pin access
   * - Row pitch
     - 324.00
     - 2.16 um grid, channel at most 12 um
   * - Row channel
     - 11.610
     - between the two rows
   * - West strip
     - 35.208
     - at least 35 um
   * - East strip
     - 9.072
     - at least 8 um
   * - Cell rows south and north of the partitions
     - 11.88 and 12.69
     - spare height of the 2:1 die
   * - Die
     - 331.56 x 663.12
     - 2:1, set by the width

Derivation
----------

We place partition corners on a grid of 0.432 um in x (8 sites, 9 M5 tracks)
and 2.16 um in y (8 rows, 45 M4 tracks), so that the partitions' M4 pins and
M5 straps stay on the top's tracks. The column pitch is the largest grid
multiple that keeps the channel at or under 12 um, and the row pitch the
same.

The least width is two core margins of 1.08 um, the west strip's 35 um, the
east strip's 8 um, four column pitches and one grid step for snapping, which
is 330.7 um. The least height is two core margins, two cell margins of
4.32 um, one row pitch and one partition height, which is 647.2 um. A 2:1 die
on 330.7 um of width is 661.4 um tall, which is more than the rows need, so
the width sets the die: 663.12 um tall (a multiple of 2.16 um) and
331.56 um wide. What the four columns leave of the width goes to the two
strips, the east strip at most 16 um and the rest to the west strip. The
spare height is split between cell rows north and south of the partitions.

The plan's outline of about 320 x 640 um assumed a 57 x 310 um partition.
The placed partition is 2.6 um wider, which adds 10.4 um to the four columns
and 21 um to the height.

Ring order
----------

The ring leaves node 0 in the east strip and runs as a snake: ``u_part_0`` to
``u_part_3`` along the north row from east to west, then ``u_part_4`` to
``u_part_7`` along the south row from west to east, and back to
``ring_out_*`` on the east edge. Each hop is one partition pitch, on the
10 ns ring clock.

Pins
----

``constraints/scratchpad.pins`` lists every port by group, edge and layers,
and ``flow/scratchpad/pins.tcl`` places them by query in the table's order,
north to south. Every signal port must appear in the table, or the script
stops.

The west edge carries 9 ports of 233 pins (valid, ready, op, address, byte
enables, 128 data bits, tag, response valid, 64 data bits, tag and error),
2,097 pins, with ``clk`` and ``rst_n`` in a 4 um gap between core 3 and
core 4. M4 and M6 are the horizontal layers of ASAP7 that can reach a
vertical edge, so pins alternate between them at a pitch of 0.288 um. One
layer then has a pin every 0.576 um, which is exactly 12 M4 tracks or 9 M6
tracks, and each pin keeps 11 free M4 tracks or 8 free M6 tracks towards its
neighbour. A port's 233 pins span 66.8 um of its 72.3 um band (the edge less
4 um at each corner and the clock gap, over nine ports).

The east edge splits its height in equal bands for the scheduler, ring input,
ring clock and reset, test, and ring output groups, at the same pitch.

Routing layers and track budget
-------------------------------

Top signals use M2 to M7, and M1 carries only cell pins and rails. The
partitions' abstracts close M1 to M5 over their whole outline, so only M6
(across) and M7 (up) pass over a partition. M8 and M9 carry the supply mesh
and no signal.

.. list-table:: Track budget
   :header-rows: 1
   :widths: 45 15 15 25

   * - Cut
     - Tracks
     - Demand
     - Basis
   * - M6 across one row of partitions
     - 4,881
     - about 2,200
     - 1,404 spine fields, 36 valids, credits and scan east; 4 x 172 responses west
   * - M7 up, whole die width
     - 5,180
     - about 1,500
     - each spine bit crosses between the rows once
   * - M3, M5 and M7 up at the west strip's mid-height (strip and first channel)
     - 3,010
     - about 1,500 planned
     - measured by ``groute.tcl`` from the route guides

Each row's pin band is fed by its own M6 run at the band's height, so a
spine bit runs east twice, once a row, and crosses between the rows once on
M7, in the west strip or over the channels.

Supply grid
-----------

``flow/scratchpad/pdn.tcl`` builds M1 and M2 rails in the cell rows, M5
straps (0.12 um, 10.8 um pitch) in the strips and channels, and a mesh of
1.6 um straps at 10.8 um pitch on M8 and M9, whose M9 straps are the block's
supply pins. The partitions' M5 straps are their supply pins, and a macro
grid joins them to M8. M6 and M7 carry no supply, because the spine needs
them over the partitions. The M5 to M8 stacks use a cut pitch of 0.078 um and
the M8 to M9 vias 0.114 um, to keep the V6 and V8 spacing of the kit's deck.
The kit's technology gives M8 and M9 no resistance, so the flow's own drop
analysis needs ``set_layer_rc`` on them (8.4e-3 and 8.9e-3); that step is not
written yet.

Open points
-----------

- The first global route overflows in the row channel over the first
  column and at the west strip's mid-height (see the run records). The
  demand at that cut is 3,476 nets on 3,010 tracks, about twice the plan's
  1,500, because repair strings long buffer chains through the strip and
  channels.
- The supply grid's vias above M5 have not been through DRC.
