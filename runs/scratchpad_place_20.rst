Top placement within 5% of the period
=====================================

Places 20 and 21 take the RTL of 926a89e, in which each port stage checks
slot accesses against its own copy of the slot table, on the flow of
place 19 (west strip 80 um, scheduler port at the east edge's middle, setup
repair allowed to spend area on speed). Synthesis gave 34,674 cells and
8,404 registers. Figures are at SS with 5% derates and 35 ps uncertainty,
ideal clocks, and the partitions' clock pins ahead by their 399.6 ps
insertion delay.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Placed WNS / TNS
     - Global route WNS / TNS
     - Cells
   * - place 19
     - RTL aadad7f
     - -254 ps / -1.7 ns
     - -200 ps / -1.5 ns
     - 116,790
   * - place 20
     - slot table copies
     - -30.5 ps / -30.5 ps
     - -41.5 ps / -0.42 ns
     - 118,593
   * - place 21
     - place 20 with one repeater a row for each spine field
     - -16.1 ps / -18.7 ps
     - -58.1 ps / -0.70 ns
     - 104,894

The copies removed the request check from the worst paths: on place 21 only
two ends fail after placement, both on the DMA port's check (-16.1 and
-2.6 ps). Both placements are within 5% of the period (-55.6 ps) after
placement. On global routes place 20 stays within it and place 21 misses
by 2.5 ps:

::

  -71.8  held_data      -> u_part_*/req_data (6)     spine, 702 um
  -44.4  core_req_addr  -> new_good_q (3)            request check
  -37.1  core_rst_n     -> u_part_*/rst_n (2)
  -32.3  u_part_*/req_credit -> spine_valid_q (3)    credit return

The row repeaters (spine.tcl) split each of the 1,404 spine fields into one
net a row at its pins' height. Placement and repair had given every
partition pin its own chain from the port stage; with the split the top
holds 13,700 fewer cells. The flow keeps them, since they give the top's
wiring the shape that the floorplan was planned for, although place 20 read
16 ps better on global routes.
