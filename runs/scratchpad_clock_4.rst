Top clock tree on global routes
===============================

The clock stage of clock 3 built the tree on placement estimates, balanced
the partitions' clock pins by the insertion delay of their views, and
repaired hold on global routes with 10,794 buffers. These runs look at why,
on the global routes of place 14 (clock 4) and place 19 (clocks 5 to 7).
Arrivals are means over register clock pins, at SS and FF, one corner a
session.

What the tree gives
-------------------

On the global routes of clock 3 the top's registers came about 100 ps after
the partitions' registers at both corners (SS: landing buffers at 1,132 ps
against 627 + 400 ps at the partition pins; FF: 694 against 407 + 191 ps).
On placement estimates the same tree was balanced. The top's tree runs in
the strip on the lower layers, while the trunk to the partitions runs over
them on M6, so the two move apart once the routes are known.

The clock stage now judges the tree on global routes. It adds buffers in
front of a partition's clock pin, one at a time, until that partition's
registers come no earlier than the mean of the top's registers, less 5 ps.
On place 14 that took two or three BUFx4 a partition. Hold repair then found
28 failing ends where it had found 1,675.

Clock 4 still ended with 10,681 hold buffers: legalizing after the balance
left the timer on placement estimates, and hold repair padded against those.
Each repair now starts from the global routes again.

Hold at the ports
-----------------

With the estimates right (clock 5, place 19), hold repair still found 1,600
failing ends and used 12,608 buffers. Nine tenths sit on the port stages' D
inputs. An input is held against the clock's mean arrival at the registers,
while the port stage's registers lie between 408 and 557 ps at FF, so a
register late in the tree and the 5% derate on a 540 ps clock ask for up
to 100 ps of delay on an input:

::

  447.91  input external delay (mean arrival, early derate)
  539.06  clock at gen_port[0].u_port_stage.held_data[5]
  580.73  data arrival after five delay cells

The kit's delay cells (HB1xp67 to HB4xp67), which the flow's dont-use list
bars with every xp cell, are freed for hold repair at the top. They brought
the count from 12,608 to 7,571.

Tree spread
-----------

The spread itself comes from the tree, not from the partitions:

.. list-table::
   :header-rows: 1

   * - Run
     - Tree
     - Register arrivals (SS, global routes)
     - Skew by the timer
   * - clock 5
     - insertion delays as sinks, balance buffers
     - 392 to 802 ps at build, top registers 908 ps on average
     - 200.8 ps
   * - clock 6
     - clock 5, then the tree evened out on global routes (4 rounds)
     - partitions 532 to 569 ps at the pin
     - 146.7 ps
   * - clock 7
     - partition insertion delays ignored
     - 413 to 846 ps, top registers 636 ps on average
     - not read; partitions 250 ps late

Ignoring the insertion delay neither shortened nor tightened the tree, and
left the partitions 250 ps behind the top, so it was dropped. Evening the
tree out on global routes is kept. About half of what the timer counts as
skew is the 5% derate on a 900 ps tree.
