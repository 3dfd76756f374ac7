Top placement on the flat slot search
=====================================

These runs place and globally route the top RTL of aadad7f (slot check out
of the spine valid flops, the merge's drain out of ready, one flat find-first
for the next offered slot, test ports at a tenth of the period) on the
floorplan of place 10 and the partition's latest routed views. Synthesis
gave 33,907 cells, 7,814 registers and 5,310 um2. The partition was not
rebuilt. Figures are at SS with 5% derates and 35 ps uncertainty, with ideal
clocks, on global-route parasitics.

The new views put the partition's insertion delay (rising
``max_clock_tree_path`` at a 40 ps slew) at 399.6 ps, up from 345.7 ps.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Placed WNS (ps)
     - Routed WNS (ps)
     - Routed TNS (ns)
     - Edges short
     - Cells
   * - place 11
     - new RTL, flow of place 10
     - -363
     - -487
     - -899
     - 2
     - 105,532
   * - place 12
     - density 0.45
     - -292
     - -335
     - -437
     - 0
     - 112,849
   * - place 13
     - partition clock pins read back (below)
     - -289
     - -235
     - -89
     - 1
     - 102,965
   * - place 14
     - port logic placed again with the strip's flops locked
     - -245
     - -220
     - -25
     - 6
     - 100,670
   * - place 15
     - slot table flops kept in the strip
     - -320
     - -310
     - -76
     - 3
     - 100,337
   * - place 16
     - place 15 at density 0.55
     - -358
     - -549
     - -29
     - 295
     - 98,226

Each run adds its change to the one above, but place 15 and 16 were dropped,
so the flow now stands at place 14. "Edges short" are the gcell edges short
of free tracks after the last incremental route, and cells are counted on
the global route without taps. About 2,830 to 3,140 nets
cross the west strip's mid-height on its 3,982 tracks (71 to 79%).

Worst paths before and after
----------------------------

.. list-table::
   :header-rows: 1

   * - Group
     - Place 11 (ps)
     - Place 14 (ps)
     - Place 14 distance and length (um)
   * - ``held_data`` to ``u_part_0/req_data``
     - -498
     - -113
     - 517 and 540
   * - ``core_req_addr`` to ``u_port_stage.new_good_q``
     - -440
     - -204
     - 63 and 595
   * - ``core_req_addr`` to ``u_port_stage.held_error``
     - -430
     - -165
     - 126 and 698
   * - ``new_good_q`` to ``u_part_3/req_valid``
     - -415
     - met
     -
   * - ``port_pending`` to ``u_port_merge.rsp_data``
     - -377
     - -97
     - 366 and 922
   * - ``dma_req_addr`` to ``u_port_stage.new_good_q``
     - -312
     - -128
     - 231 and 490
   * - ``rst_n`` to ``sched_alloc_valid``
     - -186
     - -218
     - 587 and 861
   * - ``u_part_0/req_credit`` to ``u_port_stage.spine_valid_q``
     - met
     - -145
     - 571 and 795
   * - ``sched_free_slot`` to ``u_slot_allocator.offer_slot``
     - -66
     - -74
     - 309 and 431

Place 11 and 12 count the partition clock pins twice (below), and the paths
of place 11 are shown as that flow timed them.

Cause
-----

We traced the worst paths of place 11 cell by cell. The request check of
port 1 leaves ``core_req_addr[20]`` at the west edge, runs 270 um east to a
clump of gates in the channel between the third and fourth columns, and
comes back to ``new_good_q`` 48 um from the pin. Only flops are moved back
into the strip after global placement, so the check's gates stayed where the
placer had drawn them. Every port's check reads the slot table in the same
cycle, and the table's 64 flops are not among the strip's flops. In place 14
they stand in the channel between the second and third columns
(x = 196 to 202 um, y = 438 to 472 um), with about 1,070 cells of the checks
just below them. The merge paths run up and down the strip instead. A
pending bit at y = 523 um passes gates at 515, 190 and 396 um before it
reaches ``gen_merge[8]`` at 133 um, on 20 buffers.

