Scratchpad integration notes
============================

The scratchpad is a hard macro of 375.84 x 751.68 um that sits between the
eight handler cores and the packet DMA of a handler cluster on its west side,
and the scheduler and the control ring on its east side. Four copies go on
the chip, one per cluster. It contains eight copies of the hardened partition
``bank_pair`` and 32 ``fakeram_256x64`` SRAM macros, and uses RVT and LVT
cells only. The behaviour at its ports is specified in *Scratchpad
interface*, and its structure in *Scratchpad specification*.

The views and most figures below come from the layout that ``make signoff``
built from a fresh clone of commit 0386661, whose sign-off runs are
``bank_pair_signoff_6`` (SIGNOFF PASS) and ``scratchpad_signoff_3`` (SIGNOFF
FAIL). We call the hand-off run the ``make views``, ``check-liberty``,
``check-vt`` and ``check-pins`` targets of commit d9519b3 on that layout,
with the layout copied in and not rebuilt. The next ``make signoff``, of
commit b264755, built the views again (``bank_pair_signoff_7``, SIGNOFF PASS,
and ``scratchpad_signoff_4``, SIGNOFF FAIL). On that layout the Liberty check
passed again (338 arcs within 10 ps of the timer), the pins check and the
Vt report passed, and the clock table below was read again. The
``make signoff`` of commit 9b1d4ad (``bank_pair_signoff_9``, SIGNOFF PASS,
and ``scratchpad_signoff_6``, SIGNOFF OPEN) built the views once more, with
the partition's supply straps in pieces in its abstract. The ``make
signoff`` of commit cc03eb3 (``bank_pair_signoff_10``, SIGNOFF PASS, and
``scratchpad_signoff_7``, SIGNOFF OPEN) built them again with the decoded
slot selects of review row R-19, and its Vt report passed; the Liberty and pins checks and the
clock table were not run on the layouts of the last two runs. The layout of
commit 49e7fe2, with the ring node's CTRL write acknowledge of review row
R-21, built the views again in a fresh clone (``bank_pair_signoff_11``,
SIGNOFF PASS, and, with the top's ECO stage of 506f922,
``scratchpad_signoff_9``, SIGNOFF OPEN on setup at SS). The views of the
top's ECO stage of 4f357fe were built in a fresh clone, with the partition
GDS that ``bank_pair_signoff_11`` judged (``scratchpad_signoff_11``,
SIGNOFF OPEN on setup at SS, -44.37 ps). Its partition is one
site narrower, so the outline, the partition outline, and the pin and strap
positions below are of that layout, whose ``check-pins`` passed; the
partition's width is now fixed at that layout's 1,065 sites (*Partition
budgets and outline*, section "Outline"). The block is not signed off, and the views describe a top that
misses setup at SS (see `Open items`_).


Outline and pins
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - Outline
     - 375.84 x 751.68 um, origin at the south-west corner, class BLOCK
   * - Partition outline
     - 59.670 x 312.39 um, eight copies in four columns of two rows, all R0
   * - Signal pins
     - 2,285, every one on M4 or M6
   * - Pin pitch
     - 0.288 um along the edge, alternating M4 and M6, so 0.576 um on one
       layer (12 M4 or 9 M6 tracks)
   * - Pin shapes
     - M4 0.084 x 0.024 um, M6 0.070 x 0.032 um, at the die edge
   * - Obstructions
     - M1 to M9 over the whole outline

No wire of the cluster can cross the block, on any layer. The pins of each
group are placed north to south in the order of the pin table,
``constraints/scratchpad.pins``, which the flow reads. ``check-pins`` on the
layout of 49e7fe2 read the final DEF and found every pin on its table's edge and
layers, with the groups in the table's order.

