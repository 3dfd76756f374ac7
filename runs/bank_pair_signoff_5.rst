bank_pair sign-off 5
====================

The fifth whole sign-off ran on commit dc86891, whose top RTL forms the
response merge as two partial ORs. The partition's own RTL, constraints and
layout commands are those of sign-off 4, so it ran on the same layout,
netlists and views (route 8), copied from the build cache into a clean clone
beside the lock folder, with four jobs. It ran again because the partition's
bench is the top's bench, whose RTL changed. The run took 43 minutes and
ended in SIGNOFF PASS, with the same figures as sign-off 4.

::

   PASS  crossings    7 of 7 items passed, 90 s
   PASS  equiv        6 of 6 items passed, 514 s
   PASS  slack        36 of 36 items passed, 844 s
   PASS  bench        15 of 15 items passed, 1246 s
   PASS  coverage     3 of 3 items passed, 1335 s
   PASS  routing      6 of 6 items passed, 1940 s
   PASS  ir           2 of 2 items passed, 2298 s
   PASS  drc          3 of 3 items passed, 2359 s
   PASS  gatesim      22 of 22 items passed, 2562 s
   PASS  mutants      2 of 2 items passed, 2589 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS bank_pair: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

.. list-table:: Figures (sign-off's report)
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, SS / TT / FF
     - +37.3 / +166.2 / +229.8 ps
   * - Hold slack, func, SS / TT / FF
     - +5.7 / +10.0 / +9.8 ps
   * - Hold slack, shift, SS
     - +3.9 ps
   * - Power on the top's workload
     - 40.3 mW (26.3 mW of it the SRAMs' typical model)
   * - IR drop
     - 0.26% (1.83 mV)
   * - Mutants, all / control
     - 96.7% / 100%
   * - Coverage, lines / branches
     - 100% / 100%
