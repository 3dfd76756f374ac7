bank_pair sign-off 1
====================

The first whole sign-off of the routed partition ran on commit 39ea692 (RTL
85f1d6e, the last row of the routing record), with four jobs, from a clean
checkout of that commit. It took 52 minutes and ended in SIGNOFF FAIL: 24
checks passed, three failed, and lock, frozen, antenna, rebuilt, levels,
goals and faults had nothing to judge. The lock check found no lock folder
beside that checkout, so it compared nothing.

Failures
--------

::

   FAIL  crossings    1 of 2 items passed, 756 s
         fail unlisted/func: 73 crossings with no [[crossing]] entry: ring_rst_n (ring_clk) to
         u_ring_node.u_ring_rst_sync.stage1 (clk), rst_n (clk) to u_ring_node.u_clk_rst_sync.stage1
         (ring_clk), u_ring_node.status_ack (ring_clk) to u_ring_node.u_status_ack_sync.stage1 (clk) and 5 more
   FAIL  clocks       11 of 13 items passed, 3111 s
         fail slew/func/TT: 73.153 ps (at most 60), u_bank_1.s1_data[124]$_DFF_P_/CLK; 28 of 13232 pins over
         fail slew/shift/TT: 73.153 ps (at most 60), u_bank_1.s1_data[124]$_DFF_P_/CLK; 28 of 13232 pins over
   ERROR record       0 of 1 items passed, 0 s
         error run: runs/signoff.csv has no row for bank_pair: run once with --record, and commit it

* The crossings are the ring node's designed ones: the request and
  acknowledge synchronizers of the two handshakes, the two reset
  synchronizers, and the status and write data that the handshakes hold.
  The partition's configuration lists none of them, so this is a
  configuration item and not a layout one.
* Every clock pin over the limit is on one leaf net, clknet_leaf_128_clk.
  After the tree is built, the clock stage hangs each SRAM's clock pin on
  the nearest ungated leaf, and this one took the clock pin of
  u_bank_1.u_sram_0 at 13.9 um from its BUFx8 driver. The other 28 pins of
  the leaf then see 73 ps at TT.
* The record check needs a row in runs/signoff.csv, which only a whole run
  with --record writes.

Passing checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - setup +44.2 ps (req_valid[0] to a queue entry's clock gate), hold
       +1.1 ps, in func and shift at SS, TT and FF
   * - routing
     - 0 router violations, opens or shorts, no net above M5
   * - drc
     - 0 judged markers on 39 of 192 windows; 19,164 markers in 8 rules that
       stock blocks break too
   * - lvs
     - 0 opens, shorts or unlabelled ports; the SRAMs are black boxes taken
       as their LEF pins
   * - ir
     - 0.23% on VDD and VSS (limit 1%), at 40.2 mW on the workload at TT
   * - equiv, rtl
     - pass, with scan_en at 0 and the scan outputs left out
   * - bench, gatesim, coverage, mutants
     - pass, through the top's testbench on all eight partitions
   * - clocks
     - port skew 22 ps at SS on clk (limit 55.6 ps), mean latency 317 ps

Hold passes by 1.1 ps at its worst end (req_data[73] into a queue entry),
which leaves the top little room. The power and IR figures rest on the
SRAM's typical model and the 4 mW per SRAM of the limits, so they are
estimates.
