Top route: decoded slot selects and slot table copies at the pins
=================================================================

The routed trial ``t20`` of the flow after ``scratchpad_signoff_6`` (commit
1d049a9) missed setup at SS in func by 112.7 ps on 166 ends. Its worst
classes were three input paths: port 8's slot check (``dma_req_addr`` into
``new_good_q``, -112.7 ps), the core ports' (-85.8 ps) and the slot
allocator's next offer (``sched_free_slot`` into ``offer_slot``, -85.8 ps).
The same flow from a clean clone of 9bd44d0 read -107.4 ps at its routed ECO
stage (the top flow of a ``make signoff`` that was stopped at the partition's
sign-off). Every trial below ran at four threads on the partition views of
``bank_pair_signoff_9``, and every figure is our timing of the routed ECO
database at SS in func with its extracted parasitics, unless the row names
the clock stage, where the flow's own line before its hold repair is given.

Diagnosis
---------

Each of the three paths was a select that synthesis had built as a chain
with the late input at its head. The synthesis estimate credits a port's
input with the depth of the clock tree it expects (171 ps at the top), while
the port delays count from the port registers' mean clock arrival, so it saw
these paths with about 200 ps to spare and mapped them for area:

::

  sched_free_slot[0] -> u_slot_allocator.offer_slot[2] (t20)
     1245.5  port, then 5 buffers to the allocator         128.5 ps
     1374.0  AND3 AO32 AO331 AO21 OA211 OA21 AO21 NOR2
             AO21 AO32 AO21 (11 gates)                      353.3 ps
     1727.3  offer_slot[2]/D, slack -85.8 ps

The R-19 RTL (74363f9) corrects each port stage's copy in every bit from its
own flops ahead of the select, and decodes the address and the freed slot
number so that each select is two AND-OR levels on kept nets. At the clock
stage the worst path moved from -166.7 ps to -87.0 ps.

Routed, the core ports' checks still missed by up to 62.8 ps. Their copies
and check gates stood at mid-height, where the slot table's nets from the
allocator hold them: port 5's pins and check flop at y = 323 and 326 um, its
copies and check gates at y = 430 um. Placement now locks each port's 64
copies in a block at the middle of its address pins for the incremental
placement (cc03eb3, trial ``t23``), and the gates follow them.

Port 8 keeps its check flop at mid-height (y = 331 um) for the spine, 255 um
from its pins, so the wire moves from the front of its check to the back.
Its budget also pays the clock's derate twice. On ``t23``'s clock stage the
input delay counts from the reference register's late arrival (837.5 ps)
and the capture flop's early arrival is 722.1 ps, so 115 ps of the cycle is
gone before the wire. About 80 ps of that is the 5% derate on both 800 ps
clock paths, which the reconvergence credit (0.0 ps on this path) does not
remove. Every input and output path of the top pays it, so a shorter clock
tree at the top would give each of them back about 5% of the removed
latency.

Results
-------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Clock stage
     - Routed ECO: worst, ends, total
   * - ``t20``
     - flow of 1d049a9, RTL of 9b1d4ad
     - -166.7 ps
     - -112.7 ps, 166, -4.1 ns
   * - ``t22``
     - R-19 RTL (74363f9)
     - -87.0 ps
     - -70.6 ps, 18, -0.62 ns
   * - ``t22b``
     - ``t22``, and each row of the merge selects its own winner, with the
       row chosen at the register
     - -323.9 ps, stopped
     -
   * - ``t22c``
     - ``t22``, and synthesis's estimate with no clock tree depth at the
       ports
     - -167.9 ps, stopped
     -
   * - ``t23``
     - ``t22``, with the copies locked at the middle of each port's address
       pins (cc03eb3)
     - -113.5 ps
     - -60.8 ps, 34, -0.88 ns
   * - ``t24``
     - ``t22``, and the allocator's two selects as kept trees of two terms
       and then four
     - -162.5 ps
     - -59.5 ps, 213, -3.7 ns
   * - ``t27``
     - ``t23``, with port 8's ``new_good_q``, ``held_error`` and ``ready_q``
       locked at the middle of its address pins
     - -102.6 ps
     - -61.3 ps, 350, -8.9 ns
   * - ``t28``
     - ``t23`` with the RTL of ``t24`` (0b393db)
     - -309.4 ps
     - -230.6 ps, 168, -2.7 ns
   * - ``t28e``
     - ``t28``'s routed database through the ECO stage of f535716, which
       takes stacked buffers off failing paths
     -
     - -35.2 ps, 160, -2.3 ns

