bank_pair first placements
==========================

The first placement of ``bank_pair`` ran the whole flow through detailed
placement on the committed RTL at ``REQ_DEPTH`` 4: synthesis (28,409 cells,
13,234 flops), a 57.5 x 310 um core at 52%, scan swap, timing-driven global
placement, stitching of four chains, port buffers, ``repair_design`` and
detailed placement. Timing is at SS with ideal clocks, 5% derates and 35 ps
setup uncertainty.

Findings
--------

The third worst path in the clk group started at ``scan_en``:

::

   450.0  451.6 v input external delay
     ...
   -5.6   slack (VIOLATED)   scan_en -> u_bank_1.s1_data[32] (SE)

The flow reads the SDC with ``scan_en`` free, so that the shift paths get
hold repair. That also timed the setup of ``scan_en`` at 1,111 ps, a path
that no sign-off mode has: ``scan_en`` is held at 0 in func mode and is timed
at 5,000 ps in shift mode. Repair spent buffers on its 13,234-pin tree for it.

Fixes
-----

* The SDC now sets a setup false path from ``scan_en`` in func mode only when
  the flow asks for ``scan_en`` to be free. Sign-off never sees it.
* The chain stitcher put a synchronizer's first stage ahead of an unrelated
  flop. The second stage of each synchronizer now follows its first stage, so
  that the first stage feeds nothing but the second.
* The placement stage now ends with a global route, for its overflow.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - Area (um2)
   * - place 1
     - -22.0
     - -46.0
     - 33.8
     - not measured
     - 9,979
   * - place 2
     - +29.1
     - 0
     - 37.7
     - 0
     - 9,742

The global route of place 2 ended without overflow at 30.7% of the M2 to M5
capacity. Its tightest spot was at the west edge (x = 2.3 um), among the
pins, where 8.3% of the die read above 100% of what detailed routing can
fill. Clock tree, routing and hold at FF were not run.