At 0.30 the strip's logic had room to spread over its full height, and the
repair then strung buffers along those wires. At 0.45 the same groups
shortened and the global-route TNS halved, with no more overflow. At 0.55 the
strip's east face overflowed on 295 edges, as an earlier floorplan had shown.

The spine paths into the partitions had a second cause. Before the tree the
timer already puts an ideal clock's partition pin ahead by the view's own
clock tree paths, 386.3 ps for launch and 271.9 ps for capture, and the flow
added its own 399.6 ps on top:

::

   -671.4  439.6   clock network delay (ideal)     u_part_0/clk, capture
   -785.8 -785.8   clock network delay (ideal)     u_part_0/clk, launch

Paths into the partitions were then 272 ps too pessimistic and paths out of
them 386 ps too optimistic. The clock stage's database, timed with
propagated clocks, adds nothing at the pin (``u_part_0/clk`` at 428 ps on clock 2), so the
double count existed only before the tree.

Fix
---

* The ideal clock script reads the timer's own offset back from one
  partition's launch and capture paths, and sets ``-max`` and ``-min``
  latencies so that both edges reach every partition pin 399.6 ps early.
  With a timer that adds no offset the script sets the full insertion delay,
  as before.
* The placement density is 0.45.
* After the strip's flops are moved back, they are locked and the rest is
  placed again incrementally, so that logic between those flops follows
  them. The worst request check path shortened from 903 to 595 um.

Keeping the slot table in the strip (place 15) did not shorten the check
paths, which then detoured 6 times, and the table's own path to
``offer_slot`` failed by 165 ps. It was dropped.

Tree on place 14
----------------

To see whether the partition paths hold once the clock is built, we ran the
clock stage on place 14 as it stands (clock 3). The partitions' clock pins
are reached at 475 to 480 ps at SS, so their registers see the clock at 874
to 880 ps, while the top's registers see it at 452 to 851 ps (skew 399 ps
on placement estimates). About 12,700 cells were added besides the 1,243
clock buffers, most of them for hold.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Edges short
     - Cells
   * - place 14, global route
     - -220
     - -25
     - ideal
     - 6
     - 100,670
   * - clock 3
     - -319
     - -158
     - -5.1
     - 23
     - 114,652

Behind the tree the request checks fail by 355 ps, ``rst_n`` to
``sched_alloc_valid`` by 311 ps, the merge by 307 ps, and ``part_scan_in``
to the partitions' ``scan_in`` by 298 ps, a port that has a tenth of the
period outside and up to 470 um of top wire. The partition's own share of
that path was not read from the new views. The spine into ``u_part_7`` fails by 261 ps on 22 buffers. The tree's
own skew was not looked into.

Still open
----------

* The request check from the input pins (-204 ps on the core ports, -128 ps
  on the packet DMA port) still detours 9 times through the slot table's
  clump in the channel. It passes 9 gates after a 445 ps input delay, which
  leaves little for the wire to the table and back.
* ``sched_free_slot`` to ``offer_slot`` misses by 75 ps already at
  synthesis, where the flat find-first passes 15 gates after a 500 ps input
  delay. That group is for the RTL.
* ``rst_n`` crosses 587 um to the scheduler port's synchronizer and has
  611 ps to reach ``sched_alloc_valid`` and ``sched_free_ready``. Its 26
  buffers take 605 ps.
* Credits from the far column (``u_part_0``, ``u_part_7``) reach the port
  stages' spine valids through 11 gates and 570 um of wire (-145 ps), and
  the spine to those partitions misses by up to 116 ps on 13 to 18 buffers.
* The buffered wire of the worst paths runs at 680 to 980 ps/mm, against
  about 350 ps/mm for the best repeater chain of the same wire. On
  ``rst_n`` the repair put a buffer every 25 to 70 um.
* Place 14 leaves 6 gcell edges short and 118,569 tracks over 115% at the
  strip's east edge at mid-height (150% at 45.6, 337.4 um), where the locked
  flops stand in one column. Place 13 had 1 edge and 84,846 tracks. A
  detailed route was not run.
* Hold is not meaningful before the tree and was not checked.
* The constraints were not changed, so the early sign-off of the top
  (``make ci-early-scratchpad``) was not run again.
