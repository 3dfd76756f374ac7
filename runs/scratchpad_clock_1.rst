Top clock tree
==============

The clock stage builds the trees of ``clk`` and ``ring_clk`` on the global
route of place 10 (RTL d72aa77), with the eight partition clock pins as sinks
that carry the insertion delay of the routed partition's views, and times
SS and FF with propagated clocks. Figures rest on the partition's views and
on global-route parasitics, so they are estimates.

Tree
----

The tree builder's trunk runs from a BUFx16f beside the ``clk`` pin east
along the row channel to channel 2, splits there to channels 0 and 3, and
climbs each channel to the partitions' clock pin height (182.8 um and
506.8 um), where a tap buffer beside each pin drives it. Every partition is
seven buffers from the pin. The registers' tree has 979 buffers in all and 7
to 16 levels.

.. list-table::
   :header-rows: 1

   * - Sinks (SS, placement estimate)
     - Arrival (ps)
   * - partition clock pins
     - 416 to 429
   * - partition registers (pin plus 345.7)
     - 761 to 775
   * - top clock pins
     - 578 to 795, 773 on average

``ring_clk`` has a tree of 37 buffers behind the test clock mux, which
reaches ring node 0 and the eight partitions' ``ring_clk`` pins; in shift
mode the mux passes ``clk`` into the same tree.

Hold at FF
----------

The first run repaired hold on placement estimates only (63 and 30 buffers)
and read -106 ps at FF on the global routes:

::

   -98.0  u_sched_rst_sync.stage2 to sched_alloc_valid      FF
   -83.2  u_part_4 rsp_data[19] to gen_bank[8] entry 1 data  FF
          270.6 clock at u_part_4/clk, 224.7 clk to rsp_data
          622.2 clock at the landing flop

On placement estimates the tree is balanced at both corners: the partitions'
registers see the clock at 772 ps at SS and 448 ps at FF (pin plus the
views' 346 and 191 ps), against means of 775 and 459 ps at the top's clock
pins. On global routes the top's register tree comes later: the landing flop
of the path above is clocked at 622 ps at FF, while the trunk to the
partitions changes little (270.6 ps at ``u_part_4/clk`` against 261 ps on
estimates). The partitions' registers then run about 150 ps ahead at FF,
and every response and credit path into the landing buffers and port stages
needs padding. The stage now repairs setup and hold again on the global
routes. Hold then met (+6.9 ps), at the cost of about 15,300 hold buffers in
all, most of them on those paths. The tree had been planned with M6's
resistance (11.9 ohm/um), while its leaves in the strip run on M2 to M5 (19
to 46 ohm/um).

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflowing edges
     - Cells
   * - place 10, global route
     - -605
     - -791
     - ideal
     - 3
     - 104,765
   * - clock 1, repair on estimates
     - -709
     - -785
     - -106
     - 16
     - 103,875
   * - clock 2, repair on global routes
     - -623
     - -400
     - +6.9
     - 16
     - 111,342

The failing setup paths after the tree are the RTL groups of place 10 (the
request check from the input pins, -664 ps, and the landing pending bits into
the merges and port stages, -334 ps) and ``part_scan_in`` to the partitions'
``scan_in`` in func mode (-314 ps). That port has 444 ps outside and the
partition takes 450 ps inside, which leaves under 200 ps for up to 470 um of
top wire. The spine and response stages no longer fail once the tree lines
the partitions up with the top.

Early sign-off
--------------

``signoff run signoff/scratchpad.toml --early build/scratchpad/5_clock.def``
on clock 2 gave SIGNOFF PARTIAL with lock, placement (taps, 111,342 cells),
constrained, exceptions and sdc passing in func and shift.

Not checked
-----------

* A tree planned on the leaves' own layers, which would keep the balance on
  the routes and spare the hold buffers.
* Clock slew against a limit, and sign-off's clock and skew checks, which
  need a routed, extracted layout.
* Detailed routing.
