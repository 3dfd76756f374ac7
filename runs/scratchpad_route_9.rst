Top route: slew at the partitions' spine inputs
===============================================

The partial sign-off of the layout of 49e7fe2 (``runs/scratchpad_route_8.rst``)
failed slew on 151 partition input pins at SS, worst ``u_part_2/req_be[22]``
357.8 ps against 170.5 ps, all in the two columns nearest the west strip and
on the inputs of the ECO's own slew repeaters. Every figure below is our
timing of the routed ECO database at SS with its extracted parasitics, at
four threads, unless the row says otherwise.

Why the limits fell
-------------------

The partition's timing views give each input the slew that its layout can
take behind the pin. In the partition layout of ``t29`` (RTL of 004420c)
no input carried more than 5 fF behind its pin and every input's limit was
the cells' 320 ps. In the layout of 49e7fe2, 462 inputs carry more than
5 fF (173 more than 15 fF, up to 30 fF) and 274 have a limit under 300 ps,
down to 160 ps (``req_data[854]``, ``req_row[13]``), all spine inputs
(``req_data``, ``req_row``, ``req_be``, ``req_tag``, ``req_op``). Reading the
partition's stage databases pin by pin: the placement stage's port buffers
stand beside the pins (``req_be[22]``'s at 0.9 um), and the clock stage's
setup repair, which took out 1,124 buffers and put in 783, leaves the pin's
only load up to 87 um inside the partition (``req_be[22]``: one buffer 78 um
south and 12 um east of the pin). The partition meets its own budgets with
these wires, so its flow keeps them.

The ECO stage flagged a row net only when a load's routed slew passed a fixed
260 ps (0.81 of the cells' limit) and then gave a repeater to its two far
partitions alone, so the near columns' pins kept the whole net's slew.

What changed (506f922)
----------------------

Each load is flagged at 0.81 of the least limit that the views of the ECO's
corners give its pin. A flagged net gets a repeater for its far pair as
before, and where a near pin is flagged, the near pair gets one in the
channel west of the first column. In a split pair, a pin whose limit is
under 210 ps gets a repeater to itself in the channel west of its own
partition. The stage reports, on extracted wires, the partition pins over
their limit and over their flag. 4311035 moves the two settings into the
top's setup file with the other ECO settings, with the same values.

.. list-table:: ECO stage on the routed database of 49e7fe2's layout
   :header-rows: 1

   * - Trial
     - ECO
     - Nets split (near pair too)
     - Repeaters
     - Pins over limit / flag
     - Setup SS func
   * - ``m2``
     - 260 ps flag, far pair only
     - 1,067 (0)
     - 1,067
     - not read by the stage; sign-off 151 over at SS
     - -114.3 ps
   * - ``e1``
     - flag at 0.81 of each pin's limit, near pair split where flagged
     - 1,080 (741)
     - 1,821
     - 5 / 39, worst ``u_part_2/req_data[854]`` 181.5 ps against 160.0 ps
     - -111.3 ps
   * - ``e2`` (506f922)
     - ``e1`` with a repeater to itself for a pin limited under 210 ps
     - 1,080 (741)
     - 1,873, 104 for one pin
     - 0 / 14, worst ``u_part_0/req_data[82]`` at 0.848 of its limit
     - -111.7 ps

In ``e1`` the pins that stayed over their limit were the second pin of a
near pair whose shared repeater stood 71 um away, all limited at 160 to
173 ps. ``e2`` read no slew, load or fanout violation at SS in our timing
(``report_check_types``), 0 router violations and 0 antenna nets; hold is
unchanged (+25.6 ps SS, +6.8 ps FF). Both levels' stages up to routing are
those of 49e7fe2's layout, and the sign-off clone at 506f922 rebuilt only
the top's ECO stage and what follows it, to the same figures.

Input buffers kept in the partition (trial ``t31``, not kept)
--------------------------------------------------------------

To see whether the partition should keep its pins' wires short instead,
trial ``t31`` marked the placement stage's input port buffers (1,471)
``dont_touch`` right after ``buffer_ports``, so that no later repair could
take them out or resize them; nothing else changed from 4311035. An
earlier form of it, which gave each input whose nearest load stood more
than 5 um from its pin a new buffer after the clock stage's repair (631
inputs), left the partition at -52.9 ps at global route (worst
``req_valid[6]`` into a queue entry's clock gate) and stopped there.

.. list-table:: ``t31`` against the layout of 49e7fe2 (``m2``)
   :header-rows: 1

   * - Figure
     - ``m2``
     - ``t31``
   * - partition routed setup / hold (flow)
     - +32.9 / +11.1 ps
     - +28.2 / +11.8 ps
   * - inputs over 5 fF in the SS view
     - 462, up to 29.8 fF
     - 0, up to 2.7 fF
   * - inputs limited under 300 ps in the SS view
     - 274, down to 160.0 ps
     - 0, least 318.6 ps
   * - top clock stage, before hold repair
     - -266.2 ps
     - -278.6 ps
   * - top global route
     - -272.3 ps
     - -301.9 ps

Against ``m2``'s views, ``t31``'s spine inputs' setup moves by -144 to +166
ps from pin to pin with means within 15 ps, and the credit returns'
clock-to-output by -49 to +85 ps with means within 10 ps, so the boundary
that the top sees moved again without a gain. The top was stopped in
detailed routing (3,046 violations at its sixth iteration) to give the
cores to the top's sign-off. Keeping the buffers brings the partition's
pin limits back to the cells' and would let the top drop most of the slew
repeaters, but it does not mend the top's setup; it needs the partition's
whole sign-off again, so it was not taken in this round.
