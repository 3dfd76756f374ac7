Top ECO: repeater chains, select trees and setup repair on extracted wires
==========================================================================

The layout of the ring node mend (both levels laid out at 49e7fe2, the
top's ECO stage of 506f922, ``m2`` in ``runs/scratchpad_route_10.rst``)
misses setup at SS in func by -114.54 ps in ``scratchpad_signoff_9``. That
record read the misses by class and place. This one reads where each failing
path's time goes, finds most of it in the repeaters that repair put on the
wires, and mends them in the ECO stage on the routed layout. Every figure
is our timing at SS in func on extracted parasitics, at four threads,
unless the row names sign-off.

Where the time goes
-------------------

The layout tool's failing path report splits each end's worst path into
logic, buffers and wire, and gives what the best repeated wire of the same
length would take. On the ECO's result of ``m2`` (478 ends, -12.7 ns):

.. list-table::
   :header-rows: 1

   * - Class (ends)
     - Worst
     - Logic
     - Buffers (count)
     - Wire
     - Best wire
     - Start to end, routed length
   * - credit returns into the port stages (2)
     - -111.7 ps
     - 0 ps
     - 743 ps (23)
     - 42 ps
     - 182 ps
     - 519 um, 537 um
   * - merge response data from landing ``port_pending`` (240)
     - -104.3 ps
     - 412 ps
     - 419 ps (13)
     - 216 ps
     - 79 ps
     - 229 um, 550 um
   * - landing ``entry_first`` (98)
     - -90.7 ps
     - 462 ps
     - 415 ps (16)
     - 150 ps
     - 75 ps
     - 217 um, 504 um
   * - spine fields into the partitions (13)
     - -80.7 ps
     - 8 ps
     - 620 ps (27)
     - 122 ps
     - 222 ps
     - 629 um, 849 um
   * - port 8's address check (1)
     - -76.9 ps
     - 278 ps
     - 118 ps (4)
     - 84 ps
     - 98 ps
     - 280 um, 296 um

The worst credit return leaves ``u_part_1`` at the north end of its west
edge and runs 537 um to port 7's register through 23 buffers, 15 of them
BUFx2 or BUFx3, 13 to 40 um apart, each adding 22 to 44 ps. Most are
``load_slew`` and ``rebuffer`` cells of repair. The merge's worst path
crosses the strip to the other row's select logic and back, and on the way
one select net reaches its last AND gate through seven buffers in series
(210 ps) for loads that stand within 60 um of each other, a tree that
repair built along its Steiner tree as a chain.

Trials on the routed layout
---------------------------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Worst, ends, total
   * - ``e1``
     - the layout tool's repair on extracted wires on ``m2``'s ECO result,
       as the route stage runs it
     - -111.9 ps, 346, -; its rounds were taken back (8,350 cells of the
       first did not route)
   * - ``e2``
     - ``e1`` with any gain taken (``-all_gains``)
     - -80.6 ps; -69.9 ps after two rounds, then a round that took on
       2,807 pins over the tool's slew and load limits went to -124.9 ps
   * - ``e3``
     - ``m2``'s ECO result with every run of buffers on a failing path
       thinned to one BUFx12f every 80 um, nets of several loads included
     - -180.8 ps, 156, -6.6 ns: the merge's select trees lost their
       buffers (402 ps of wire)
   * - ``e4``
     - ``e3`` on buffers between two nets of one load only
     - -82.0 ps, 203, -3.7 ns: credit returns, spine and landing
       classes gone from the list
   * - ``e5``
     - ``e4`` at 110 um
     - -88.9 ps, 154, -3.3 ns
   * - ``e6``
     - ``e4``'s result with each select tree of four or more buffers in
       series on a failing path built again as clusters of 12 loads
     - -177.9 ps: the select's own gate (an OR3x1) drove the new top level
       directly, 268 ps
   * - ``e7``
     - ``e6`` with a buffer beside the gate, clusters of 8 and at most 4 at
       the top
     - -77.1 ps, 109, -2.2 ns
   * - ``e8``
     - the ECO stage with ``e4``'s thinning first, on ``m2``'s routed
       layout
     - -77.4 ps, 200, -3.8 ns; hold +6.9 ps at FF
   * - ``e9``
     - ``e8`` with the tool's sizing alone
     - -60.1 ps, -3.4 ns (35 cells sized)
   * - ``e10``
     - ``e8`` with the tool's repair on extracted wires for any gain,
       without its slew and load repair
     - -48.9 ps after three rounds
   * - ``e11``
     - the ECO stage of 3a7de68: ``e4``'s thinning, then ``e10``'s repair,
       then hold padding and slew splits as before
     - -56.3 ps, 183, -3.2 ns; hold +6.9 ps at FF, +25.6 ps at SS; no
       router violation
   * - ``e12``
     - ``e11``'s result with ``e7``'s select trees
     - -56.3 ps, 90, -1.6 ns: merge -53.3 to -46.8 ps
   * - ``e13``
     - the ECO stage with ``e7``'s select trees between the thinning and
       the repair, on ``m2``'s routed layout
     - -77.7 ps at the repair's end (port 8's address check), where ``e11``
       read -61.4 ps; stopped there
   * - ``e14``
     - ``e11`` with the slot allocator's seven offer flops clocked one BUFx4
       later each, before the repair (4f357fe)
     - -56.2 ps, 186, -3.0 ns: the offer class -54.4 to -25.2 ps; hold
       +6.9 ps at FF

