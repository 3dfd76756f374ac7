bank_pair sign-off 8
====================

The eighth whole sign-off is the partition's part of ``make signoff`` on
commit c6d95db: a fresh clone of that commit in the build folder, rebuilt
from synthesis to GDS and timing views, then one whole ``signoff run`` with
four jobs and ``--record``, beside top trials and the landing test on the
same machine. The partition's RTL, constraints and layout commands are those
of sign-off 7, and the rebuilt layout gave the same flow figures (routed
setup +24.7 ps, hold +10.1 ps; views at SS +24.4 ps and +3.4 ps). The run
took 40 minutes and ended in SIGNOFF PASS. With ``--record`` the record
check writes the run's 19 figures to the record instead of comparing them,
so it reads not applicable; the lock check reads not applicable in a clone
under the build folder, and the landing test compares the locked limits.

::

   PASS  slack        36 of 36 items passed, 365 s
   PASS  routing      6 of 6 items passed, 847 s
   PASS  clocks       13 of 13 items passed, 1766 s
   PASS  power        4 of 4 items passed, 1975 s
   PASS  ir           2 of 2 items passed, 2323 s
   PASS  drc          3 of 3 items passed, 2367 s
   PASS  gatesim      22 of 22 items passed, 2374 s
   PASS  mutants      2 of 2 items passed, 2408 s
   PASS  goals        1 of 1 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS bank_pair: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off 7
     - Sign-off 8
   * - setup, worst (SS func)
     - +37.3 ps
     - +37.3 ps
   * - hold, worst (SS shift)
     - +3.9 ps
     - +3.9 ps (``req_tag[41]`` into a queue entry)
   * - IR drop, VDD and VSS
     - 0.230%, 0.262%
     - 0.230%, 0.262% (1.83 mV)
   * - power
     - 40.33 mW
     - 40.33 mW
   * - synthesized / placed cells
     - 27,682 / 36,512
     - 27,682 / 36,512
   * - port register skew (figure), SS func clk item
     - 122.6 ps
     - 122.6 ps, 22.3 ps
