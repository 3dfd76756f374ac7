Top route: port stage handshake registers and hold padding up the path
=====================================================================

Trial ``t18`` ran the top from synthesis to the routed ECO stage on the RTL
of 6d328d3 and the flow of 70b1ee0, at four threads, on the partition of
``bank_pair_signoff_8``. The RTL change is review row R-18: each port stage
registers the slot allocator's allocation and free of each edge itself,
instead of reading the allocator's four registers by the east edge.

Address checks
--------------

In ``tfresh`` (the same flow on the RTL before) port 8's check gates stood at
y = 350 um, between its pins at y = 75 um, its slot table copies and the
allocator's ``last_alloc_slot`` and ``last_free_slot`` at x = 303 um. With
the handshake registers in the port stage the core ports' checks came to
their copies and the failing total fell by a sixth.

.. list-table::
   :header-rows: 1

   * - Figure (our timing at SS, func)
     - ``tfresh``
     - ``t18``
   * - synthesized cells, registers
     - 35,234, 8,548
     - 35,433, 8,660
   * - placement, global route (ideal clock): worst, total
     - -70.5, -371 ps; -74.4, -578 ps (``scratchpad_signoff_5``)
     - -57.4, -91 ps; -37.3, -56 ps
   * - clock stage, before its hold repair
     - -201.0 ps
     - -162.8 ps
   * - routed after repair
     - -144.2 ps
     - -120.3 ps
   * - routed ECO stage: worst, ends, total
     - -149.7 ps, 367, -8.0 ns
     - -120.9 ps, 221, -6.8 ns
   * - ``dma_req_addr`` into port 8's ``new_good_q``
     - -143.5 ps
     - -107.0 ps
   * - ``core_req_addr`` into ``new_good_q``, worst
     - -101.1 ps
     - -47.4 ps
   * - ``sched_free_slot`` into a port stage's ``last_free_slot`` (new)
     -
     - -6.7 ps before the new ECO, met after it

Port 8 still misses: its 64 copy flops and 14 handshake flops were placed at
y = 238 to 344 um, 240 um north of its pins, where the table's nets from the
allocator pull them, and the check's gates stand with the copies, since the
select takes six address bits to 64 copy bits. Holding port 8's copies at its
pins (``tp8``) moved the allocator away from its own pins when the handshake
registers were still in it. Trial ``t19`` then held each port's 78 copy and
handshake flops in a region of 24 x 40 um beside the middle of its address
pins, and the allocator's 72 cells in a region by the scheduler port, from
``t18``'s scan database. The clock stage read -215.1 ps before its hold
repair (``t18``: -162.8 ps), hold -111.7 ps, with the top's registers'
mean arrival at 880.8 ps (826.2 ps): the tree had to reach nine more groups
of flops at the west edge. The trial was stopped there.

Hold at the ECO stage
---------------------