.. list-table:: Pin groups north to south (layout of 49e7fe2, ``check-pins``)
   :header-rows: 1
   :widths: 14 10 10 16 16 34

   * - Group
     - Edge
     - Pins
     - North (um)
     - South (um)
     - Ports
   * - core0 to core3
     - west
     - 233 each
     - 739.980
     - 426.636
     - ``core_*`` slices 0 to 3, 82.176 um pitch
   * - clock
     - west
     - 2
     - 417.084
     - 416.784
     - ``clk``, ``rst_n``
   * - core4 to core7
     - west
     - 233 each
     - 407.244
     - 93.852
     - ``core_*`` slices 4 to 7
   * - dma
     - west
     - 233
     - 78.492
     - 11.676
     - ``dma_*``
   * - ring_in
     - east
     - 43
     - 679.356
     - 667.260
     - ``ring_in_*``
   * - ring_clock
     - east
     - 2
     - 524.700
     - 524.432
     - ``ring_clk``, ``ring_rst_n``
   * - sched
     - east
     - 16
     - 378.012
     - 373.648
     - ``sched_*``, level with ``rst_n``
   * - test
     - east
     - 82
     - 238.764
     - 215.440
     - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``,
       ``part_scan_in``, ``part_scan_out``
   * - ring_out
     - east
     - 43
     - 84.396
     - 72.300
     - ``ring_out_*``

The west edge carries 2,099 pins and the east edge 186. The nine data ports
follow the core array's order (cores 0 to 7, then the DMA), each port's 233
pins together, so the cluster's wires from each core need not cross. The
pin table was found right and is unchanged. Note that the floorplan check of
the landing test covers the partition's pins only. ``check-pins`` is the
check for the top, and is not yet in the landing test.


Supplies and grid
-----------------

The block has one supply, VDD at 0.63 V (SS), 0.70 V (TT) or 0.77 V (FF), and
ground VSS.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Item
     - Value
   * - Supply pins
     - 35 VDD and 35 VSS straps on M9, each 1.6 um wide and running from
       y = 1.071 to 750.609 um. Each net repeats every 10.8 um, VDD from
       x = 7.68 um and VSS from x = 2.28 um, so the two alternate 5.4 um apart.
   * - Top grid
     - M1 and M2 rails in the cell rows, M5 straps (0.12 um, 10.8 um pitch)
       in the strips and channels, M8 and M9 straps of 1.6 um at 10.8 um
   * - Partition grid
     - M1 rails and M5 straps of 0.12 um, each net every 5.4 um. The M5
       straps are the partition's supply pins, joined to the top's M8 by via
       stacks of at most four rows of cuts.
   * - Layers without supply
     - M6 and M7, which carry the spine over the partitions

The cluster's grid joins the block at the M9 straps. The top's grid is
described in *Top floorplan*, section "Supply grid".


Hand-off views
--------------

``make views`` writes every view from each level's final routed database
into ``build/views/``, one folder a level. It redoes a level only when one of
its inputs changes in content, and ``make signoff`` builds it too.
``files.sha`` in each folder lists the files delivered with their SHA-256,
and is written last.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``scratchpad/scratchpad.gds``
     - the top merged with the partitions' GDS. The SRAM cells
       ``fakeram_256x64`` are empty, because the kit has no layout for them.
   * - ``scratchpad.lef``, ``bank_pair.lef``
     - abstracts with pins, supply pins and obstructions, written from the
       SS session
   * - ``*_SS.lib``, ``*_TT.lib``, ``*_FF.lib``
     - timing models at SS (0.63 V, 100 C), TT (0.70 V, 0 C) and FF
       (0.77 V, 25 C), each written in a session of its own
   * - ``*.v``
     - routed netlist with scan stitched, without fill, decap and tap cells
   * - ``*.pg.v``
     - the same with every cell and its supply pins, for LVS
   * - ``*_SS.spef``, ``*_TT.spef``, ``*_FF.spef``
     - extracted parasitics; the top's name the partitions as blocks
   * - ``*_func.sdc``, ``*_shift.sdc``
     - the constraints of each mode, written out by the timer

The top's Liberty is timed in func mode with scan off, and the partition's
with ``scan_en`` free, so that its scan inputs keep their checks at the top.
Each Liberty is written from a copy of the SDC without ``set_driving_cell``,
because the timing model would count the input's driving cell into every
arc from that input (about 25 ps).

