Top IR drop: the partition's supply pins in pieces
==================================================

Cause
-----

Sign-off's drop analysis makes one node at the centre of each supply pin
shape of a hardened block, ties each instance's nodes together and feeds the
instance's current in there. The partition's abstract gave each M5 strap as
one shape of 312.39 um (and two 24 nm shapes at its ends), so a strap's
current, about 5.2 mA of the partition's 40.3 mW, entered the top at three
points: 3.2 mA at the strap's mid-height, which reached M8 through the one
four-row stack nearest it, and the rest at its ends (``runs/scratchpad_ir_2.rst``). The partition's own sign-off, in
turn, feeds its grid over the whole strap. The partition's cells draw their
current from the rails of every row, which cross the strap every 0.27 um, so
in the layout the current enters along the strap's whole height, and each
crossing of the top's M8 strap of the same net (every 10.8 um) carries about
a thirtieth of it.

Fix
---

The partition's views stage writes each supply strap in its abstract as
pieces of eight rows (2.16 um) over the same metal. Sign-off then makes a
node in each piece, and the current enters along the strap. The top's grid
generator connects its M8 straps to the pin shapes it finds, so a piece
boundary under an M8 strap of the same net would give that crossing a
shorter stack: cut on the partition's 2.16 um grid lines, 2,552 of the 5,104
stacks on partition straps came out 0.96 um tall instead of 1.6 um. The cuts
therefore lie 0.92 um (VDD) and 1.94 um (VSS) above each grid line, off the
top's straps of the same net, and the top's supply nets from the floorplan
came out line for line the same as with whole straps. The top's grid script
now checks that every stack on a partition strap is as tall as the M8 strap,
but where the strap runs past the partition's edge, and stops otherwise. It
was seen to stop on the abstract cut on the grid lines (2,552 of 5,104 short)
and to pass on the landed one and on whole straps.

Measurements
------------

Sign-off's power and IR checks alone (``signoff run --only power,ir``) on the
layout, parasitics and partition reports of ``scratchpad_signoff_5``
(``make signoff`` of c6d95db), with only the abstract replaced. These
abstracts were cut on the grid lines from each strap's foot, before the
offsets above were chosen; the landed abstract's figure is in the next
sign-off's record.

.. list-table::
   :header-rows: 1

   * - Abstract
     - VDD
     - VSS
     - Worst node
   * - whole straps (``scratchpad_signoff_5``)
     - 3.69%, 25.8 mV
     - 3.57%, 25.0 mV
     - ``u_part_1`` at the strap's mid-height
   * - pieces of 2.16 um
     - 1.15%, 8.07 mV
     - 1.30%, 9.12 mV
     - the top's own cells in the west strip (``_58566_`` at (61.2, 294.6);
       ``clkbuf_0__10247_`` at (59.5, 462.2))
   * - pieces of 10.8 um
     - 1.15%, 8.07 mV
     - 1.30%, 9.12 mV
     - the same cells

.. code-block:: text

   pass drop/VDD: 1.1534 % (at most 2), 8.07 mV at _58566_ (61.209, 294.57)
   pass drop/VSS: 1.303 % (at most 2), 9.12 mV at clkbuf_0__10247_ (59.454, 462.24)

The partitions' nodes now read 1.7 to 2.1 mV on VDD (``u_part_1`` 0.698254 V)
and 1.4 mV on VSS. Power was 382.49 mW in both runs, as before.

What the model leaves out
-------------------------

With the nodes of one instance tied, the M5 between two pieces carries no
current in the top's analysis, and the partition's own analysis takes the
strap as an ideal source. By the layer figures of *Top IR drop: the supply
grid at the partitions' mid-height* (3.2 ohm for 0.835 um of strap), a
strap that draws its 5.2 mA evenly over 312 um drops about 0.9 mV between
two crossings 10.8 um apart, which neither level counts. That is 0.13% of
the supply, and the sum of both levels keeps more than 1.4% in hand.
