Top placement on the reworked RTL
==================================

These runs place and globally route the top RTL of d72aa77 (request check at
acceptance, spine valids from flops, three-entry landing buffers with a
freed-entry credit mask, merge selects in flops, a reset synchronizer for the
data ports and one for the scheduler port) on the floorplan of place 6.
Synthesis gave 33,314 cells, 7,805 registers and 5,278 um2. Figures are at
SS with 5% derates and 35 ps uncertainty, with ideal clocks. Place 10 is the
first on the routed partition's abstract and views, the earlier ones on
those of its placement, so all are estimates.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Placed WNS (ps)
     - Routed WNS (ps)
     - Overflowing edges
     - Cells
   * - place 7
     - floorplan of place 6
     - -652
     - -774
     - 2
     - 99,837
   * - place 8
     - region for the port stages' flops
     - failed
     -
     -
     -
   * - place 9
     - port stage flops moved back into the strip
     - -586
     - -750
     - 3
     - 101,392
   * - place 10
     - routed partition views, ideal latency at the partitions, landing
       flops in the strip, setup repair on global routes
     - -653
     - -605
     - 3
     - 104,765

The global route of every run has no more than three overflowing gcell
edges, and about 2,900 nets cross the west strip's mid-height on 3,982
tracks (75%).

Place 7
-------

The worst groups at global route were:

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Path
     - Cause
   * - -774
     - ``core_req_addr`` to ``gen_port[4].u_port_stage.spine_valid``
     - request check at the input, then 396 um out to channels 1 and 2 and
       back, where the placer had put the credit counters and spine valids
   * - -645
     - ``gen_bank[1].u_landing_buffer.port_pending`` to
       ``gen_port[0].u_port_stage.ready_q``
     - 10 gates; ``ready`` waits on the pending bits of all 16 landing
       buffers, spread over the strip
   * - -572
     - ``port_pending`` to ``gen_merge[0].u_port_merge.priority_mask``
     - 9 gates across the strip
   * - -491
     - ``held_data`` to ``u_part_7/req_data``
     - 12 BUFx2 in a row, 1,190 ps of buffers on 562 um

Of the ``port_stage`` flops, 702 of 2,034 lay in the column channels beside
the partition pins that they drive, and 519 landing buffer flops too.

Place 8
-------

An inclusive region over the west strip for the port stages' flops made
global placement diverge (wire length from 2.1e6 to 5.7e7 um), and
legalization could not place the reset synchronizer's flops, whose own region
lay inside the strip's. Repair had also copied those flops. They are now
``dont_touch``, and the strip's region was dropped.

Place 9 and place 10
--------------------

After global placement, the flops of the port stages and the landing buffers
that lie east of the strip are moved to its east edge at their own height
(1,548 flops in place 10). The check paths shortened by about 150 um.

The spine chains had been planned on placement estimates of 6 fF a stage
and met 12 to 25 fF on their global routes, so the global route stage now
repairs setup on those routes and routes the changes again. repair_design
there was tried first, took 24,342 nets for long wires and put in 45,400
buffers (-1,824 ps), and was dropped. Keeping the partition nets on M2 to M7
instead of M4 to M7 was also tried and was worse (-855 ps placed).

Place 10 reads the routed partition's views. Their clock pin has a
max_clock_tree_path of 345.7 ps at a 40 ps slew, so before the tree the
partitions' clock pins are timed 345.7 ps ahead of the top's registers, as
the tree will build them. Without that the responses would read 346 ps too
late and the spine as much too early.

Worst paths of place 10
-----------------------

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Path
     - Logic (ps)
     - Gates
     - Distance (um)
   * - -604
     - ``dma_req_addr`` to ``gen_port[8].u_port_stage.spine_valid``
     - 403
     - 11
     - 130
   * - -600
     - ``core_req_addr`` to ``gen_port[].u_port_stage.spine_valid``
     - 353
     - 13
     - 253
   * - -470
     - ``port_pending`` to ``gen_port[].u_port_stage.ready_q``
     - 310
     - 10
     - 117
   * - -428
     - ``port_pending`` to ``gen_merge[].u_port_merge.rsp_data``
     - 356
     - 11
     - 33 (1,065 um of wire)
   * - -403
     - ``u_part_5/req_credit`` to ``gen_port[].u_port_stage.spine_valid``
     - 309
     - 7
     - 620
   * - -280
     - ``u_part_0/rsp_data`` to a landing entry
     - 0
     - 0
     - 700
   * - -180
     - ``held_data`` to ``u_part_0/req_data``
     - 10
     - 1
     - 589

Timed on the synthesized netlist with no wire at all, the request check
already misses: ``dma_req_addr[8]`` to ``gen_port[8].u_port_stage.spine_valid``
by 72 ps (15 gates, 551 ps after the 555 ps input delay) and
``core_req_addr[8]`` to ``gen_port[0].u_port_stage.spine_valid`` by 4 ps
(15 gates, 592 ps). The check at acceptance leaves no time for the wire from
the pin, so these paths cannot close in the layout. The pending paths
gather one bit from each of 16 landing buffers that span about 300 um of
the strip and pass 9 to 11 gates. Both groups are for the RTL.

Not checked
-----------

* Hold, which with the partitions' pins 345.7 ps ahead is not meaningful
  before the tree (-208 ps).
* Detailed routing.