The shorter checks left two hold misses after the ECO stage as it was:
``core_req_addr[65]`` into port 5's ``spine_valid_q[6]`` (-3.1 ps in func at
FF, -1.2 ps in shift) and ``core_req_op[22]`` into its ``held_error``
(-0.3 ps), which the ECO did not pad (the first is not a ``held_*``
register) or took back (the second has 36.2 ps of setup, less than one
delay cell and the 20 ps margin). The ECO now pads every port stage
register, and an end that its own pin cannot pad gets its cells up its
shortest path, at the last pin whose every path keeps the margin (there the
op bit's branch before the slot check).

.. list-table::
   :header-rows: 1

   * - ECO on the routed ``t18``
     - func SS setup
     - func FF hold
     - shift FF hold
     - Note
   * - before (flow of 70b1ee0)
     - -121.5 ps
     - -3.1 ps
     - -1.2 ps
     - 1,298 ends padded
   * - every port stage register, one point per end
     - -120.3 ps
     - +5.3 ps
     - +5.3 ps
     - ``held_error`` of port 5 reached only +0.3 ps before routing: after
       its first cell the shortest path moved to another input
   * - as above, each cell stepped through the four sizes
     - -120.3 ps
     - +1.6 ps
     - +3.5 ps
     - one touched end missed setup on extracted wires; not kept
   * - every port stage register, the shortest path found again for each
       cell (landed, 9f07d33)
     - -120.9 ps
     - +5.2 ps
     - +5.2 ps
     - port 5's ``held_error`` +12.5 ps with six cells; no touched end
       misses setup; the worst hold ends are now scan inputs

What is left
------------

The response merge is now the worst class and most of the total: 28 ends from
``priority_mask`` and 121 from ``port_pending`` into ``rsp_data``, 35 into
``rsp_tag``, -120.9 ps at worst and -6.0 ns together. The worst path
(``gen_merge[6]``) runs 1,067 ps from its launch at y = 291 um north to the
north row's landing buffers at y = 476 um, west to x = 14 um and back, and
south to its response register at y = 282 um. The specification budgets the
merge stage at 470 ps with 200 ps of wire in the strip; the landing buffers
of one port's 16 banks spread over 550 um of the strip, so the wire alone is
near 400 ps there and back. The grant nets add to it: the grant of one
landing buffer reaches its 71 select gates, which stand within 64 x 48 um,
through a chain of eight or nine buffers that the setup repair built along
the net's Steiner tree, where two levels would do. The spine into the far
partitions (``held_data`` into ``u_part_*/req_data``, -105.1 ps on 11 ends)
is unchanged. None of these was tried here.

Trials ``t20`` and ``t21``: buffer chains over a small area
-----------------------------------------------------------

Both ran the clock stage, route and ECO from ``t18``'s global route, with
one step more in the clock stage after its setup repair: on a fresh global
route, buffers on failing paths are taken out, and ``repair_design`` and
``repair_timing -setup`` run again before the hold repair.

- ``t20`` takes out every run of four or more buffers in a row on a failing
  path whose cells stand within 100 x 100 um (518 buffers).
- ``t21`` takes out every buffer tree four or more deep on a failing path
  whose driver and sinks all stand within 100 x 100 um (898 buffers in 88
  trees).

.. list-table::
   :header-rows: 1

   * - Figure (our timing at SS, func)
     - ``t18``
     - ``t20``
     - ``t21``
   * - clock stage, before its hold repair: setup, hold
     - -162.8 ps, -67.1 ps
     - -166.7 ps, -17.9 ps
     - -245.7 ps, -13.3 ps (stopped)
   * - routed after repair
     - -120.3 ps
     - -110.8 ps
     -
   * - routed ECO stage: worst, ends, total
     - -120.9 ps, 221, -6.8 ns
     - -112.7 ps, 166, -4.1 ns
     -
   * - ``priority_mask`` into ``rsp_data``
     - -120.9 ps (28 ends)
     - -49.0 ps (16)
     -
   * - ``port_pending`` into ``rsp_data``
     - -80.5 ps (121 ends)
     - -61.1 ps (103)
     -
   * - ``held_data`` into ``u_part_*/req_data``
     - -105.1 ps (11 ends)
     - met
     -
   * - ``dma_req_addr`` into port 8's ``new_good_q``
     - -107.0 ps
     - -112.7 ps
     -
   * - ``sched_free_slot`` into ``offer_slot``
     - -30.0 ps
     - -85.8 ps
     -
   * - ECO hold cells; func and shift FF hold
     - 1,320; +5.2 ps
     - 697; +5.9 ps
     -

Taking out whole trees lost 83 ps at the clock stage, and ``t21`` was
stopped there. ``t20`` took the merge's worst class from -120.9 to -49.0 ps
and the failing total down by two fifths, but the scheduler input into the
offer search, 13 gates behind a 500 ps input delay and now also loading the
nine port stages' handshake registers, came out 56 ps worse on its new
buffering, and port 8's check stayed where it was. ``t20``'s step is in the
clock stage from the commit after the top's sixth sign-off, which ran
without it; the landed script gave the same clock stage database, byte for
byte, as the trial's. Neither trial went through sign-off.
