Top routes on the split merge
=============================

The RTL of commit dc86891 forms each port's response merge as two partial
ORs on kept nets, one for each row of partitions. Every trial below starts
from that netlist's scan stage and ran the place, global route, clock and
route stages at four threads. Slacks are the flow's own figures at SS, which
in func mode also time the partitions' scan inputs against their views
(scan_en is left free in the layout), so they read worse than sign-off's.

.. list-table::
   :header-rows: 1

   * - Trial
     - Placement
     - Placed
     - Global route
     - Clock
     - Route (first pass, best, end)
   * - m1
     - flow of b17b7ee
     - -66.4 ps
     - -132.4 ps, 2,728 nets across mid-strip (46%)
     - -483.0 ps
     - 942,873, 243,936, 373,279
   * - m2
     - m1, landing buffers moved to their banks' response pins
     - -21.7 ps
     - -73.5 ps, 3,075 (52%)
     - -165.0 ps
     - 1,037,680, 276,195, 419,370
   * - m5
     - routability-driven, strip flops left where placed
     - -154.3 ps
     - -73.9 ps, 2,708 (46%)
     - -189.7 ps
     - 633,668, 189,635, 298,736
   * - m6
     - m2, routability-driven
     - -36.7 ps
     - -144.0 ps, 2,935 (50%)
     - -313.3 ps
     - 760,007, 249,190, 393,148
   * - m9
     - m5, row repeaters in 12 columns
     - -223.2 ps
     - -128.6 ps, 3,177 (54%)
     - -254.3 ps
     - 217,027, 18,627, **0**
   * - m10
     - m2, row repeaters in 12 columns
     - -46.1 ps
     - -40.2 ps
     - -139.9 ps
     - 368,803, stopped
   * - m11
     - m1, row repeaters in 12 columns
     - -52.0 ps
     - -62.8 ps
     - -182.1 ps
     - 333,814, 213,940, stopped
   * - m12
     - m9, port stage flops east of the strip's last 20 um moved 25 um
       inside its edge, then placed again around them
     - -61.7 ps
     - -46.1 ps, 2,529 (43%)
     - -346.2 ps
     - 288,021, 132,012, **0** after 30 passes

On the old RTL (926a89e) the same flow as m1 had crossed with 3,841 nets
(65%). The split took the merge paths off the failing list at global route.

Cause
-----

In m1 to m6 the violations lay in the last 40 um of the west strip and the
first channel, between y 250 and 500 um, mostly shorts on M7, M6 and M5.
The layout picture of m5 there shows M7 filled from about x 40 um to the
first column. Every spine field's wires from the port stages to its two row
repeaters ran down that band, because all 2,808 repeaters stood in one
column 3 um inside the strip's east edge. The layout tool's routability
check on m1 expected 654,000 violations in a first pass, 406,000 of them in
the strip's last 20 um and 160,000 in the next 20 um (the first channel and
the first column's edge).

Spreading the repeaters over 12 columns 5 um apart (3 to 58 um inside the
edge) spreads those wires over the strip. With routability-driven placement
and the strip's flops left where the placer puts them (m9), the router
closed in its fourth pass. The same repeater columns did not rescue the
placements whose flops were moved back to the strip's east edge (m10, m11):
after one pass of repair m11 still had 213,940 violations where m9 had
18,627. m12 keeps m9's placement but brings the port stage flops that the
placer left in the channels back to a column 25 um inside the strip's edge.
It also routes clean, in 30 passes instead of 10, and times better (below).
The flow now places as m12 did.

.. list-table:: Routed, func mode with scan off, SS, from the layout tool's extraction
   :header-rows: 1

   * - Trial
     - Worst setup of clk
     - Worst hold
     - Slew misses
   * - m9
     - -221.8 ps (``gen_port[8]`` address check)
     - -22.0 ps (scan input of a port stage flop)
     - 346
   * - m12
     - -168.9 ps (``gen_port[5]`` address check)
     - +6.5 ps
     - 237

The slew misses are on scan hops and on the wires to output buffers. The
chains are reordered after the tree, and no repair looked at slew after
that, so the clock stage now repairs slew and load on global routes before
timing, and the route stage repairs on the extracted wires.

Other findings
--------------

- The top's cell count comes from buffering, not from the netlist. The scan
  stage holds 51,442 cells and placement 101,000 to 112,000, of which 38,000
  to 49,000 are setup repair's buffers, most of them on the landing entries'
  fanout to the nine ports' partial ORs and on the partitions' response
  outputs. A lower price of area for speed (trials m3 and m4, 3 instead of
  20) and global placement without its own repair (m7, m8) moved buffers
  between kinds but left the count above 100,000.
- In m9 the port stages' flops stand in the first and second channels
  (median x 85 and 155 um), beside the partition pins, so the address paths
  from the west edge run 500 um. These paths are the worst of m9 after
  routing. The clock-stage slack of m12 (-346.2 ps) is the flow's figure
  with the partitions' scan inputs timed in func mode; in func mode with
  scan off m12 is the better of the two.
- A repair on m9's routed layout by the layout tool's routed repair took
  hold from -88.4 ps to +6.1 ps (both corners in one session) and left the
  route clean, but undid its setup round and left all 341 slew misses.

Not run
-------

Sign-off was not run on any of these trials. m10 and m11 were stopped after
their first pass or first repair, since m9 had closed. The flow as
committed (m12's placement with the slew repair at the clock stage and the
routed repair) is a new combination whose route is not among the trials.