Parasitics. The kit has one set of extraction rules, so the flow extracts
once, in its finish stage, and each corner's SPEF is a copy of that one
extraction. The Liberty views were written from the same file. Sign-off
extracts again from the same layout with its own via resistances and also
writes one file for all three corners. On this layout its total
capacitance is 5.6% lower than the delivered file's at the top (490.1 against
519.4 pF) and 7.8% lower in the partition (106.0 against 115.0 pF), and its
total resistance 1.3% and 1.6% higher. The sign-off figures in these notes
rest on sign-off's extraction, and the views on the flow's.

Constraints. The SDC files hold the block's constraints as sign-off times
them: ``scan_en`` and ``test_mode`` held by case analysis, clocks propagated,
a BUFx4 driver on each input and 5 fF on each output. Each port budget
names the register whose clock arrival it counts from (``-reference_pin``),
so the files apply to the delivered netlist only. We read each file back
once, by hand, on the delivered netlist and parasitics at SS, and the worst
slacks were those of the session that wrote it.

.. list-table:: Worst slack at SS on the flow's extraction (hand-off run)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Level
     - func setup
     - func hold
     - shift setup
     - shift hold
   * - ``bank_pair``
     - +24.4 ps
     - +8.1 ps
     - +2,275.9 ps
     - +7.6 ps
   * - ``scratchpad``
     - -92.9 ps
     - +5.1 ps
     - +1,657.4 ps
     - -14.8 ps


Liberty against the timer
-------------------------

``make check-liberty`` compares the top's Liberty at SS and FF with the
timer on the routed top, with the partitions read as their own Liberty and
the view's SDC. It takes 41 inputs (valid, the lowest address bit, the
highest data bit and the lowest tag bit of each core port, the DMA port's
four, three of the scheduler port and two of the ring) and 41 outputs
(ready, response valid, highest data bit and lowest tag bit of each core
port and the DMA port, three of the scheduler port and two of the ring), both edges, and both
clocks' pins. It fails where an arc differs by more than 10 ps.

In the hand-off run all 338 compared figures agreed at each corner. Setup
and hold agreed within 0.02 ps, the minimum period and the clock tree paths
exactly, and clock to output within 5.1 ps at SS and 2.3 ps at FF, which is
the view's interpolation between its load points of 0.21 and 23 fF at the
5 fF load. The comparison showed how the view is written, which the
cluster's constraints must follow.

* Setup and hold carry the block's 5% derates but no clock uncertainty. A
  first run of the check at SS that kept the uncertainty differed by exactly
  35 ps on every ``clk`` setup, 300 ps on every ``ring_clk`` setup and 10 ps
  on every hold. The cluster's SDC adds its own.
* Clock to output and the clock tree paths carry no derate. The cluster's
  own 5% cell derate applies to them as to any cell. Without it the late
  clock to output reads up to 64 ps short at SS and 35 ps at FF, and the
  early one up to 59 ps and 32 ps long.
* The clock tree paths are the earliest and latest clock arrival at the
  top's registers and, through the partitions' own views, at the partitions'
  registers.

.. list-table:: The top's Liberty (hand-off run), ps
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - SS
     - FF
   * - ``clk`` minimum period
     - 1,203.9
     - 723.3
   * - ``ring_clk`` minimum period
     - 1,793.3
     - 1,009.6
   * - ``clk`` tree path, rise, min to max
     - 726.3 to 885.5
     - 400.3 to 478.6
   * - ``ring_clk`` tree path, rise, min to max
     - 539.6 to 584.8
     - 290.0 to 333.9
   * - setup at core inputs
     - -537.1 to -158.9
     - -306.6 to -96.5
   * - hold at core inputs
     - 461.0 to 692.6
     - 299.1 to 383.3
   * - ``clk`` to core outputs, late
     - 1,022.9 to 1,270.4
     - 546.5 to 689.3

