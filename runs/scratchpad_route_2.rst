Top detailed route trials
=========================

Each trial routed the clock stage's database of a placement trial with the
route stage (global route anew, then detailed routing, four threads). The
router stops once two starts in a row leave as many violations as the last
("the router rests"), so each verdict came within ten minutes. None of them
routes clean.

.. list-table::
   :header-rows: 1

   * - Trial
     - Layout
     - First pass
     - Best left
     - Where
   * - wide
     - place 19 (80 um strip), clock 5
     - 804,606
     - 314,184
     - strip and first channel, y 250 to 500 um
   * - d1
     - slot table copies, strip flops left where placed
     - 754,049
     - 184,364
     - not read
   * - d2
     - slot table copies, strip flops moved back to the strip's east edge
     - 964,648
     - 389,745
     - not read
   * - e
     - d2 with one repeater a row for each spine field
     - 1,248,503
     - 461,533
     - strip's east edge and first channel, y 350 to 440 um
   * - f
     - e without moving flops, routability-driven placement
     - 511,329
     - 128,710
     - not read
   * - g
     - f with a 110 um strip (die 408 x 816 um)
     - 533,074
     - 121,669
     - strip's east edge and first channel at mid-height
   * - r1
     - e, without non-default rules on clock nets
     - 790,052
     - not read
     - not read
   * - r3, r4
     - e, row nets on M4 to M7, other partition nets on M3 to M7
     - 1,129,857 and 1,182,260
     - 274,447 and 279,350
     - not read
   * - i
     - e with the strip flops spread over the strip's last 19 um in five
       columns (placed -12.3 ps, global route -54.0 ps)
     - 1,172,687
     - 427,834
     - not read

Shorts on M7 are the largest group in every trial (105,385 of 461,533 in e),
then shorts on M6 and M5 and end-of-line keep-outs on M5. In trial g, with
40% of the strip's vertical tracks crossed at mid-height, 42,325 of the M7
shorts in the hot spot (x 105 to 125 um, y 370 to 460 um) were on the spine's
row nets. A global route with 30% of every layer held back (r2) overflowed
34,720 tracks on 29,366 gcell edges, all at y 200 to 500 um in the strip, the
first channel and over the columns beside the row channel.

Cell density in e, from the placed database: 40 to 60% across the strip at
mid-height and 82 to 94% in its last 10 um, while the strip below y 200 um
holds under 10%. The landing buffers and the response merges all stand
between y 290 and 490 um, because each landing buffer serves all nine ports
and each merge reads all sixteen buffers.

OpenROAD's own router was started on the layout of trial e, from the layout
tool's guides, and stopped halfway through its first pass, when it had
counted 95,454 violations, to free memory for the top's sign-off. Regions
holding each half's landing buffers and each port's merge registers (trial
h) stopped in legalization.

What was not tried: a merge split by halves of the strip, which is a change
to the RTL.
