Top detailed route, first run
=============================

The route stage read the clock stage's database of ``scratchpad_clock_2``
(RTL d72aa77), routed it globally anew and then in detail with four threads,
capped at 45 minutes. Setup still fails on RTL paths, so the stage does not
wait for timing. The run failed.

Results
-------

.. list-table::
   :header-rows: 1

   * - Step
     - Figure
   * - global route
     - 18 overflowing edges, worst gcell 146% at (54.7, 337.4)
   * - timing on global routes
     - setup -659.9 ps, hold -5.8 ps
   * - detailed route, first pass
     - 1,755,490 violations, then 582,935 after the pass
   * - optimization rounds
     - none: the router stopped, reporting 115,033 nets that meet in far
       more places than rounds can part
   * - antennas
     - none reported
   * - extraction
     - refused (44,692 shorts between nets)

Violations by kind: 335,809 shorts, 108,133 end-of-line keep-outs, 64,395
cut spacing, 39,655 end-of-line spacing, 22,654 metal spacing. By layer:
M7 183,153, M5 135,830, M6 93,689, M4 54,911.

Where
-----

The shorts lie almost all in the west strip and the first column channel,
and on their vertical layers:

.. list-table::
   :header-rows: 1

   * - Place
     - Layer
     - Shorts
   * - first channel
     - M7
     - 87,417
   * - west strip
     - M7
     - 79,000
   * - west strip
     - M5
     - 40,758
   * - west strip
     - M6
     - 32,214
   * - first channel
     - M5
     - 21,903
   * - first column, over the partitions
     - M6 and M7
     - 8,649

Over the other columns and channels there are fewer than 3,000 in all.

Diagnosis
---------

The global router found room in the strip (about 2,990 nets across its
mid-height on 3,982 tracks, and 18 edges over in the whole die), the
detailed router did not. Two thirds of the M7 shorts are wires that overlap
for more than 1 um along one track, so the vertical layers there are short
of tracks, not only of clean spacing. The shorts grow from west to east
across the strip (2,138 in its first 5 um, 40,641 at 45 to 50 um) and peak
in the first channel (78,319 at 55 to 60 um), where every net between the
strip and the partitions turns into the channel and the first column's 1,686
pins take their access.

A second detailed route of the same layout, with the partition nets allowed
on M3 to M7, left 532,606 violations, so the layer range is not the main
cause. Whether the global router counts the strip's and channel's M5 straps
and their stacks to M8 against its capacity was not checked. The next trials
are to compare the global router's capacity of the first channel with its
tracks, and to move part of the strip's traffic off its east face, for
example by letting the spine cross between the rows in the other channels.

Not checked
-----------

* Timing on extracted wires, which extraction refused.
* Any of the router's later rounds.
