Top route: the ring node mend and the partitions' first scan chain
=================================================================

The ring node's CTRL write mend (5becc0d, review row R-21) changes
``ring_node``, which both levels hold, so both were laid out again from
synthesis in a fresh clone. Every run below is at four threads, and every
figure is our timing of the routed ECO database at SS in func with its
extracted parasitics, unless the row names the clock stage or the flow's
own line.

First layout: a scan input on the wrong clock
---------------------------------------------

The first layout of the mend (clone of 5becc0d, trial ``m1``) read -3,636.7
ps at the top's clock stage:

::

  [INFO LPN-0116] The worst path runs from part_scan_in[16] to
  u_part_4/scan_in[0], with slack -3660.542.

The top times each partition's first chain input (``part_scan_in[4p]``) on
``ring_clk`` in func, because that chain was taken to start at the ring
node's registers. The chains are stitched by location, and in this
partition layout chain 0 started at ``grant_count[0][19]``, a ``clk`` flop,
so the input became a path from ``ring_clk`` into ``clk``. It had held in
every earlier layout only because a ring node flop happened to be the first
in the south-west strip. The partition's stitching now puts
``u_ring_node.ring_out_valid`` at the head of chain 0 wherever it stands and
stops if it finds no such flop (0815af9). The run was stopped at routing.

The layout that was signed off
------------------------------

The second layout (clone brought forward to 49e7fe2, whose RTL differs from
0815af9 only in a comment, so every stage ran from synthesis; trial ``m2``)
is the one of ``bank_pair_signoff_11``; ``scratchpad_signoff_8`` is of the
same layout up to routing, with the ECO stage of 506f922
(``runs/scratchpad_route_9.rst``). Chain 0
of the partition starts at ``u_ring_node.ring_out_valid`` on
``clknet_leaf_2_ring_clk``. The partition routed at +32.9 ps setup and
+11.1 ps hold, and its views read +32.6 / +12.2 ps at SS and +234.8 /
+1.1 ps at FF.

The top's ECO stage ended at -114.3 ps, against -43.3 ps for the flow of
004420c:

::

  eco: 168 delay cells on 168 ends, 0 short of the target, 0 left for setup
  eco: routed func_SS setup -114.3 ps, hold 25.6 ps
  eco: routed func_FF setup 191.0 ps, hold 6.8 ps
  eco: routed shift_SS setup 1738.8 ps, hold 25.6 ps
  eco: routed shift_FF setup 2343.3 ps, hold 6.8 ps

To see whether the machine or the change moved it, the top flow of 004420c
was run again from a clean clone on this machine (trial ``t29``). It gave
``t28e``'s figures to the picosecond (-35.2 ps, 160 ends, -2.29 ns), so the
flow repeats across machines and the change comes from the new partition
layout.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Clock stage
     - Routed ECO: worst, ends, total
   * - ``t29``
     - 004420c again (``t28e``)
     - -309.4 ps
     - -35.2 ps, 160, -2.3 ns
   * - ``m1``
     - ring node mend (5becc0d)
     - -3,636.7 ps, stopped
     -
   * - ``m2``
     - ``m1`` with chain 0 of each partition headed by its ring node
       (0815af9, laid out at 49e7fe2)
     - -266.2 ps
     - -114.3 ps, 485, -13.2 ns

.. list-table:: Classes of ``m2`` on the routed ECO database
   :header-rows: 1

   * - Class
     - Worst end
     - Slack
   * - spine into the partitions
     - ``u_part_0/req_data[995]``
     - -114.3 ps
   * - credit returns
     - port 7's ``credit_return_q[2]``
     - -110.9 ps
   * - response merge
     - ``gen_merge[2]`` ``rsp_data[53]``
     - -104.3 ps
   * - landing buffer of bank 12
     - ``entry_first[1]``
     - -90.6 ps
   * - port 7's error register
     - ``held_error``
     - -77.0 ps
   * - port 8's address check
     - ``new_good_q``
     - -71.6 ps
   * - handshake copies and offer
     - port 5's ``last_free_slot[2]``, ``offer_slot[4]``
     - -62.6, -62.2 ps

The classes at the partitions' pins follow the partition's timing views.
Against the partition of ``t29`` (same flow, RTL of 004420c), the new
views at SS give the credit returns a clock-to-output 67.8 ps later on
average (worst 719.6 ps from the partition's clock pin, against 637.9 ps),
the responses' data and tags 17 to 35 ps later on average, and the spine
inputs' setup moves by up to 280 ps in either direction from pin to pin
(``req_data[995]`` 125 ps later). The partition meets its own budgets with
room to spare on these pins, so the flow has no reason to keep them where
the top wants them. The merge and the landing buffer are the top's own
paths. The mend also took one site off the partition's width, so the top's
die went from 378.0 x 756.0 um to 375.84 x 751.68 um and its column
channels from 11.988 to 11.610 um, and every top cell was placed anew.

A tighter budget on the partitions' outputs
-------------------------------------------

Trial ``t30`` gave the partition's credit returns an output delay of 825 ps
in place of 650 ps and its responses 550 ps in place of 500 ps, so that its
flow must keep them near the pins. The partition closed at +25.0 ps setup
when routed, and its credit returns' clock-to-output came back to a worst of
594.4 ps (mean 539.8 ps). Its SS view read hold -0.7 ps, which the partition
would have to mend. The top on those views read -319.9 ps at the clock
stage and -306.9 ps at global route, overflowed by 4,538 tracks, and left
606 faults after detailed routing, so extraction stopped the run. The
budget was not kept, and it is not known from this trial whether it pays at
the top, since the top's classes move by tens of picoseconds between
layouts for unrelated reasons.

Partial sign-off of ``m2``
--------------------------

The top's whole sign-off of ``m2`` was not run. A partial run on the same
clone (``signoff run signoff/scratchpad.toml -j 8 --only
slack,clocks,electrical,power,ir``, SIGNOFF PARTIAL) gave:

::

   FAIL  electrical   7 of 13 items passed, 1637 s
           fail slew/func/SS: 151 pins over; worst u_part_2/req_be[22] 0.3578 ns (at most 0.1705), u_part_5/req_data[6] 0.3687 ns (at most 0.1973)
   OPEN  slack        41 of 42 items passed, 1639 s
           fail setup/func/SS: -0.13237 ns (at least 0), gen_port[7].u_port_stage.held_data[99]$_DFF_P_/QN to u_part_0/req_data[995]; 313 of 29112 endpoints miss, by 9.61 ns in all

Power passed (4 of 4 items, each partition counted with the 39.81 mW of
its own run). The run was stopped before its clocks and IR checks ended.
Every other slack item, hold in both modes at every corner included, is
met. The slew misses are new: 57 pins of ``u_part_2``, 43 of ``u_part_5``,
11 of ``u_part_3`` and 8 of ``u_part_4``, the two columns nearest the west
strip, and 32 inputs of the ECO's own slew buffers. The partition views of
``bank_pair_signoff_11`` give those spine input pins a maximum transition
of 166 to 270 ps (``req_be[22]`` 170.5 ps), where the views of the
partition of ``t29`` gave about 320 ps, and the ECO splits only the far
partitions' row nets. Both the view's limit and the near columns' nets
need a look before the next layout.
