Top floorplan
=============

The top, ``scratchpad``, is a rectangle twice as tall as it is wide, with the
long edge to the west. Its eight ``bank_pair`` partitions stand in four
columns of two rows, all in R0 with their pins on their west edge. A west
strip holds the port stages, landing buffers, response merge and credit
counters beside the nine data ports, and a narrow east strip holds the
scheduler port, ring node 0, the ring clock mux and the scan ports. The
script is ``flow/scratchpad/floorplan.tcl``. It reads the partition's outline
from the abstract of its routed layout, so every size below follows the
partition.

.. image:: img/scratchpad_place.png
   :width: 300

.. list-table:: Floorplan on the routed partition's abstract
   :header-rows: 1
   :widths: 40 20 40

   * - Item
     - Size (um)
     - Rule
   * - Partition outline
     - 59.670 x 312.39
     - from the partition's own layout
   * - Column pitch
     - 71.280
     - 0.432 um grid, channel at most 12 um
   * - Column channel
     - 11.610
     - west of each column, holds repeaters and pin access
   * - Row pitch
     - 324.00
     - 2.16 um grid, channel at most 12 um
   * - Row channel
     - 11.610
     - between the two rows, no cell rows east of the west strip
   * - West strip
     - 80.19
     - at least 80 um, for the vertical wires at its mid-height
   * - East strip
     - 8.37
     - at least 8 um
   * - Cell rows south and north of the partitions
     - 55.1 and 58.1
     - spare height of the 2:1 die
   * - Die
     - 375.84 x 751.68
     - 2:1, set by the width

Derivation
----------

The partition's outline is fixed at 1,065 sites of width (*Partition
budgets and outline*, section "Outline"), so a change of its cells moves
nothing here unless they outgrow 52% of that core. We place partition corners on a grid of 0.432 um in x (8 sites, 9 M5 tracks)
and 2.16 um in y (8 rows, 45 M4 tracks), so that the partitions' M4 pins and
M5 straps stay on the top's tracks. The column pitch is the largest grid
multiple that keeps the channel at or under 12 um, and the row pitch the
same.

The least width is two core margins of 1.08 um, the west strip's 80 um, the
east strip's 8 um, four column pitches and one grid step for snapping, which
is 375.7 um. The least height is two core margins, two cell margins of
4.32 um, one row pitch and one partition height, which is 647.2 um. A 2:1 die
on 375.7 um of width is 751.4 um tall, which is more than the rows need, so
the width sets the die: 751.68 um tall (a multiple of 2.16 um) and 375.84 um
wide. What the four columns leave of the width goes to the two
strips, the east strip at most 16 um and the rest to the west strip. The
spare height is split between cell rows north and south of the partitions.

West strip width
~~~~~~~~~~~~~~~~

The strip's width is set by the wires that cross its mid-height, not by its
cells. Every spine bit reaches both rows, and the response merge joins 48
landing entries of 16 buffers to nine port registers, so the merge's own
wires run the strip's length. On the top netlist before the rework 3,259
nets crossed that cut: about 900 spine bits and 1,500 nets of the merge. The
plan's figure of 1,500 counted the spine alone. The cut has 64.2 tracks per
um of M3, M5 and M7, so 50 um of strip and the 12 um first channel give
3,982 tracks, and about 2,830 nets crossed it (71%). At that width the
global routes detoured around the strip's middle, and setup repair's gains
on placement were lost there (``runs/scratchpad_place_17.rst``). At 80 um
the cut has 5,924 tracks and 3,400 to 3,800 nets cross it (58 to 65%).
Since the merge forms one partial result for each row of partitions and
keeps it on its own nets, each port's other-row result is all of the merge
that has to cross: 2,700 to 3,200 nets cross, 46 to 54%
(``runs/scratchpad_route_3.rst``).

Row channel
~~~~~~~~~~~

The row channel keeps its cell rows only inside the west strip. With rows,
the placer drew merge logic and spine repeaters into it, the free room
nearest the middle of the die, and its M2 to M5 overflowed at 512%. Its
tracks now serve only wires.

Placement
~~~~~~~~~

The top is placed at a density of 0.45, routability-driven, with a fifth of
each routing layer held back in the placer's estimate of the routes. At 0.30
the port and merge logic spread over the strip's full height, and most of
the worst paths were repair buffers along those wires. At 0.55 the strip's
east face overflowed. The placer leaves many port stage flops in the first
two channels, beside the partition pins that they drive, which stretches the
address checks from the west edge to 500 um. The flops east of the strip's
last 20 um go back to a column 25 um inside its edge at their own height,
and the rest is placed again from where it stands with them locked. Moved
to the edge itself, they crowded the row repeaters, and no such placement
routed below 200,000 violations (trials m10 and m11 in
``runs/scratchpad_route_3.rst``).

