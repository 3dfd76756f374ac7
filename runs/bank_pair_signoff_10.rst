bank_pair sign-off 10
=====================

The tenth whole sign-off is the partition's part of ``make signoff`` on
commit cc03eb3: a fresh clone of that commit in the build folder, rebuilt
from synthesis to GDS and timing views, then one whole ``signoff run`` with
four jobs and ``--record``, beside top trials on the same machine. The
partition's RTL, constraints and layout commands are those of sign-off 9
(the changes since touch only the top's RTL and flow), and the rebuilt
layout gave the same flow figures (views at SS +24.4 ps and +3.4 ps). The
run took 51 minutes and ended in SIGNOFF PASS, with every recorded figure
equal to sign-off 9's. With ``--record`` the record check writes the run's
figures to the record instead of comparing them; the lock check reads not
applicable in a clone under the build folder, and the landing test compares
the locked limits.

::

   PASS  routing      6 of 6 items passed, 1445 s
   PASS  power        4 of 4 items passed, 1968 s
   PASS  bench        15 of 15 items passed, 1996 s
   PASS  electrical   13 of 13 items passed, 2026 s
   PASS  slack        36 of 36 items passed, 2026 s
   PASS  ir           2 of 2 items passed, 2319 s
   PASS  drc          3 of 3 items passed, 2677 s
   PASS  gatesim      22 of 22 items passed, 2685 s
   PASS  mutants      2 of 2 items passed, 2751 s
   PASS  clocks       13 of 13 items passed, 3034 s
   SIGNOFF PASS bank_pair: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off 9
     - Sign-off 10
   * - setup, worst (SS func)
     - +37.3 ps
     - +37.3 ps
   * - hold, worst
     - +3.9 ps
     - +3.9 ps
   * - power
     - 40.33 mW
     - 40.33 mW
   * - synthesized cells
     - 27,682
     - 27,682