Setup and hold count from the clock edge at the ``clk`` pin and contain the
insertion delay. Setup is negative and hold large because the port
registers are clocked 700 to 900 ps after the pin. The cluster's registers,
balanced to the view's tree paths, launch at about the same time, so hold at
these ports rests on their clock to output and wire, less the cluster's own
skew. The minimum period of 1,203.9 ps at SS is the flow's figure of the
top's internal paths (setup -92.9 ps at 1,111 ps), and sign-off reads
-106.3 ps there (``scratchpad_signoff_3``).


Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 22 18 46

   * - Clock
     - Period
     - Pin
     - Notes
   * - ``clk``
     - 1.111 ns, 5 ns in shift
     - west edge, between core 3 and core 4
     - drives the top's registers and every partition. The cluster's tree
       is balanced against the insertion delay of the Liberty view.
   * - ``ring_clk``
     - 10 ns, asynchronous to ``clk``
     - east edge
     - reaches the ring registers through the test clock mux, which selects
       ``clk`` in shift, so ``ring_clk`` is unused there

Setup uncertainty is 35 ps on ``clk`` and 300 ps on ``ring_clk``, and hold
uncertainty 10 ps on both. Every crossing between the clocks goes through a
two-flop synchronizer or a held handshake, bounded to one ``clk`` period, so
the cluster needs no relation between them.

The insertion delays below are late arrivals with the 5% derate, read by
``make clock-insertion`` on the layout of ``scratchpad_signoff_4`` (commit
b264755), each corner in a session of its own. "Registers" are
edge-triggered flops, so the top's clock gates are left out and the SRAMs
stand apart. The partition alone is timed from its own clock pin, the rest
flat from the top's ``clk`` or ``ring_clk`` port.

.. list-table:: Insertion delay, min / mean / max in ps
   :header-rows: 1
   :widths: 40 20 20 20

   * - Group
     - SS
     - TT
     - FF
   * - partition alone, ``clk`` registers (13,113)
     - 327.7 / 347.5 / 369.1
     - 231.4 / 244.7 / 266.4
     - 176.5 / 187.8 / 210.0
   * - partition alone, SRAM clock pins (4)
     - 405.9 / 414.7 / 428.2
     - 284.2 / 290.2 / 297.8
     - 216.3 / 221.1 / 225.7
   * - top ``clk`` registers (8,394)
     - 674.6 / 701.1 / 740.5
     - 510.2 / 530.8 / 560.2
     - 415.3 / 434.4 / 456.2
   * - partitions' ``clk`` registers, flat (104,904)
     - 669.0 / 700.0 / 730.2
     - 495.5 / 514.0 / 542.2
     - 392.4 / 408.5 / 436.0
   * - partitions' SRAM clock pins, flat (32)
     - 747.2 / 767.2 / 789.4
     - 548.3 / 559.4 / 573.6
     - 432.3 / 441.7 / 451.7
   * - partitions minus top, min / mean / max
     - -5.6 / -1.1 / -10.3
     - -14.7 / -16.8 / -17.9
     - -22.9 / -25.9 / -20.3
   * - top ``ring_clk`` registers (154)
     - 522.6 / 530.0 / 534.5
     - 400.9 / 405.9 / 409.3
     - 330.4 / 334.0 / 336.8

The top's tree is built from LVT buffers and the partition's from RVT, so
the two levels meet on average at SS and the partitions' registers come
17 ps before the top's at TT and 26 ps before at FF. On the layout of
``scratchpad_signoff_3``, with an RVT tree at the top, the top registers
came at 837.3 ps on average at SS (run ``scratchpad_clock_5``).

The clock tree paths in the Liberty view are given in `Liberty against the
timer`_, and they are the figures the cluster's tree builder reads.


Port budgets
------------

The views assume these budgets, from the top's SDC and *Top floorplan*. A
budget counts from the block's own clock edge, at the mean arrival of
``clk`` (or ``ring_clk``) over its registers, and the cluster's logic on each
port must fit in the rest of the period. Minimum delays are 0, so hold is met
against a driver or receiver clocked by the same edge.

