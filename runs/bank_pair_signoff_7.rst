bank_pair sign-off 7
====================

The seventh whole sign-off is the partition's part of ``make signoff`` on
commit b264755: a fresh clone of that commit in the build folder, rebuilt
from synthesis to GDS and timing views, then one whole ``signoff run`` with
four jobs, beside a top trial and the landing test on the same machine. The
partition's RTL, constraints and layout commands are those of sign-off 6,
and the rebuilt layout gave the same flow figures (routed setup +24.7 ps,
hold +10.1 ps; finish +24.4 ps, +10.1 ps). The run took 43 minutes and
ended in SIGNOFF PASS, now with the outline goal of the renewed limits
(18,657 um2 against 18,700 um2). The lock check reads not applicable in a
clone under the build folder; the landing test compares the locked limits.

::

   PASS  slack        36 of 36 items passed, 1193 s
   PASS  routing      6 of 6 items passed, 1305 s
   PASS  power        4 of 4 items passed, 2204 s
   PASS  ir           2 of 2 items passed, 2356 s
   PASS  clocks       13 of 13 items passed, 2407 s
   PASS  drc          3 of 3 items passed, 2536 s
   PASS  gatesim      22 of 22 items passed, 2558 s
   PASS  mutants      2 of 2 items passed, 2603 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS bank_pair: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off 6
     - Sign-off 7
   * - setup, worst (SS func)
     - +37.3 ps
     - +37.3 ps
   * - hold, worst (SS shift)
     - +3.9 ps
     - +3.9 ps
   * - IR drop
     - 0.26%
     - 0.262% (1.83 mV)
   * - power
     - 40.3 mW
     - 40.33 mW
   * - synthesized / placed cells
     - 27,682 / 36,512
     - 27,682 / 36,512
   * - port register skew
     - 122.6 ps
     - 122.6 ps
