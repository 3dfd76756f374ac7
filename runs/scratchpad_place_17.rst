Top placement: pins, repair price and west strip width
======================================================

Three placements of the top RTL of aadad7f on the partition's routed views,
each judged at global route against place 14 (the committed flow). Figures
are at SS with 5% derates, ideal clocks and global-route parasitics. The
analysis lists come from the layout tool's failing-path report, one line a
register or port, grouped by start and end.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Placed WNS / TNS
     - Routed WNS / TNS
     - Strip mid-height cut
   * - place 14
     - committed flow
     - -245 ps / -31.3 ns
     - -220 ps / -24.6 ns
     - 2,834 nets on 3,982 tracks (71%)
   * - place 17
     - nine data ports packed into the middle 328 um of the west edge,
       scheduler port at the east edge's middle
     - -222 ps / -53.7 ns
     - -232 ps / -84.5 ns
     - 2,843 nets (71%)
   * - place 18
     - pins as committed, scheduler port at the east edge's middle, setup
       repair allowed 20% of area for 1% of the period
     - -166 ps / -14.9 ns
     - -279 ps / -67.3 ns
     - 3,101 nets (78%)
   * - place 19
     - place 18 with a west strip of 80 um (die 378 x 756 um)
     - -254 ps / -1.7 ns
     - -200 ps / -1.5 ns
     - 3,409 nets on 5,924 tracks (58%)

Packing the ports (place 17) shortened the request checks and the reset path
to the scheduler, but put the response merge of every port at mid-height,
away from the landing buffers: the merge's worst path went from -97 to
-228 ps. It was dropped.

The higher repair price (place 18) gave the placed design larger repeaters,
but on global routes the strip's mid-height cut rose to 78% of its vertical
tracks and the routes detoured. With the wider strip (place 19) the same
repair held its gains on global routes, and only 17 registers or ports fail:

::

  -206.6  dma_req_addr  -> port 8 new_good_q        request check
  -158.1  core_req_addr -> new_good_q (5 ports)     request check
   -97.1  held_data     -> u_part_*/req_data (3)    spine
   -47.3  held_bank     -> u_part_*/req_bank        spine
   -31.4  sched_free_slot -> offer_slot             slot offer

The reset path from rst_n to the scheduler outputs, which failed by 218 ps on
place 14, meets on places 18 and 19 with the scheduler port at mid-height.
The request checks are the RTL's, and are taken up by the port stages' own
copies of the slot table.