Each port stage's 64 slot table copy flops are locked in the same step, in
a block 10 to 31 um inside the west edge at the middle of its port's address
pins. Left free, the table's wires held them at mid-height, up to 270 um from
the pins, and the check gates went with them (trial ``t23`` in
``runs/scratchpad_route_7.rst``).

Each spine field reaches the same pin of all eight partitions.
``flow/scratchpad/spine.tcl`` gives it one repeater a row, at that pin's
height in the strip's east part, which drives the row's four pins over one
M6 run, and keeps those nets from further buffering. Left to placement and
repair, every partition pin got its own chain from the port stage, with
13,700 more cells and four M6 runs across the first column for each bit.
The repeaters stand in 12 columns 5 um apart, from 3 um to 58 um inside the
strip's east edge, field by field. In a single column 3 um inside the edge
the wires of all 1,404 fields from the port stages to their repeaters ran
down the strip's last 20 um, filled M7 there, and left 300,000 to 420,000
violations after detailed routing; spread over the columns, they route
clean.

The reset synchronizer of the data ports is held in a 10 um box beside
``rst_n``, and that of the scheduler port beside ``sched_alloc_valid`` on
the east edge, since each one's output reaches its ready and valid outputs
in the same cycle. Their flops are ``dont_touch``, so repair can neither copy
nor resize them, and the port buffering passes ``rst_n`` and ``ring_rst_n``
by. The placement stage releases the flops for one insertion and puts a
BUFx12f beside each of the two pins, so that each reset port drives one
buffer as sign-off's electrical check asks.

Until the clock tree is built, each partition's clock pin is timed 399.6 ps
ahead of the top's registers (``flow/scratchpad/ideal_clock.tcl``), the
rising ``max_clock_tree_path`` of its slow view at a 40 ps clock slew, so
that the partition's registers and the top's line up as the tree will place
them. The timer already puts an ideal clock's partition pin ahead by the
view's own clock tree paths (386.3 ps for launch and 271.9 ps for capture),
so the script reads that offset back and sets only what is left for each
edge.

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
neighbour. A port's 233 pins span 66.8 um of its 82.7 um band (the edge less
4 um at each corner and the clock gap, over nine ports).

The east edge splits its height in equal bands for the ring input, ring
clock and reset, scheduler, test, and ring output groups, at the same pitch.
The scheduler's band is the middle one, level with ``rst_n`` on the west
edge, so that the reset's asynchronous path to ``sched_alloc_valid`` and
``sched_free_ready`` crosses the die straight (about 450 um). With the band
at the top of the edge it ran 587 um and missed its bound by 218 ps.

Routing layers and track budget
-------------------------------

Top signals use M2 to M7, and M1 carries only cell pins and rails. The
partitions' abstracts close M1 to M5 over their whole outline, so only M6
(across) and M7 (up) pass over a partition. M8 and M9 carry the supply mesh
and no signal. Every net with a partition pin keeps to M4 to M7, but the
clocks and ``scan_en``, and so does ``rst_n``, which crosses the die to the
scheduler port's synchronizer. M2 and M3 in the strips then stay to the port
logic and the merge.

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
     - 3,982
     - about 2,990 measured
     - spine and merge, counted by ``groute.tcl`` from the route guides

Each row's pin band is fed by its own M6 run at the band's height, so a
spine bit runs east twice, once a row, and crosses between the rows once on
M7, in the west strip or over the channels.

Supply grid
-----------

``flow/scratchpad/pdn.tcl`` builds M1 and M2 rails in the cell rows, M5
straps (0.12 um, 10.8 um pitch) in the strips and channels, and a mesh of
1.6 um straps at 10.8 um pitch on M8 and M9, whose M9 straps are the block's
supply pins. The partitions' M5 straps are their supply pins, and a macro
grid joins them to M8 with stacks of at most four rows of cuts. Stacks as
tall as the M8 strap (1.6 um) cut 25 M6 tracks each and left the global
router no M6 at the first column's west edge. The core grid's own M5 to M8
stacks in the strips and channels are held to four rows too: as tall as the
strap, their M6 and M7 pads broke the deck's M6 width (M6.W.2) and V7
enclosure (V7.M7.EN.1) rules in the top's second sign-off. M6 and M7 carry
no supply, because the spine needs them over the partitions. The M5 to M8 stacks use a cut pitch of 0.078 um and
the M8 to M9 vias 0.114 um, to keep the V6 and V8 spacing of the kit's deck.
The kit's technology gives M8 and M9 no resistance, so the flow's own drop
analysis needs ``set_layer_rc`` on them (8.4e-3 and 8.9e-3); that step is not
written yet.

