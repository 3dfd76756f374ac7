bank_pair clock tree
====================

The clock stage builds the trees of ``clk`` and ``ring_clk`` on the placed
partition, times it with propagated clocks at SS and FF, and repairs setup
and hold. Four runs on RTL ce15ce6 decided its shape. All figures rest on
placement-estimated wires.

First tree
----------

The tree builder's own settings gave 1,790 buffers, a latency of 336 to
353 ps and ten levels. Hold repair then found 8,636 failing ends and stopped
at its buffer limit after 7,307 buffers. Before repair the failing ends were:

.. list-table::
   :header-rows: 1

   * - End
     - From
     - Ends
   * - SI of a scan flop
     - the previous flop on the chain
     - 4,683
   * - D of a queue entry
     - a spine input
     - 1,748

Chains stitched by location after placement pass from one leaf of the tree
to the next at nearly every flop, so each shift step carried the skew
between two leaves. A looser leaf slew aim (60 ps) cut the buffers to
1,533 but not the hold work (12,006 buffers).

Chains by clock leaf
--------------------

Each chain now keeps its flops and its ends but is regrouped after the tree,
so that flops on one leaf net follow each other. Hold buffers fell to 342.

Clock gates
-----------

The worst setup path was then a spine valid into a queue entry's clock gate:

::

   352.2  clock network delay (propagated)
   600.0  952.2 ^ input external delay      req_valid[5]
          1157.9 ^ ...g_entry[3].u_gate.u_icg/ENA (ICGx8DC_ASAP7_75t_R)
   165.4  1276.4   clock network delay (propagated), at the gate
  -121.8  1119.6   library setup time
           -38.4   slack (VIOLATED)

The gate sat 190 ps up the tree, since each gate drives 155 flops through
four levels of its own, and repair had sized it to ICGx8DC, whose enable
setup is 122 ps. The DC gates are now barred in the technology set-up, and
the tree builder may copy gates, which it did 192 times, so that each copy
drives a shallow subtree near its flops.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Hold buffers
     - Area (um2)
   * - first tree
     - -54.0
     - -364.9
     - -2.0
     - 7,307 (stopped)
     - 10,777
   * - leaf slew 60 ps
     - -46.0
     - -178.4
     - 5.1
     - 12,006
     - 11,103
   * - chains by leaf
     - -38.4
     - -232.3
     - 7.2
     - 342
     - 10,114
   * - gates copied, DC barred
     - +5.7
     - 0
     - 5.2
     - 292
     - 10,046

The last tree has a latency of 323 to 344 ps and 21 ps of skew by the tree
builder's count. Routing, extraction and the sign-off timing run were not
done. Checked against the RTL directly, the clock stage's netlist gave no answer
within 15 minutes, with the copied gates left without a partner. It is now
proved in two steps: the placed netlist against the RTL, and the clock
stage's netlist against the placed one, register by register with copied
gates allowed (half a minute).
