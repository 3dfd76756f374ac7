Top trials after the third sign-off
===================================

These trials ran beside the main build at four threads a stage (six for
``t1``'s clock and route), each from a stage of another build. Slacks are the
flow's own figures at SS unless a line says otherwise. ``so3`` is the layout
of ``scratchpad_signoff_3`` (commit 0386661).

.. list-table::
   :header-rows: 1

   * - Trial
     - Start and change
     - Placed
     - Global route
     - Clock stage
     - Routed
   * - so3
     - reference
     - -15.5 ps
     - -9.0 ps
     - -122.4 ps
     - -92.8 ps, hold +3.1 ps
   * - c1
     - so3's global route; skew cap from the port registers' mean
     - -
     - -
     - -122.4 ps, the same tree (both means 953 to 954 ps)
     - stopped
   * - c2
     - so3's global route; c1 with LVT clock buffers
     - -
     - -
     - -147.9 ps, latency 788 ps, no partition delay buffers
     - -74.5 ps (TNS -6,828), hold +4.7 ps
   * - t1
     - registered credit returns, synthesized again; c2's clock settings;
       skew cap 15 ps
     - -161.6 ps
     - -134.1 ps
     - -247.1 ps
     - -205.5 ps (TNS -4,340), hold +3.3 ps
   * - p1
     - t1's scan netlist; reset pins hung on the port net again, dead
       buffers removed, a branch of their own for the far synchronizers
     - ``rst_n`` to ``sched_free_ready`` -160.0 ps
     - stopped
     -
     -
   * - p2
     - p1 with one repeater on the far branch where the channels cross
     - -162.3 ps, every ``rst_n`` output bound +90 ps or more
     -
     -
     -
   * - p3
     - p2 with the request valid gates beside their check flops
     - -70.5 ps (TNS -371)
     - -74.4 ps (TNS -578)
     -
     -
   * - e1
     - so3's routed layout; the ECO stage with the far-pair repeaters
     -
     -
     -
     - -92.8 ps, hold +6.4 ps in func and shift at SS and FF
       (165 ends padded), 232 row nets split, 0 router violations

Credit returns
--------------

With the register in the port stage the credit class left the list of
failing ends. ``t1`` still came out far worse than ``so3``, and its classes
show why: the placement of the new netlist moved.

.. code-block:: text

   CLASS    1 tns    -203.9 wns  -203.9  dma_req_addr[*] -> gen_port[*].u_port_stage.new_good_q/D
   CLASS    8 tns    -940.6 wns  -176.5  core_req_addr[*] -> gen_port[*].u_port_stage.new_good_q/D
   CLASS    6 tns    -707.3 wns  -138.3  sched_free_slot[*] -> u_slot_allocator.offer_slot[*]/D
   CLASS    5 tns    -273.9 wns  -117.0  gen_bank[*].u_landing_buffer.port_pending[*]/QN -> gen_merge[*].u_port_merge.rsp_tag[*]/D
   CLASS    1 tns     -83.4 wns   -83.4  rst_n -> sched_alloc_valid

Synthesis of the changed RTL gave 35,234 cells (35,391 before) and mapped
the unchanged scheduler input path 67 ps slower. The worst placed path ran
from port 1's check flop to ``u_part_7``'s request valid: placement had put
the masking gate 130 um up the strip, and the wire went 680 um through 20
repeaters. Placing the 72 valid gates beside their check flops (p3) took the
placed worst slack from -161.6 to -70.5 ps. Port 8's address checks are now
the worst placed paths: its stage lies 200 um north of its pins.

Port register skew
------------------

``t1`` capped the delayed check flops 15 ps after the port registers' mean on
global routes, and the routed layout put ``gen_port[1]`` ``held_error`` 55.5 ps
after it, on the limit (the registers on port paths spread from -53.9 to
+55.5 ps). The cap is now the mean itself.

Reset outputs
-------------

Timing-driven placement had put five buffers between ``rst_n`` and the west
synchronizer, shared with the branch to the scheduler's synchronizer. The
first split (p1) left the far branch to repair, which made it a chain of 22
small buffers along the row channel (580 ps). With one BUFx12f repeater
where the column channel meets the row channel, and both branches kept from
repair (p2), every asynchronous ``rst_n`` output bound met by 90 ps or more
at placement.

Row net slew
------------

On ``so3``'s routed layout the ECO stage split the 232 row nets whose routed
slew passed 260 ps, with a second BUFx12f in the channel west of their two
far partitions. The worst row net then read 260 ps (374 ps before) and the
new nets 56 ps, routed with no violation, and setup and hold stayed as they
were. Sign-off reads these nets about 12% slower than the flow's extraction,
so the flag sits below the 320 ps limit.

Hold repair of the port inputs
------------------------------

The layout of the ``make signoff`` of commit b264755 came out at -118.2 ps
routed. Its worst input class (``core_req_data`` to ``held_data``, 124 ends,
-96.4 ps) was a plain input into a register: the clock stage's hold repair
had put five delay cells (510 ps at SS) on it, and a timing session of that
layout at FF alone read the end's hold at +160.4 ps. The clock stage times
SS and FF in one session, and there the inputs' hold read up to 155 ps short.

Trial ``t3`` took the inputs out of the flow's hold repair (a hold false path
from the inputs in the clock and route sessions only) and left them to the
ECO stage, with the ECO's ends widened to the port stages, slot allocator,
ring node, merges and landing buffers. The clock stage put in 2,903 hold
cells instead of 6,861, and the input class into ``held_data`` left the
failing list, but the trial did not gain:

