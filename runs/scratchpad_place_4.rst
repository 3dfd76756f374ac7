Top floorplan for routability
=============================

These runs took the top's global route from 109,028 overflowing gcell edges
to 8. They used the netlist of place 3 (the top RTL before it was
committed), so their timing is not a measure of the floorplan: its worst
paths were in the RTL. Figures are at SS on the placed partition's abstract
and slow view, with ideal clocks, and are estimates.

Cause
-----

We traced the nets of the congested gcells of the place 3 route back through
their repeaters to their drivers and loads.

* The hotspot at 512% in the row channel beside the first column held 2,109
  nets in a 12 um square: 402 spine data bits and about 1,500 nets of the
  response merge (landing entries, their select logic and the merge's AND-OR
  trees). The placer had put merge logic and spine repeaters into the row
  channel, the free room nearest the middle of the die, and their wires ran
  on M2 to M5 along it.
* At the west strip's mid-height, 3,259 nets crossed: about 900 spine bits,
  1,036 nets of merge logic, 284 landing entries and 164 merge outputs. The
  plan's estimate of 1,500 counted the spine alone.
* Over the first column, M6 overflowed at the partitions' west edge. The
  first gcell column there had no M6 capacity wherever a supply stack
  stood. Each stack from the partitions' M5 straps to the M8 mesh was as tall
  as the M8 strap (1.6 um, 20 rows of cuts) and cut 25 M6 tracks.
* With the row channel closed, what was left of the overflow lay within 10 um
  of the first column's west edge, around the rows' middle, where the
  merge, packed into a third of the strip's height at 55% density, took in
  every response and sent out the spine.

Fixes
-----

* West strip 50 um (was 35.2). The die grows to 346.7 x 693.4 um and stays
  2:1, and the spare height goes to cell rows north and south of the
  partitions. The strip's mid-height cut has 3,982 tracks of M3, M5 and M7.
* The row channel's cell rows end at the west strip. Its tracks stay for
  wires, and no cell can be put there.
* Supply stacks to the partitions are held to four rows of cuts.
* Every net with a partition pin, but the clocks and ``scan_en``, keeps to
  M4 to M7. M6-M7 alone was tried first.
* Placement density 0.30 (was 0.55). The top is limited by its wires, and
  its cells take about a quarter of the room outside the partitions.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Overflowing edges
     - Worst gcell
     - Placed WNS (ps)
     - Routed WNS (ps)
   * - place 3
     - as recorded
     - 109,028
     - 512%
     - -778
     - -748
   * - place 4
     - strip 50 um, row channel cut, partition nets on M6-M7
     - 25,544
     - 312%
     - -209
     - -620
   * - (trial)
     - as place 4, stacks of four rows
     - 22,243
     - 300%
     - -223
     - -623
   * - place 5
     - as the trial, partition nets on M4-M7
     - 16,189
     - 264%
     - -161
     - -524
   * - (trial)
     - as place 5, density 0.40
     - 11,125
     - 226%
     - -291
     - -682
   * - place 6
     - as place 5, density 0.30
     - 8
     - 146%
     - -593
     - -812

A 35 um strip with the row channel cut and M6-M7 nets overflowed on 41,897
edges, against 25,544 at 50 um. Timing grew worse as the cells spread,
because the old netlist's merge paths were long already. Its worst paths were
RTL (see place 3) and were reworked in the RTL that followed.

Not checked
-----------

* Detailed routing, so whether 8 edges and the 146% gcell route clean.
* The supply grid's drop with the shorter stacks; the flow has no drop
  analysis yet.
