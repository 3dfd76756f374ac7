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
detailed router did not. The 3,300 partition nets are held to M4 to M7, so
in the strip and first channel they can cross the mid-height only on M5 and
M7, which have about 2,260 tracks there before the supply straps, while the
spine, the responses and the credits all cross it. Whether the global
router counts the strip's M5 straps and their stacks to M8 against that
capacity was not checked. The next trials are to let the partition nets use
M3 in the strip again while keeping M2 free, and to compare the global
router's capacity of the strip with its tracks.

Not checked
-----------

* Timing on extracted wires, which extraction refused.
* Any of the router's later rounds.