.. list-table::
   :header-rows: 1
   :widths: 40 16 16 28

   * - Ports (func)
     - Input (ps)
     - Output (ps)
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
   * - ``scan_en``, ``test_mode``, ``scan_in[6:0]``, ``scan_out[6:0]``,
       ``part_scan_out``, and ``part_scan_in`` other than bits 4k
     - 111.1
     - 111.1
     - ``clk``
   * - ``scan_in[7]``, ``scan_out[7]`` and ``part_scan_in[4k]``, which
       start or end at ring registers
     - 4,000
     - 4,000
     - ``ring_clk``

In shift mode every port gets 2,000 ps (40% of the shift period) on ``clk``.
The test ports are static in func, and their budgets keep them timed. The
SDC assumes a BUFx4 driver on every input, the clocks and resets included,
and 5 fF on every output. Every output comes from a flop. Ready,
``sched_alloc_valid`` and ``sched_free_ready`` also pass an AND with a reset
synchronizer, and ``rst_n`` reaches them within one ``clk`` period. Responses
are one-cycle pulses, which the cluster must take in the cycle they appear.


Resets
------

Both resets are asserted asynchronously at the pin and released through a
synchronizer inside the block, so neither needs a timing relation to a clock.
Each must be held low for at least 4 ``ring_clk`` cycles (40 ns) with both
clocks running, because each ring node resets its handshake only after the
other side's reset has passed its synchronizer (*Scratchpad specification*,
section "Resets").

.. list-table::
   :header-rows: 1
   :widths: 14 12 40 34

   * - Reset
     - Minimum
     - Clears
     - Keeps
   * - ``rst_n``
     - 40 ns
     - port, error and response registers, request queues, bank pipelines,
       credits, landing buffers, the slot table (all free), CTRL
       (count_enable 1) and the counters
     - memory, and the ring, which keeps passing frames
   * - ``ring_rst_n``
     - 40 ns
     - frames in the ring, node registers and snapshots, the crossings on
       both sides
     - CTRL values and everything else in the ``clk`` domain

Ready, ``sched_alloc_valid`` and ``sched_free_ready`` fall with ``rst_n`` at
once. Counting the first ``clk`` edge after ``rst_n`` rises as edge 1, the
first request or free can be taken at edge 4. After ``ring_rst_n`` rises,
the ring takes frames from its fourth ``ring_clk`` edge. Requests in flight
are dropped, and since a reset frees every slot, the scheduler must reset
with the block. The details are in *Scratchpad interface*, section "Resets".


Ring host
---------

The host that drives ``ring_in_*`` and reads ``ring_out_*`` follows the host
rule of *Scratchpad interface*, section "Control ring".

* It sends frames with taken at 0, keeps at most one frame in flight per
  node, and resends a frame that returns without taken.
* A frame sampled at ``ring_in`` returns on ``ring_out`` nine ``ring_clk``
  cycles later, with hop reduced by 9 modulo 16.
* A CTRL value read back 20 ``ring_clk`` cycles or more after the write was
  taken is the new one.
* After a ring reset, it resends every frame that had not returned. A frame
  that leaves ``ring_out`` after ``ring_rst_n`` falls has returned, and a
  write that returns taken is in force.


Scan
----

The block has full scan in 40 chains, shifted on ``clk`` at 5 ns with
``test_mode`` and ``scan_en`` at 1. In shift the test clock mux puts the
ring registers on ``clk``. The reset synchronizers' flops are the only ones
off the chains. Hold both resets high from at least two ``clk`` cycles
before the first shift, so that the synchronizer outputs are known.

.. list-table:: Chains (``check-scan-scratchpad`` in ``make signoff`` of 0386661)
   :header-rows: 1
   :widths: 30 12 30 28

   * - Chains
     - Count
     - Ports
     - Flops
   * - partition k, chain j
     - 32
     - ``part_scan_in[4k+j]`` to ``part_scan_out[4k+j]``
     - 3,308 each
   * - top 0 to 6
     - 7
     - ``scan_in[i]`` to ``scan_out[i]``
     - 1,175 to 1,181
   * - top 7, the ring registers
     - 1
     - ``scan_in[7]`` to ``scan_out[7]``
     - 152

The chains of ``scan_in[3]`` and ``scan_in[6]`` invert once, and the others
not at all. Every chain shifted its pattern through in that check.


IR drop
-------

