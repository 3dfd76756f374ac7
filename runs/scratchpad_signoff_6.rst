scratchpad sign-off 6
=====================

The top's sixth whole sign-off is its part of ``make signoff`` on commit
9b1d4ad: a fresh clone in the build folder, both levels rebuilt from
synthesis to GDS and views, the partition signed off first
(``bank_pair_signoff_9``, SIGNOFF PASS), then one whole ``signoff run`` of
the top with four jobs and ``--record``. Against the fifth sign-off
(c6d95db) it has the port stages' own handshake registers (RTL 6d328d3,
review row R-18), the clock stage's hold repair on fresh global routes
(70b1ee0), the ECO's hold padding at every port stage register and up the
path (9f07d33), and the partition's supply straps in pieces in its abstract
(acabb69); the pending list had lost its IR and IR sum rows. The rebuilt
layout gave the flow figures of trial ``t18`` with the new ECO (routed func
SS setup -120.9 ps, func FF and shift FF hold +5.2 ps), and the top's grid
made the same 5,104 stacks on partition straps as on whole straps.

::

   PASS  electrical   13 of 13 items passed, 1871 s
   OPEN  slack        41 of 42 items passed, 1872 s
           fail setup/func/SS: -0.11555 ns (at least 0), gen_port[8].u_port_stage.held_data[114]$_DFF_P_/QN to u_part_0/req_data[1138]; 174 of 29112 endpoints miss, by 4.85 ns in all
   PASS  power        4 of 4 items passed, 2307 s
   PASS  ir           2 of 2 items passed, 3411 s
   PASS  clocks       13 of 13 items passed, 3735 s
   PASS  routing      6 of 6 items passed, 4686 s
   PASS  mutants      2 of 2 items passed, 5193 s
   PASS  drc          3 of 3 items passed, 7633 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN scratchpad (not signed off): 27 passed; open: slack; not applicable: lock, frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off 5 (c6d95db)
     - Sign-off 6 (9b1d4ad)
   * - setup at SS, func
     - -117.25 ps, 349 of 28,888 ends, -13.82 ns
     - -115.55 ps, 174 of 29,112 ends, -4.85 ns
   * - worst end at SS
     - port 8's address check
     - port 8's ``held_data[114]`` into ``u_part_0/req_data[1138]``
   * - output setup at SS
     - -54.7 ps (``dma_rsp_error``)
     - +26.5 ps (``core_req_ready[7]``)
   * - setup at TT / FF, func
     - +53.0 / +144.4 ps
     - +56.7 / +144.0 ps
   * - hold, worst
     - +1.1 ps (func FF)
     - +4.2 ps (func FF and shift FF, a landing buffer's scan input)
   * - IR drop, VDD / VSS
     - 3.69% / 3.57% (25.8 mV at ``u_part_1``)
     - 1.201% / 1.163% (8.41 mV at ``spine_row_707708``, 8.14 mV at
       ``clkbuf_0__10359_``, both in the west strip)
   * - port register skew, clock latency / skew
     - 39.8 ps, 656.0 / 66.0 ps
     - 53.7 ps (limit 55.55 ps), 677.3 / 97.9 ps
   * - power
     - 382.5 mW
     - 381.3 mW
   * - mutants
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - synthesized / placed cells
     - 35,226 / 104,451
     - 35,425 / 102,449

The only open check is slack at SS in func, on its pending row. Our timing
of the same layout and parasitics (``6_final``) reads the worst end at
-123.0 ps in the response merge, with port 8's address check at -107.1 ps
and the spine into the partitions at -105.2 ps next (``runs/scratchpad_route_6.rst``);
sign-off's own worst end is in the spine class. The port register skew
passes with 1.8 ps in hand, against 15.8 ps in sign-off 5: the slot
allocator's ``slot_table[1]``, a register on the scheduler port's paths, is
clocked at 623.5 ps against the port registers' mean of 677.3 ps at SS.

The run took 2 hours 7 minutes, DRC most of it (7,633 s). The project's
checks of the same run: scan shift (4 and 40 chains), reset from unknown,
channels (widest 11.988 um), clock-path slew, the Vt report and the IR sum
(1.431% on VDD, 1.425% on VSS against 3%) pass; flat timing fails on slack
(SS setup -105.5 ps, hold +17.5 ps; FF setup +173.4 ps, hold -14.3 ps from
its port reference, every loaded net annotated).