.. list-table::
   :header-rows: 1

   * - Figure (ECO stage, routed)
     - ``make signoff`` b264755
     - t3
   * - func SS setup
     - -123.0 ps
     - -135.1 ps
   * - func FF hold
     - +6.2 ps
     - -12.9 ps
   * - shift FF hold
     - +4.4 ps
     - -15.5 ps
   * - ECO delay cells
     - 508 on 508 ends
     - 2,053 on 1,428 ends, 4 ends left without setup room

The four ends left unpadded are port stage check flops (``new_good_q``,
``held_error``) and ``offer_slot`` whose input paths miss setup at SS and hold
at FF at once: the address check logic spans the whole window between the
inputs' 0 ps and 445 ps budgets. The change was not kept.

Not checked
-----------

No trial here ran sign-off. ``t1`` was not taken further, and p3 stopped at
global route. The whole chain (p3's placement, LVT tree, ECO) first runs
together in the ``make signoff`` of commit 2f21300.

Later check: one session or two
-------------------------------

The text above put the input padding down to the clock stage timing SS and
FF in one session. A later test on the clock stage database of the same
``make signoff`` (b264755), with placement estimates, does not bear that
out. The reference pin of the port budgets read the same FF arrival with
both corners loaded (400.5 ps early, 454.6 ps late) as with FF alone (399.0
and 456.0 ps), and the hold of ``core_req_data[397]`` into
``gen_port[3].u_port_stage.held_data[13]`` read +170.0 and +154.6 ps (with
the delay cells in place). Before the clock stage's hold repair, on global
route estimates, the same class read as much as 234.8 ps short
(``held_data[26]``), where the routed layout at FF needs about 50 ps of
delay. On the saved clock stage database, with global-route estimates at
FF alone, the same end reads +153.7 ps with its 216 ps of delay cells, so
it needed about 62 ps there too: the reference pin and the capture flop
arrive together (450.2 and 449.6 ps early, 510.4 and 511.5 ps late). The
235 ps short was read inside the clock stage. A trial (``tsdc``) read the
SDC again just before the stage's hold repair, so that the port budgets'
reference pin was chosen on the tree as it then stood
(``gen_bank[14].u_landing_buffer.gen_entry[1].data_q[46]``): the repair
still read -237.6 ps at ``held_data[26]`` and put in 6,129 delay cells
(b264755: -234.8 ps, 6,867), so a stale reference is not the cause. On the
saved database, with both corners loaded and fresh global routes, the same
repair finds three ends short by 0.1 ps at most. The phantom miss therefore
comes from the timer's state at that point of the stage, where the nets
that setup repair has just changed are still inside an incremental global
route; that was not traced further. The trial was stopped after its clock
stage.

Trial ``tfresh`` then routed the whole design globally again just before
the clock stage's hold repair, from the same global-route database as
b264755. Before the repair, setup read -201.0 ps and hold -76.3 ps
(``gen_port[5].u_port_stage.held_data[75]``) instead of -234.8 ps, and the
repair put in 6,009 delay cells instead of 6,867. The rest of the flow was
unchanged (route, ECO):

.. list-table::
   :header-rows: 1

   * - Figure
     - b264755 (``make signoff``)
     - ``tfresh``
   * - global route setup, hold (route stage)
     - -247.7 ps, -0.1 ps
     - -188.9 ps, +7.2 ps
   * - routed after repair, setup and hold
     - -118.3 ps, +5.3 ps
     - -144.2 ps, -3.7 ps
   * - ECO stage, routed: func SS setup, func FF hold, shift FF hold
     - -123.0 ps, +6.2 ps, +4.4 ps
     - -149.7 ps, +6.4 ps, +4.6 ps
   * - failing ends at SS, their total (our timing of the ECO stage's
       database and parasitics, ``6_eco``)
     - 453 ends, -15.4 ns
     - 367 ends, -8.0 ns
   * - ``core_req_data`` into ``held_data``
     - 124 ends, worst -96.4 ps
     - no failing end
   * - ``dma_req_addr[8]`` into port 8's ``new_good_q``
     - -111.0 ps
     - -143.5 ps

The input class that the padding made left the failing list and the total
miss halved, but the single worst end, port 8's address check, came out
32.5 ps worse on its new placement, so the worst slack is worse. The change
is kept in the clock stage for what it removes; it
has not been through sign-off.


Trial ``tp8``: the slot table copies beside their pins
------------------------------------------------------

On ``tfresh``'s layout the worst end, port 8's address check, runs from
``dma_req_addr[8]`` at y = 75 um north through five buffers to its check
gates at y = 350 um, and back south to ``new_good_q`` at y = 279 um. Those
gates read the port's 64 slot table copy flops (``slot_copy``), which the
placer had put at y = 384 to 411 um, next to the other ports' copies, and
the slot allocator's bypass registers (``last_alloc_slot``,
``last_free_slot``) at x = 303 um. Trial ``tp8`` held each port's copy flops
in a region of 24 x 40 um beside the middle of its address pins (x = 13 to
37 um), from the same scan database, with the rest of the flow as in
``tfresh``. The placement took it (64 cells a region), but the clock stage
read -224.9 ps (``tfresh``: -201.0 ps) with the top's registers' mean
arrival at 900.2 ps (813.3 ps), and routed setup came out at -204.7 ps:
the slot allocator, which feeds all nine regions, moved away from its
scheduler pins (``sched_free_slot`` to ``offer_slot``, -204.7 ps), and port
8's address check still read -186.1 ps. The trial was stopped before its
ECO stage and nothing of it was kept.