``e8`` to ``e13`` start from the routed layout of ``m2`` (-192.2 ps before
the ECO). ``e9`` and ``e10`` run on ``e8``'s result; ``e12`` on ``e11``'s.

What was kept
-------------

The ECO stage of 3a7de68 is ``e11``: the thinning of ``e4`` at the start
of the stage, with its own incremental route and extraction, then the
layout tool's repair on extracted wires for any gain without its slew and
load repair (a hook, ``hook_eco_setup_repair``), then the hold padding,
spine row splits and port buffers of 506f922. The stacked buffer step of
f535716 stays in the stage and now finds nothing to take. The select trees
of ``e7`` are not in the flow: after the repair they halved the failing
total but left the worst end where it was (``e12``), and before it they cost
the repair its gain (``e13``). The ECO stage of 4f357fe is ``e14``, which
adds the offer flops' clock buffers between the thinning and the repair.

The top's flow from the floorplan at 3a7de68, in a fresh clone, gave the
routed layout of ``m2`` byte for byte, and the ECO stage gave ``e11``'s
result byte for byte; the ECO ran again after its make rule took the
hooks file in, with the same result.

Placement and clock trial (not kept)
------------------------------------

Trial ``B3`` placed each port's check, error, ready and send flops in a
block at the middle of its address pins (as trial ``t27`` of
``runs/scratchpad_route_7.rst`` did for port 8), and clocked the slot
allocator's offer flops up to the port registers' mean arrival, with the
ECO of ``e11`` and ``e7``'s select trees after its repair. The clock stage read -205.5 ps before hold repair and global
route -209.7 ps (``m2``: -266.2 and -272.3 ps), the routed stage -160.7 ps
(``m2``: -192.2 ps), but the ECO read -84.9 ps after the thinning and
-72.2 ps after the repair (``e11``: -77.3 and -61.4 ps). It was stopped in
the ECO's select trees, since ``e11`` already read better.

The last misses of ``e11`` by our timing are port 8's address check
(-55.8 ps), the allocator's offer from ``sched_free_slot`` (-54.4 ps), the
merge's response data (105 ends, worst -53.3 ps), port 7's error check
(-52.5 ps) and the merge's tags (-50.8 ps). Sign-off read ``e11`` at
-46.88 ps on 93 ends (``scratchpad_signoff_10``), and flat timing at
-65.1 ps on the offer path, whose input budget it counts from the mean over
every register. ``e14`` clocks the offer flops later for that path: the
seven flops were 26 ps ahead of the port registers' mean, and each took one
buffer (737 to 741 ps against the mean of 719.5 ps by our timing). Its
misses by our timing are the merge's response data (-54.6 ps), port 8's
address check (-50.6 ps), the merge's tags (-50.0 ps) and port 7's error
check (-47.3 ps). Sign-off read ``e14`` at -44.37 ps on 99 ends
(``scratchpad_signoff_11``, SIGNOFF OPEN on that check alone), and flat
timing at -57.9 ps on setup at SS, port 8's address check.