Sign-off's drop analysis feeds a hardened block's current into the top at the
centre of each of its supply pin shapes. With each partition strap given as
one shape, all of a strap's current (about 3.2 mA) entered at its mid-height
and reached M8 through the one stack nearest it, which read 3.69% on VDD in
the top's fourth sign-off, although the partition's rails feed the strap
along its whole height. The partition's abstract therefore gives each strap
as pieces of eight rows (2.16 um), which cover the same metal. The cuts lie
0.92 um (VDD) and 1.94 um (VSS) above each 2.16 um grid line of the
partition, off the top's M8 straps of the same net, so that the grid
generator makes the same stack at every crossing as on a whole strap. The
top's grid script checks that every stack on a partition strap is as tall as
the M8 strap, but at the partition's edges, and stops otherwise; pieces cut
on the 2.16 um grid lines themselves gave 2,552 stacks of 0.96 um out of
5,104 and stopped it.

Clock tree
----------

``flow/scratchpad/clock.tcl`` builds the trees of ``clk`` and ``ring_clk``
with the partitions' clock pins as sinks that carry their views' insertion
delay, and then judges the tree on global routes, since the register tree in
the strip comes out later there than on estimates while the trunk over the
partitions does not. On global routes it evens the tree out, and puts BUFx4
buffers in front of each partition's clock pin until that partition's
registers (pin plus 399.6 ps) come no earlier than the mean of the top's
registers. Inside the same incremental route, each port stage's check
flops (``new_good_q``, ``held_error``, ``ready_q``, ``send_q``) get BUFx4
delay buffers in front of their clock pins while their output slack exceeds
their input slack by more than a buffer's delay and their clock comes no
later than the mean arrival at the registers on port paths on global routes
(``port_skew_late`` of the top's setup file; a flop so delayed comes out 33
to 40 ps later once routed, inside the 55.5 ps limit for those registers).
Setup and hold are then repaired from global routes, and hold repair may
use the kit's delay cells. The ECO stage on the routed layout gives the
slot allocator's offer flops the same kind of delay buffer
(``runs/scratchpad_eco_2.rst``).

On place 21 (clock 8) the tree has 1,029 buffers and up to 18 levels. The
top's registers see the clock at 978.7 ps on average at SS on global routes,
and the partitions' pins at 577 to 605 ps after three or four balance
buffers each, so their registers see it at 977 to 1,005 ps. Hold repair
added 7,936 cells, most of them delay cells on the port inputs.
``ring_clk`` gets its own tree behind the test clock mux, which in shift
mode carries ``clk``.

Open points
-----------

- The trunk to the partitions is the tree builder's, balanced to the views'
  insertion delay. On global routes the clock stage puts up to three
  buffers in front of a partition's clock pin where its registers would run
  ahead of the top's, and evens out the tree. The top's own registers still
  spread over about 150 ps, and the port stages' registers come 60 to 110 ps
  ahead of the clock's mean arrival, which the port delays count from. That
  costs the input paths their setup after the tree (-249 ps on clock 8,
  against -58 ps before it), and their hold needs about 7,700 delay cells.
  A trunk placed by the script is not written.
- The drop has not been analysed, since sign-off's IR check stops on the
  locked SRAM power entry.
- The address checks of the port stages and the response merge's paths
  from the landing buffers still miss setup after routing: -92.8 ps on
  trial s6 of ``runs/scratchpad_route_4.rst`` (flow's figure at SS).
- The spine's row nets: one BUFx12f drives each row's four partition pins
  over about 300 um of M6. On global routes their far pins read about
  180 ps of slew, in sign-off up to 441 ps against 320 ps, so no repair
  before routing sees them, and releasing them to repair at the clock stage
  or on the routed wires made timing worse (trials s1, s4 and s7). The ECO
  stage on the routed database now gives a row net whose pins near their
  own slew limits in the partition's views a repeater for its far pair in
  that pair's column channel, one for its near pair in the first channel
  where a near pin is flagged, and one of its own to a pin limited under
  210 ps (``runs/scratchpad_route_9.rst``); on the layout of 4f357fe these
  are 1,877 repeaters, and the partition's layout of 49e7fe2, whose views
  limit 274 spine inputs under the cells' 320 ps, is why so many are
  needed.
- In shift mode the ring node's synchronizer first stages and snapshot
  flops, which take clk data and run on ``ring_clk`` in func, miss hold by
  up to about 15 ps (trial s6): the flow times func only, where those
  crossings have no hold check.
- ``scan_en`` gets its tree from repair: 942 buffers, 38 levels from the
  east edge to the strip, largest fanout 22.
