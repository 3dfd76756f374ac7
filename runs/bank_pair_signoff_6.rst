bank_pair sign-off 6
====================

The sixth whole sign-off is the partition's part of ``make signoff`` on
commit 0386661: a fresh clone of that commit in the build folder, rebuilt
from synthesis to GDS and timing views by the make targets, then one whole
``signoff run`` with four jobs. The partition's RTL, constraints and layout
commands are those of sign-offs 4 and 5, and the rebuilt layout gave the
same flow figures as route 8 (routed setup +24.7 ps, hold +10.1 ps; views
at SS +24.4 ps setup, +3.4 ps hold). The run took 39 minutes and ended in
SIGNOFF PASS. The lock check had nothing to compare in a clone under the
build folder and reads not applicable there; the landing test, run beside
the locked limits, compares them (lock passed in it on this commit).

::

   PASS  equiv        6 of 6 items passed, 58 s
   PASS  lvs          7 of 7 items passed, 109 s
   PASS  crossings    7 of 7 items passed, 258 s
   PASS  electrical   13 of 13 items passed, 835 s
   PASS  slack        36 of 36 items passed, 836 s
   PASS  routing      6 of 6 items passed, 1524 s
   PASS  coverage     3 of 3 items passed, 1650 s
   PASS  bench        15 of 15 items passed, 1696 s
   PASS  power        4 of 4 items passed, 1698 s
   PASS  ir           2 of 2 items passed, 2224 s
   PASS  drc          3 of 3 items passed, 2261 s
   PASS  clocks       13 of 13 items passed, 2322 s
   PASS  mutants      2 of 2 items passed, 2332 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS bank_pair: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults

.. list-table:: Figures (sign-off's report)
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, SS / TT / FF
     - +37.3 / +166.2 / +229.8 ps
   * - Hold slack, func, SS / TT / FF
     - +5.7 / +10.0 / +9.8 ps
   * - Hold slack, shift, SS / TT / FF
     - +3.9 / +10.5 / +9.4 ps
   * - Power on the top's workload
     - 40.3 mW (26.3 mW of it the SRAMs' typical model)
   * - IR drop
     - 0.26% (1.83 mV)
   * - Placed cells, utilization
     - 36,512, 58.0%
   * - Mutants, all / control
     - 96.7% / 100%
   * - Coverage, lines / branches
     - 100% / 100%
