Scratchpad integration notes
============================

The scratchpad is a hard macro of 378 x 756 um that sits between the
eight handler cores and the packet DMA of a handler cluster on its west side
and the scheduler and the control ring on its east side. Four copies go on
the chip, one per cluster. It contains eight copies of the hardened partition
``bank_pair`` and 32 ``fakeram_256x64`` macros, and uses RVT and LVT cells
only. The behaviour at its ports is specified in *Scratchpad interface*, and
its structure in *Scratchpad specification*.


Hand-off views
--------------

The Makefile builds every view from a clean checkout and the installed kit.

.. list-table::
   :header-rows: 1
   :widths: 18 26 56

   * - View
     - Levels
     - Notes
   * - GDS
     - ``scratchpad``
     - merged with the partitions' layout and the SRAM macros
   * - LEF
     - ``scratchpad``, ``bank_pair``
     - abstracts with pins, routing obstructions and supply pins
       (``make scratchpad-views``, ``make bank_pair-views``)
   * - Liberty
     - ``scratchpad``, ``bank_pair``
     - timing models at SS (0.63 V, 100 C), TT and FF (0.77 V, 0 C), one
       corner a session; the top's in func mode with scan off, the
       partition's with ``scan_en`` free
   * - netlist
     - ``scratchpad``, ``bank_pair``
     - routed Verilog with scan stitched, kit cells and SRAM macros
   * - SPEF
     - ``scratchpad``, ``bank_pair``
     - extracted parasitics per corner
   * - SDC
     - ``scratchpad``, ``bank_pair``
     - the block's constraints, by mode

The SRAM macro has a typical timing view only. Its clock to output and setup
carry a 10% derate in every corner, and every timing figure that rests on an
SRAM path is an estimate.

Layers. The top routes signals on M1 to M7 and its power mesh on M8 and M9,
and the partitions stay on M1 to M5. The cluster connects its supply to the
M8 and M9 straps of the mesh.


Pin file
--------

The pin file lists every top-level port with its group, edge and layers (M4
and M6), one line per port or bus, in the order in which the pins are placed
along the edge.

* West edge, north to south: cores 0 to 3, then ``clk`` and ``rst_n``, then
  cores 4 to 7, then the DMA port. Each port's pins stay together, so the
  core array's port order is kept.
* East edge, north to south: ``ring_in_*``, ``ring_clk`` and ``ring_rst_n``,
  the scheduler (at mid-height, level with ``rst_n``), the test ports, then
  ``ring_out_*``.

The west edge carries 2,099 pins and the east edge 184.


Vt report
---------

The Vt report gives, for each level and for the whole block, the instance
count and cell area of each Vt class (RVT, LVT and SLVT) and of the macros,
read from the final layout. The SLVT row must be zero at every level. The
figures are in the run record of the deciding layout run.


Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - Pin
     - Connect to
     - Rules
   * - ``clk``
     - the cluster clock, 1.111 ns (5 ns in shift)
     - enters on the west edge; the cluster's tree is balanced against the
       insertion delay in the block's Liberty view
   * - ``ring_clk``
     - the ring clock, 10 ns, asynchronous to ``clk``
     - enters on the east edge; unused in shift mode
   * - ``rst_n``
     - the cluster's reset of the ``clk`` domain
     - asserted asynchronously; low for at least 40 ns with both clocks
       running
   * - ``ring_rst_n``
     - the ring's reset
     - as ``rst_n``, on the ring side
   * - ``test_mode``
     - 0 in func, 1 in shift
     - changed only while the clocks are stopped or the ring is in reset
   * - ``scan_en``
     - 0 in func, 1 in shift
     -

Both resets are released through synchronizers inside the block, so they
need no timing relation to either clock. Counting the first ``clk`` edge
after ``rst_n`` rises as edge 1, the first request or free can be taken at
edge 4. After ``ring_rst_n`` rises, the ring takes frames from its fourth
``ring_clk`` edge. The scheduler must reset with the block, because a reset
frees every slot.


Port budgets
------------

The budgets count from the clock edge at the block's own registers, at the
mean arrival of ``clk`` (or ``ring_clk``) over them. The cluster's logic on
each port must fit in the rest of the period.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 36

   * - Ports
     - Input delay (ps)
     - Output delay (ps)
     - Clock
   * - ``core_*``
     - 445
     - 445
     - ``clk``
   * - ``dma_*``
     - 555
     - 555
     - ``clk``
   * - ``sched_*``
     - 500
     - 500
     - ``clk``
   * - ``ring_in_*``, ``ring_out_*``
     - 5,000
     - 5,000
     - ``ring_clk``

The constraints assume a BUFx4 driver on every input and 5 fF on every
output. Minimum delays are 0, so hold is met against a driver or receiver
clocked by the same edge. Every output comes from a flop, and ready,
``sched_alloc_valid`` and ``sched_free_ready`` also pass an AND with the
reset synchronizer. Responses are one-cycle pulses that the cluster must take
in the cycle they appear.


Ring host
---------

The host that drives ``ring_in_*`` and reads ``ring_out_*`` must follow the
host rule of *Scratchpad interface*, section "Control ring".

* It sends frames with taken at 0.
* It keeps at most one frame in flight per node, and sends the next frame to
  a node only after the previous one has returned taken. It resends a frame
  that returns without taken.
* A frame sampled at ``ring_in`` returns on ``ring_out`` nine ``ring_clk``
  cycles later, with hop reduced by 9 modulo 16.
* A CTRL value read back 20 ``ring_clk`` cycles or more after the write was
  taken is the new one.
* After a ring reset, it resends every frame that had not returned.


Scan
----

The block has 40 scan chains, shifted at 5 ns with ``test_mode`` and
``scan_en`` at 1.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Chains
     - Count
     - Ports
   * - top
     - 8
     - ``scan_in[i]`` to ``scan_out[i]``
   * - partition k, chain j
     - 32
     - ``part_scan_in[4k+j]`` to ``part_scan_out[4k+j]``

The chains are stitched by location in the layout, and their lengths and
order come from the layout's scan report. The estimate is about 3,300 flops
per partition chain and 1,000 per top chain. The two reset synchronizers'
flops are not on any chain. Hold both resets high from at least two ``clk``
cycles before the first shift, so that the synchronizer outputs are known.