.. list-table:: Classes on the routed ECO database
   :header-rows: 1

   * - Class (worst)
     - ``t20``
     - ``t22``
     - ``t23``
   * - ``dma_req_addr`` into port 8's ``new_good_q``
     - -112.7
     - -49.3
     - -60.8
   * - ``core_req_addr`` into ``new_good_q``
     - -85.8
     - -62.8
     - -6.7
   * - ``sched_free_slot`` into ``offer_slot``
     - -85.8
     - -70.6
     - -30.7
   * - landing buffers into ``rsp_tag`` and ``rsp_data``
     - -76.1
     - -25.1
     - -33.9
   * - ``slot_table`` into a far port's ``slot_copy``
     - met
     - met
     - -47.2
   * - ``req_credit`` into ``credit_return_q``
     - met
     - met
     - -47.0
   * - ``last_free_slot`` into ``new_good_q``
     - met
     - met
     - -36.9

In ``t23`` the copies' new place brings two reg-to-reg classes up: the
allocator's ``slot_table`` nets now run to each port's pins (up to 650 um),
and port 8's handshake flops, still at mid-height, reach its corrected copy
at the pins and its check flop back at mid-height. The credit return is a
class that earlier layouts met at this RTL. Which classes miss moves by up to
70 ps between layouts that differ by one small change, as ``t22b`` and
``t22c`` show for classes that they did not touch: ``t22c`` read -167.9 ps
on the spine (``held_data`` into ``req_data``, -65.4 ps in ``t22``), so its
synthesis setting is not judged by this run alone.

The copies at the pins (``t23``) became the flow of cc03eb3, whose ``make
signoff`` repeated ``t23`` to the picosecond at the routed ECO stage
(-60.8 ps). ``t24`` took the offer from -70.6 to -51.2 ps, as its shorter selects
should, while its merge and its handshake copies read 20 to 35 ps worse than
``t22``'s. ``t27`` took port 8's check off the list (its worst input path,
into ``ready_q``, read -35.7 ps), while the merge came up to -57.3 ps on 183
ends. Neither beats the spread between layouts by itself. The allocator's
select trees of ``t24`` were kept (0b393db, review row R-20), since they
only shorten a select and ``t28`` below, with them and the copies at the
pins, gave the best layout of the stop. ``t27``'s check flops were not kept.

Stacked buffers
---------------

``t28``'s functional classes all met or missed by 35.2 ps at most, but one
scan input missed by 230.6 ps in func: ``part_scan_in[15]``, whose budget
leaves 1,000 ps for 430 um from the east edge to ``u_part_3``, ran through
40 buffers that setup repair at global route had strung in stacks on one
spot (ten of them between y = 236.8 and 245.4 um at x = 90.7 um), each
adding 18 ps:

::

  part_scan_in[15] (376.4, 229.5) -> u_part_3/scan_in[3]
     849.6  port
     rebuffer64832 .. 64835   4 x BUFx6f at (375.1 .. 376.4, 229)
     rebuffer5084 .. 5088     4 x BUFx6f at (298.5 .. 305.4, 229)
     rebuffer66229 .. 66234   6 x BUFx6f at (155.1 .. 162.4, 233)
     rebuffer66235 .. 66244  10 x BUFx6f at (90.0 .. 90.7, 236 .. 247)
     rebuffer66245 .. 66250   6 x BUFx6f at (89.5 .. 90.7, 383)
    1700.2  u_part_3/scan_in[3], slack -230.6 ps

The clock stage's chain step takes out runs only where the whole run fits
in 100 um, which this one, across the die, does not. The ECO stage now cuts
each run of three or more buffers within 3 um of the one before to its
last, on failing paths only, until the miss and the 20 ps setup margin are
covered and only where the end's hold stays at the target in every scene
(f535716). On ``t28``'s routed database it took out 20 buffers, 345.5 ps on
the scan path and about 40 ps on each of a few merge paths of port 3, and
rerouted their nets with no router violation. Hold stayed at 20.0 ps (SS)
and 5.2 ps (FF).

.. list-table:: ``t28e``, classes on the routed ECO database
   :header-rows: 1

   * - Class
     - Worst (ps)
     - Ends
   * - ``held_data`` into the partitions' ``req_data``
     - -35.2
     - 12
   * - merge, ``priority_mask`` or ``port_pending`` into ``rsp_data``,
       ``rsp_tag`` and ``priority_mask``
     - -31.0
     - 114
   * - ``dma_req_addr`` into port 8's ``new_good_q``
     - -26.0
     - 1
   * - ``sched_free_slot`` into a port stage's ``last_free_slot``
     - -24.2
     - 2

``t28`` and ``t28e`` are the RTL and flow of f535716, which has not been
through sign-off. The ``make signoff`` of this stop ran on cc03eb3, the
layout of ``t23``.

Not run: the merge split of ``t22b`` and the synthesis setting of ``t22c``
to routing, since both were far behind at the clock stage.
