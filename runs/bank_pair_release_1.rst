bank_pair release run 1
=======================

``signoff run signoff/bank_pair.toml --release`` on the layout that the
``make signoff`` of commit b264755 built (``bank_pair_signoff_7``), in the
same clone, with four jobs. The release bars allow nothing open, and the
partition has no pending row. The run took 44 minutes and ended in SIGNOFF
PASS.

::

   PASS  slack        36 of 36 items passed, 1418 s
   PASS  clocks       13 of 13 items passed, 2482 s
   PASS  mutants      2 of 2 items passed, 2605 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS bank_pair: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The top's release run was not started: the top fails its whole sign-off
(``scratchpad_signoff_4``), so its release bars cannot pass, and the run
would have taken about two hours more.