The budget is 3% of the supply per rail in all, split as 1.0% in a
partition and 2.0% at the top, since the drops of the two levels add.

.. list-table::
   :header-rows: 1
   :widths: 24 20 20 36

   * - Level
     - VDD
     - VSS
     - Run
   * - partition
     - 0.182%
     - 0.221%
     - ``bank_pair_signoff_11``, 1.27 and 1.54 mV worst at 39.8 mW
   * - top
     - 1.299%
     - 1.238%
     - ``scratchpad_signoff_11``, 9.09 and 8.67 mV at 388.1 mW, worst at
       clock buffers in the west strip
   * - sum
     - 1.481%
     - 1.459%
     - within 3%, so the IR sum check passes

The partition's abstract gives each supply strap as pieces of eight rows, so
that the top's drop analysis feeds the partition's current along the strap.
An integrator who builds a grid over the partition must keep every crossing
of a strap by an M8 strap of the same net inside one piece, as the top's
grid script checks. Release 1.0 (commit b264755) has whole straps, and its
top read 3.69% and 3.57% (``scratchpad_signoff_4``).


Vt report
---------

``make check-vt`` counts every instance of the final DEF of each level by
the Vt of its cell, and the whole block as the top plus eight copies of the
partition, with the SRAMs in place of the partition blocks. Fill, decap and
tap cells are counted in their Vt too, since they are drawn on its implant,
and their share is shown apart. The check fails on any SLVT or SRAM-Vt
instance.

.. list-table:: Vt report (hand-off run, layout of ``scratchpad_signoff_3``)
   :header-rows: 1
   :widths: 16 12 14 14 14 14 16

   * - Level
     - Vt
     - Instances
     - of them fill, decap, tap
     - Area (um2)
     - Share of cell area
     - Macros
   * - partition
     - RVT
     - 76,615
     - 46,451
     - 12,862.5
     - 89.5%
     - 4 SRAMs
   * -
     - LVT
     - 13,239
     - 6,891
     - 1,514.8
     - 10.5%
     -
   * -
     - SLVT
     - 0
     - 0
     - 0.0
     - 0.0%
     -
   * - top
     - RVT
     - 405,300
     - 350,457
     - 91,998.3
     - 77.1%
     - 8 partitions
   * -
     - LVT
     - 153,304
     - 103,619
     - 27,276.3
     - 22.9%
     -
   * -
     - SLVT
     - 0
     - 0
     - 0.0
     - 0.0%
     -
   * - whole block
     - RVT
     - 1,018,220
     - 722,065
     - 194,898.3
     - 83.2%
     - 32 SRAMs
   * -
     - LVT
     - 259,216
     - 158,747
     - 39,394.7
     - 16.8%
     -
   * -
     - SLVT
     - 0
     - 0
     - 0.0
     - 0.0%
     -

Without fill, decap and tap cells the partition has 36,512 cells and the top
104,528, as their sign-off runs give.


Estimates
---------

* The SRAM has a typical view only, which stands for every corner with 10%
  derates on its delays and checks. Every timing figure on an SRAM path, in
  both levels' Liberty views too, is therefore an estimate.
* The partition's IR drop and power (39.8 mW in ``bank_pair_signoff_11``, 26.3 mW of it the SRAMs'
  typical model) are estimates for the same reason.
* Every corner's parasitics are one typical extraction, since the kit has no
  corner rules.


Open items
----------

* The top is not signed off. Its whole sign-off of the layout of 4f357fe,
  ``scratchpad_signoff_11``, was SIGNOFF OPEN on setup at SS in func alone
  (-44.37 ps, 99 ends), with hold, slew, every output bound, port register
  skew and IR met.
* Release 1.0 (commit b264755, ``scratchpad_signoff_4``) misses setup by
  117.2 ps and one output bound by 54.7 ps (``dma_rsp_error``), leaves one
  input port (``core_req_valid[2]``) without a buffer and reads 3.69% and
  3.57% of IR drop; all three are mended in the later sign-off above.
* ``check-pins`` is not in the landing test.
* The SRAM's layout, and every corner but typical of its timing.
